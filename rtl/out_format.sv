// Output formatting, output register and skid buffer, and the pipeline advance.
module out_format (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        in_valid,
  input  logic [15:0] in_phase,
  input  logic [18:0] in_acc,
  input  logic [11:0] in_amp,
  input  logic        in_sat,
  input  logic        in_zero,
  input  logic        in_freq,
  input  logic        in_last,
  input  logic        in_sof,

  output logic        advance,
  output logic        advance_next,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  typedef struct packed {
    logic        sof;
    logic        last;
    logic [31:0] data;
  } beat_t;

  // CORRECTION AND PACKING
  logic [13:0] corrected;
  beat_t       incoming;

  assign corrected = 14'(({3'b000, in_phase} - in_acc) >> 2);
  assign incoming  = {in_sof, in_last, in_freq, in_sat, in_zero, in_amp[11:9], in_amp, corrected};

  // FLOW CONTROL
  // advance takes effect one cycle after it is computed, so the pipeline moves
  // on only while the beats held, with the one arriving, leave room for one more.
  logic       push;
  logic       pop;
  logic       load_out;
  logic       skid_in;
  logic       skid_out;
  logic [1:0] held;
  logic       write_slot;
  logic       read_slot;

  assign push     = advance & in_valid;
  assign pop      = m_axis_tvalid & m_axis_tready;
  assign load_out = pop | ~m_axis_tvalid;
  assign skid_out = load_out & (held != 2'd0);
  assign skid_in  = push & ~(load_out & (held == 2'd0));

  assign advance_next = 3'(m_axis_tvalid) + 3'(held) + 3'(push) <= 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance       <= 1'b0;
      m_axis_tvalid <= 1'b0;
      held          <= 2'd0;
      write_slot    <= 1'b0;
      read_slot     <= 1'b0;
    end else begin
      advance <= advance_next;
      if (load_out)
        m_axis_tvalid <= (held != 2'd0) | push;
      held       <= held + 2'(skid_in) - 2'(skid_out);
      write_slot <= write_slot ^ skid_in;
      read_slot  <= read_slot ^ skid_out;
    end
  end

  // SKID BUFFER
  // Every arriving beat is written to the free slot, which is harmless when
  // the beat goes straight to the output register, so the gate enable does
  // not depend on m_axis_tready.
  logic  clk_skid;
  beat_t slot [2];

  clock_gate u_cg_skid (
    .clk       (clk),
    .enable    (push),
    .test_en   (test_en),
    .gated_clk (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    if (write_slot)
      slot[1] <= incoming;
    else
      slot[0] <= incoming;
  end

  // OUTPUT REGISTER
  logic clk_out;

  clock_gate u_cg_out (
    .clk       (clk),
    .enable    (push | (held != 2'd0)),
    .test_en   (test_en),
    .gated_clk (clk_out)
  );

  beat_t leaving;

  assign leaving = (held != 2'd0) ? slot[read_slot] : incoming;

  always_ff @(posedge clk_out) begin
    if (load_out)
      m_axis_tdata <= leaving.data;
  end

  // The sideband flags are control outputs, so they reset to a known value
  // even though no beat is valid until the first pixel arrives.
  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load_out) begin
      m_axis_tuser <= leaving.sof;
      m_axis_tlast <= leaving.last;
    end
  end

endmodule

// Input stream parser: beat decode, pixel coordinates, control register and configuration writes.
module stream_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_mem_n,
  input  logic        test_en,

  // Bits 47:44 belong to neither a sample nor a configuration field.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        advance,
  input  logic        advance_next,
  input  logic        grid_ready,
  input  logic        grid_line_held,

  output logic        s1_valid,
  output logic        s1_sof,
  output logic        s1_last,
  output logic        s1_freq,
  output logic        s1_sat,
  output logic [10:0] s1_x,
  output logic [9:0]  s1_y,
  output logic [47:0] s1_samples,
  output logic [3:0]  s1_ctrl,

  output logic        cfg_we,
  output logic [3:0]  cfg_target,
  output logic [8:0]  cfg_addr,
  output logic [31:0] cfg_data,
  output logic        cfg_end
);

  // BEAT DECODE
  logic        accept;
  logic        config_beat;
  logic        start_beat;
  logic        framed;          // a start of subframe was seen since reset
  logic        take_pixel;
  logic [11:0] sample [4];
  logic        saturated;

  assign accept      = s_axis_tvalid & s_axis_tready;
  assign config_beat = s_axis_tuser[2];
  assign start_beat  = s_axis_tuser[0];
  assign take_pixel  = accept & ~config_beat & (framed | start_beat);

  for (genvar k = 0; k < 4; k++) begin : g_sample
    assign sample[k] = s_axis_tdata[16*k +: 12];
  end

  assign saturated = (sample[0] == 12'hfff) | (sample[1] == 12'hfff) |
                     (sample[2] == 12'hfff) | (sample[3] == 12'hfff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      framed <= 1'b0;
    else if (take_pixel)
      framed <= 1'b1;
  end

  // CONTROL REGISTER
  logic [3:0] ctrl;
  logic       ctrl_write;

  assign ctrl_write = accept & config_beat & (s_axis_tdata[63:60] == 4'd0) &
                      (s_axis_tdata[40:32] == 9'd0);

  // The register loads at the accepting edge, so the next pixel already sees
  // the new value without a bypass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ctrl <= 4'hf;
    else if (ctrl_write)
      ctrl <= s_axis_tdata[3:0];
  end

  // COORDINATES
  logic [10:0] next_x;
  logic [9:0]  next_y;

  always_comb begin
    next_x = s1_x;
    next_y = s1_y;
    if (start_beat) begin
      next_x = 11'd0;
      next_y = 10'd0;
    end else if (s1_last) begin
      next_x = 11'd0;
      if (s1_y != 10'd1023)
        next_y = s1_y + 10'd1;
    end else if (s1_x != 11'd2047) begin
      next_x = s1_x + 11'd1;
    end
  end

  // STAGE 1 REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else if (advance)
      s1_valid <= take_pixel;
  end

  // The input register has a load enable and no clock gate. Its coordinate
  // and TLAST fields also count the position for the next pixel.
  always_ff @(posedge clk) begin
    if (take_pixel) begin
      s1_sof     <= start_beat;
      s1_last    <= s_axis_tlast;
      s1_x       <= next_x;
      s1_y       <= next_y;
      s1_sat     <= saturated;
      s1_samples <= {sample[3], sample[2], sample[1], sample[0]};
      s1_ctrl    <= ctrl;
      if (start_beat)
        s1_freq <= s_axis_tuser[1];
    end
  end

  // CONFIGURATION WRITE PORT
  // Target, address and data load from the port whenever a configuration
  // beat is offered, accepted or not. These flops and the two pulses below
  // have no asynchronous reset, so a write that reaches the macro pins is
  // never changing while the sampled memory reset lands.
  logic clk_config;

  clock_gate u_cg_config (
    .clk       (clk),
    .enable    (s_axis_tvalid & config_beat),
    .test_en   (test_en),
    .gated_clk (clk_config)
  );

  always_ff @(posedge clk_config) begin
    cfg_target <= s_axis_tdata[63:60];
    cfg_addr   <= s_axis_tdata[40:32];
    cfg_data   <= s_axis_tdata[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_mem_n) begin
      cfg_we  <= 1'b0;
      cfg_end <= 1'b0;
    end else begin
      cfg_we  <= accept & config_beat;
      cfg_end <= accept & config_beat & s_axis_tlast;
    end
  end

  // INPUT READY
  // A pixel with TLAST that opens its own line, or whose next line start is
  // not yet held by every decoder, holds the input low until it is. A start of
  // subframe adds no wait, because rows 0 and 1 are resident, but it waits
  // like any beat while the input is held low after a very short line.
  logic line_wait;
  logic line_block;

  assign line_block = (take_pixel & s_axis_tlast & ~start_beat & (s1_last | ~grid_line_held)) |
                      (line_wait & ~grid_line_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_wait     <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      line_wait     <= line_block;
      s_axis_tready <= advance_next & grid_ready & ~line_block;
    end
  end

endmodule

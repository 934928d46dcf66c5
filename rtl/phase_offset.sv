// Subtraction of the fixed-pattern phase offset and the pixel delay.
module phase_offset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        advance,

  input  logic        s3_valid,
  input  logic [15:0] s3_offset,
  input  logic [15:0] s3_delay,

  input  logic [15:0] s14_phase,
  output logic [15:0] s15_phase
);

  // VALID CHAIN
  logic [14:4] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else if (advance)
      valid <= {valid[13:4], s3_valid};
  end

  // STAGES 4 TO 15
  // One gate serves the whole delay line, which is only 16 bits wide.
  logic        clk_line;
  logic [15:0] total [4:14];

  clock_gate u_cg_line (
    .clk       (clk),
    .enable    (advance & (s3_valid | (valid != '0))),
    .test_en   (test_en),
    .gated_clk (clk_line)
  );

  always_ff @(posedge clk_line) begin
    total[4] <= s3_offset + s3_delay;
    for (int k = 5; k <= 14; k++)
      total[k] <= total[k-1];
    s15_phase <= s14_phase - total[14];
  end

endmodule

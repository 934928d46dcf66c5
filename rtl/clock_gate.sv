// Integrated clock gate with a test enable, on the kit's latch-based cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_en),
    .GCLK (gated_clk)
  );

endmodule

// Capture flops at a macro's read data pins, and their second register.
module sram_capture (
  input  logic        clk,
  input  logic        test_en,
  input  logic        arriving,
  input  logic        held,
  input  logic [31:0] dout,
  output logic [31:0] rdata
);

  logic [31:0] captured;
  logic        clk_capture;
  logic        clk_second;

  // Read data settles after the falling edge, so each capture flop takes the
  // pin with nothing in between and is placed beside it.
  clock_gate u_cg_capture (.clk(clk), .enable(arriving), .test_en(test_en), .gated_clk(clk_capture));
  clock_gate u_cg_second  (.clk(clk), .enable(held),     .test_en(test_en), .gated_clk(clk_second));

  always_ff @(posedge clk_capture) begin
    captured <= dout;
  end

  always_ff @(posedge clk_second) begin
    rdata <= captured;
  end

endmodule

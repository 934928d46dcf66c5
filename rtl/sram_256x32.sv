// 256-word by 32-bit SRAM: the kit's OpenRAM macro with its pin flops and read capture.
module sram_256x32 (
  input  logic         clk,
  input  logic         rst_mem_n,
  input  logic         test_en,
  input  logic         p0_en,
  input  logic         p0_we,
  input  logic [7:0]  p0_addr,
  input  logic [31:0]  p0_wdata,
  input  logic         p1_en,
  input  logic [7:0]  p1_addr,
  output logic         p0_rvalid,
  output logic [31:0]  p0_rdata,
  output logic         p1_rvalid,
  output logic [31:0]  p1_rdata
);

  logic        csb0;
  logic        web0;
  logic [3:0]  wmask0;
  logic [7:0]  addr0;
  logic [31:0] din0;
  logic [31:0] dout0;
  logic        csb1;
  logic [7:0]  addr1;
  logic [31:0] dout1;

  sram_pins #(.ADDR_W(8)) u_pins (
    .clk       (clk),
    .rst_mem_n (rst_mem_n),
    .test_en   (test_en),
    .p0_en     (p0_en),
    .p0_we     (p0_we),
    .p0_addr   (p0_addr),
    .p0_wdata  (p0_wdata),
    .p1_en     (p1_en),
    .p1_addr   (p1_addr),
    .p0_rvalid (p0_rvalid),
    .p0_rdata  (p0_rdata),
    .p1_rvalid (p1_rvalid),
    .p1_rdata  (p1_rdata),
    .csb0      (csb0),
    .web0      (web0),
    .wmask0    (wmask0),
    .addr0     (addr0),
    .din0      (din0),
    .dout0     (dout0),
    .csb1      (csb1),
    .addr1     (addr1),
    .dout1     (dout1)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule

// Pin flops and read capture for one OpenRAM 1rw1r macro.
module sram_pins #(
  parameter int ADDR_W = 9
) (
  input  logic              clk,
  input  logic              rst_mem_n,
  input  logic              test_en,

  // REQUESTS
  input  logic              p0_en,
  input  logic              p0_we,
  input  logic [ADDR_W-1:0] p0_addr,
  input  logic [31:0]       p0_wdata,
  input  logic              p1_en,
  input  logic [ADDR_W-1:0] p1_addr,

  // READ DATA, FOUR CYCLES AFTER THE REQUEST
  output logic              p0_rvalid,
  output logic [31:0]       p0_rdata,
  output logic              p1_rvalid,
  output logic [31:0]       p1_rdata,

  // MACRO PINS
  output logic              csb0,
  output logic              web0,
  output logic [3:0]        wmask0,
  output logic [ADDR_W-1:0] addr0,
  output logic [31:0]       din0,
  input  logic [31:0]       dout0,
  output logic              csb1,
  output logic [ADDR_W-1:0] addr1,
  input  logic [31:0]       dout1
);

  logic       p0_read;
  logic       p0_write;
  logic [3:0] p0_pending;
  logic [3:0] p1_pending;
  logic       clk_addr0;
  logic       clk_din0;
  logic       clk_addr1;

  assign p0_read  = p0_en & ~p0_we;
  assign p0_write = p0_en & p0_we;
  assign wmask0   = 4'hf;

  // CHIP SELECTS AND WRITE ENABLE
  // These flops have no asynchronous reset: the sampled reset deselects the
  // macro at a clock edge, so a write is never cut inside its setup window.
  always_ff @(posedge clk) begin
    if (!rst_mem_n) begin
      csb0 <= 1'b1;
      web0 <= 1'b1;
      csb1 <= 1'b1;
    end else begin
      csb0 <= ~p0_en;
      web0 <= ~p0_write;
      csb1 <= ~p1_en;
    end
  end

  // ADDRESS AND DATA
  clock_gate u_cg_addr0 (.clk(clk), .enable(p0_en),    .test_en(test_en), .gated_clk(clk_addr0));
  clock_gate u_cg_din0  (.clk(clk), .enable(p0_write), .test_en(test_en), .gated_clk(clk_din0));
  clock_gate u_cg_addr1 (.clk(clk), .enable(p1_en),    .test_en(test_en), .gated_clk(clk_addr1));

  always_ff @(posedge clk_addr0) begin
    addr0 <= p0_addr;
  end

  always_ff @(posedge clk_din0) begin
    din0 <= p0_wdata;
  end

  always_ff @(posedge clk_addr1) begin
    addr1 <= p1_addr;
  end

  // READS IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_mem_n) begin
      p0_pending <= 4'b0000;
      p1_pending <= 4'b0000;
    end else begin
      p0_pending <= {p0_pending[2:0], p0_read};
      p1_pending <= {p1_pending[2:0], p1_en};
    end
  end

  assign p0_rvalid = p0_pending[3];
  assign p1_rvalid = p1_pending[3];

  sram_capture u_capture0 (
    .clk      (clk),
    .test_en  (test_en),
    .arriving (p0_pending[1]),
    .held     (p0_pending[2]),
    .dout     (dout0),
    .rdata    (p0_rdata)
  );

  sram_capture u_capture1 (
    .clk      (clk),
    .test_en  (test_en),
    .arriving (p1_pending[1]),
    .held     (p1_pending[2]),
    .dout     (dout1),
    .rdata    (p1_rdata)
  );

endmodule

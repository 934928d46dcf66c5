// Behavioural model of the 2 KB (512 x 32) OpenRAM macro, one read/write port and one read port.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout              vccd1,
  inout              vssd1,
`endif
  input              clk0,
  input              csb0,
  input              web0,
  input      [3:0]   wmask0,
  input      [8:0]   addr0,
  input      [31:0]  din0,
  output reg [31:0]  dout0,
  input              clk1,
  input              csb1,
  input      [8:0]   addr1,
  output reg [31:0]  dout1
);

  localparam WORDS     = 512;
  localparam HOLD_NS   = 1;   // dout valid after a rising edge
  localparam ACCESS_NS = 3;   // read data after the falling edge

  reg [31:0] mem [0:WORDS-1];

  // PORT 0 REQUEST
  reg        read0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;

  always @(posedge clk0) begin
    read0    <= !csb0 && web0;
    write0   <= !csb0 && !web0;
    mask0    <= wmask0;
    address0 <= addr0;
    data0    <= din0;
    dout0    <= #(HOLD_NS) 32'bx;
  end

  // PORT 1 REQUEST
  reg        read1;
  reg [8:0]  address1;

  always @(posedge clk1) begin
    read1    <= !csb1;
    address1 <= addr1;
    dout1    <= #(HOLD_NS) 32'bx;
  end

  // WRITE AND PORT 0 READ
  integer lane;

  always @(negedge clk0) begin
    if (write0)
      for (lane = 0; lane < 4; lane = lane + 1)
        if (mask0[lane])
          mem[address0][8*lane +: 8] <= data0[8*lane +: 8];
    if (read0)
      dout0 <= #(ACCESS_NS) mem[address0];
  end

  // PORT 1 READ
  // The memory is written with nonblocking assignments, so this read sees the
  // old word. A read of the address that port 0 writes in the same cycle is
  // undefined in the macro, so the bytes being written read as X.
  reg [31:0] word1;
  integer    lane1;

  always @(negedge clk1) begin
    if (read1) begin
      word1 = mem[address1];
      if (write0 && address0 == address1)
        for (lane1 = 0; lane1 < 4; lane1 = lane1 + 1)
          if (mask0[lane1])
            word1[8*lane1 +: 8] = 8'bx;
      dout1 <= #(ACCESS_NS) word1;
    end
  end

  // GRID READ RANGE
  // Addresses 341 to 511 are written but never read. The pins are judged
  // once the macro has been deselected for 8 cycles, which the power-up
  // reset gives; before it the pin flops may hold any value.
  integer idle_cycles = 0;
  reg     judged      = 0;

  always @(posedge clk0) begin
    if (csb0 && csb1)
      idle_cycles = idle_cycles + 1;
    else
      idle_cycles = 0;
    if (idle_cycles >= 8)
      judged = 1;
    if (judged && !csb0 && web0 && addr0 > 9'd340)
      $error("%m: port 0 reads address %0d, above the grid", addr0);
    if (judged && !csb1 && addr1 > 9'd340)
      $error("%m: port 1 reads address %0d, above the grid", addr1);
  end

endmodule

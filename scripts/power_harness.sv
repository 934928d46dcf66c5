// Workload harness that dumps the design's switching activity up to a given time.
module power_harness;

  depth_cal_tb bench ();

  // ACTIVITY DUMP
  // The simulator's SAIF counts from time zero whenever the dump starts, so
  // every dump starts at zero and a window is the difference of two dumps.
  initial begin
    string  file;
    longint stop_ns;
    if ($value$plusargs("saif=%s", file) && $value$plusargs("stop_ns=%d", stop_ns)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(stop_ns * 1ns);
      $finish;
    end
  end

endmodule

// SEQUENTIAL CELLS
// Under Verilator the kit's flop and latch primitives write their output as
// soon as they run, so an SRAM model or an asynchronous reset pin that is
// evaluated later on the same edge sees the new value. The simulated netlist
// uses these models instead, which update in the nonblocking region as RTL
// flops do. Clock gates keep the kit's model, whose latch is closed while the
// clock is high.

module harness_dfxtp (
  output logic Q,
  input  logic CLK,
  input  logic D
);
  always_ff @(posedge CLK)
    Q <= D;
endmodule

module harness_dfrtp (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);
  always_ff @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

module harness_dfstp (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic SET_B
);
  always_ff @(posedge CLK or negedge SET_B)
    if (!SET_B)
      Q <= 1'b1;
    else
      Q <= D;
endmodule

module harness_sdfxtp (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic SCD,
  input  logic SCE
);
  always_ff @(posedge CLK)
    Q <= SCE ? SCD : D;
endmodule

module harness_sdfrtp (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic SCD,
  input  logic SCE,
  input  logic RESET_B
);
  always_ff @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
endmodule

module harness_sdfstp (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic SCD,
  input  logic SCE,
  input  logic SET_B
);
  always_ff @(posedge CLK or negedge SET_B)
    if (!SET_B)
      Q <= 1'b1;
    else
      Q <= SCE ? SCD : D;
endmodule

module harness_dlxtn (
  output logic Q,
  input  logic D,
  input  logic GATE_N
);
  always_latch
    if (!GATE_N)
      Q <= D;
endmodule

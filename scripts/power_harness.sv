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

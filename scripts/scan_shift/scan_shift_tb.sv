// Scan shift through every chain of the depth_cal netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS     = 8;
  localparam real PERIOD     = 40.0;   // 25 MHz on both clocks
  localparam int  CHECK_BITS = 256;    // bits checked after each chain has filled

  logic        clk;
  logic        clk_temp;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        s_axis_tready;
  logic        temp_ack;

  depth_cal u_dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .clk_temp      (clk_temp),
    .rst_temp_n    (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (3'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .temp_req      (1'b0),
    .temp_data     (12'd0),
    .temp_ack      (temp_ack),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .scan_mode     (1'b1)
  );

  // CLOCKS
  // The tester drives both clocks from one source, in phase.
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  always @(clk) begin
    clk_temp = clk;
  end

  // CHAIN TABLE
  int length [CHAINS];
  int inverted [CHAINS];
  int longest;
  int table_faults;

  task automatic read_chains(input string path);
    int channel;
    int fields;
    int chain;
    int flops;
    int polarity;
    bit found [CHAINS];

    channel = $fopen(path, "r");
    if (channel == 0) begin
      $display("FAIL cannot open the chain table %s", path);
      table_faults++;
      return;
    end
    while (!$feof(channel)) begin
      fields = $fscanf(channel, "%d %d %d\n", chain, flops, polarity);
      if (fields == -1)
        break;
      if (fields != 3 || chain < 0 || chain >= CHAINS || flops <= 0 || (polarity != 0 && polarity != 1)) begin
        $display("FAIL unreadable or invalid line in %s (%0d fields, chain %0d, length %0d)",
                 path, fields, chain, flops);
        table_faults++;
        break;
      end
      if (found[chain]) begin
        $display("FAIL chain %0d is listed twice", chain);
        table_faults++;
      end
      found[chain]    = 1'b1;
      length[chain]   = flops;
      inverted[chain] = polarity;
    end
    $fclose(channel);
    for (int i = 0; i < CHAINS; i++) begin
      if (!found[i]) begin
        $display("FAIL chain %0d is missing from %s", i, path);
        table_faults++;
      end
    end
  endtask

  // PATTERNS
  // Bit k of pattern s is a hash of (s, k), so the expected output needs no
  // history. Pattern 0 is all zeros.
  function automatic logic pattern_bit(int seed, int index);
    logic [31:0] value;
    if (seed == 0)
      return 1'b0;
    value = index * 32'h9e3779b9 + seed * 32'h7f4a7c15;
    value = value ^ (value >> 16);
    value = value * 32'h85ebca6b;
    value = value ^ (value >> 13);
    value = value * 32'hc2b2ae35;
    value = value ^ (value >> 16);
    return value[0];
  endfunction

  // SHIFT PASS
  // The bit driven before rising edge k + 1 reaches scan_out[i] after edge
  // k + length[i], and scan_out is sampled at the falling edge that follows.
  int seed [CHAINS];
  int errors [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];
  int pass_errors [CHAINS];

  task automatic shift_pass;
    int cycles;
    int index;
    logic expected;

    cycles = longest + CHECK_BITS;
    for (int i = 0; i < CHAINS; i++)
      pass_errors[i] = 0;
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      for (int i = 0; i < CHAINS; i++) begin
        index = edge_count - length[i];
        if (index >= 0) begin
          expected = pattern_bit(seed[i], index) ^ inverted[i][0];
          if (scan_out[i] !== expected) begin
            if (errors[i] == 0)
              first_error[i] = index;
            if ($isunknown(scan_out[i]))
              unknowns[i]++;
            errors[i]++;
            pass_errors[i]++;
          end
        end
      end
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = pattern_bit(seed[i], edge_count);
      @(posedge clk);
      @(negedge clk);
    end
  endtask

  // SEQUENCE
  string path;
  int    alone_errors [CHAINS];
  int    total_flops;
  int    failed;

  initial begin
    scan_in = '0;
    if (!$value$plusargs("chains=%s", path))
      path = "chains.txt";
    read_chains(path);
    if (table_faults) begin
      $display("scan shift: FAIL (chain table)");
      $fatal(1);
    end
    longest = 0;
    total_flops = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = (length[i] > longest) ? length[i] : longest;
      total_flops += length[i];
      errors[i] = 0;
      unknowns[i] = 0;
    end

    @(negedge clk);

    // One chain at a time carries a pattern and the others shift zeros, so
    // a bit that leaks into another chain shows there as a one.
    for (int active = 0; active < CHAINS; active++) begin
      for (int i = 0; i < CHAINS; i++)
        seed[i] = (i == active) ? active + 1 : 0;
      shift_pass();
      alone_errors[active] = pass_errors[active];
    end

    // All chains at once, each with its own pattern.
    for (int i = 0; i < CHAINS; i++)
      seed[i] = i + 101;
    shift_pass();

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (errors[i] == 0) begin
        $display("chain %0d: length %0d, PASS", i, length[i]);
      end else begin
        $display("chain %0d: length %0d, FAIL: %0d mismatches (%0d unknown, %0d in its own pass), first at shift bit %0d",
                 i, length[i], errors[i], unknowns[i], alone_errors[i], first_error[i]);
        failed++;
      end
    end
    if (failed) begin
      $display("scan shift: FAIL, %0d of %0d chains, %0d flops", failed, CHAINS, total_flops);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains, %0d flops, %0d shift cycles", CHAINS, total_flops,
             (CHAINS + 1) * (longest + CHECK_BITS));
    $finish;
  end

endmodule

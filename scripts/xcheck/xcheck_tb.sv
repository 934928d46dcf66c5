// Four-state check that no control output of depth_cal is unknown after reset.
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD  = 12.5;
  localparam real TEMP_PERIOD = 100.0;
  localparam real RESET_NS    = 3 * TEMP_PERIOD;   // minimum length of both resets
  localparam int  IDLE_CYCLES = 200;
  localparam int  WAIT_CYCLES = 2000;               // longest wait for a handshake

  // Both resets are low from time zero, without an edge, so every register
  // starts unknown and is cleared only by what the reset itself does.
  logic        clk = 1'b0;
  logic        clk_temp = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_temp_n = 1'b0;

  logic [63:0] s_axis_tdata = '0;
  logic [2:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        temp_req = 1'b0;
  logic [11:0] temp_data = '0;
  logic        temp_ack;
  logic [7:0]  scan_in = '0;                 // scan held inactive
  logic [7:0]  scan_out;

  depth_cal u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_temp      (clk_temp),
    .rst_temp_n    (rst_temp_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .temp_req      (temp_req),
    .temp_data     (temp_data),
    .temp_ack      (temp_ack),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0)
  );

  // CLOCKS
  // The offsets keep the reset release off every clock edge.
  initial begin
    #5.0;
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2) clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    #37.0;
    forever begin
      clk_temp = 1'b1;
      #(TEMP_PERIOD / 2) clk_temp = 1'b0;
      #(TEMP_PERIOD / 2);
    end
  end

  // UNKNOWN OUTPUTS
  // Outputs are sampled at the falling edge of each clock. A fault is printed
  // once for each output and phase.
  string phase = "reset";
  bit    checking = 1'b0;
  int    faults = 0;
  string reported [$];

  task automatic check_output(input string name, input logic value);
    string key;
    if (!$isunknown(value))
      return;
    faults++;
    key = {name, " ", phase};
    foreach (reported[i])
      if (reported[i] == key)
        return;
    reported.push_back(key);
    $display("FAIL %s is %b at %0.1f ns (%s)", name, value, $realtime, phase);
  endtask

  // In a netlist with its chains stitched (+netlist), each scan_out shows
  // the last flop of its chain in functional mode. Those are SRAM data
  // registers that no reset clears, so scan_out counts as a control output
  // only in the RTL, where it is tied low.
  bit netlist = 1'b0;

  initial netlist = $test$plusargs("netlist");

  task automatic check_outputs;
    if (!checking)
      return;
    check_output("s_axis_tready", s_axis_tready);
    check_output("m_axis_tvalid", m_axis_tvalid);
    check_output("m_axis_tuser", m_axis_tuser);
    check_output("m_axis_tlast", m_axis_tlast);
    check_output("temp_ack", temp_ack);
    if (!netlist)
      for (int i = 0; i < 8; i++)
        check_output($sformatf("scan_out[%0d]", i), scan_out[i]);
    // Every map and the correction are turned off before the pixels, so no
    // unwritten memory word reaches a valid beat.
    if (m_axis_tvalid === 1'b1)
      for (int i = 0; i < 32; i++)
        check_output($sformatf("m_axis_tdata[%0d] of a valid beat", i), m_axis_tdata[i]);
  endtask

  always @(negedge clk) check_outputs();
  always @(negedge clk_temp) check_outputs();

  // OUTPUT BEATS
  int beats = 0;

  always @(negedge clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready)
      beats++;
  end

  // STREAM
  // A beat is driven at a falling edge and moves at the next rising edge at
  // which s_axis_tready, a register output, is high.
  task automatic send(input logic [63:0] data, input logic [2:0] user, input logic last);
    logic ready;
    int   waited;
    s_axis_tdata  = data;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
    waited = 0;
    do begin
      ready = s_axis_tready;
      @(negedge clk);
      waited++;
      if (waited > WAIT_CYCLES) begin
        $display("FAIL s_axis_tready was not high within %0d cycles (%s)", WAIT_CYCLES, phase);
        $fatal(1);
      end
    end while (ready !== 1'b1);
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
  endtask

  task automatic send_config(input logic [3:0] target, input logic [8:0] address,
                             input logic [31:0] data, input logic last);
    send({target, 19'd0, address, data}, 3'b100, last);
  endtask

  task automatic send_pixel(input logic [47:0] samples, input logic sof, input logic freq,
                            input logic last);
    logic [63:0] data;
    for (int k = 0; k < 4; k++)
      data[16*k +: 16] = {4'd0, samples[12*k +: 12]};
    send(data, {1'b0, freq, sof}, last);
  endtask

  // TEMPERATURE
  task automatic wait_ack(input logic level);
    int waited = 0;
    while (temp_ack !== level) begin
      @(negedge clk_temp);
      waited++;
      if (waited > 20) begin
        $display("FAIL temp_ack did not go to %b within 20 clk_temp cycles", level);
        $fatal(1);
      end
    end
  endtask

  task automatic send_reading(input logic [11:0] reading);
    @(negedge clk_temp);
    temp_data = reading;
    temp_req  = 1'b1;
    wait_ack(1'b1);
    temp_req = 1'b0;
    wait_ack(1'b0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // SEQUENCE
  int pixels;

  initial begin
    // Both resets at their minimum length, then the stream stays idle.
    #(RESET_NS);
    rst_n      = 1'b1;
    rst_temp_n = 1'b1;
    phase      = "idle after reset";
    checking   = 1'b1;
    idle(IDLE_CYCLES);

    // One packet sets CTRL to zero and writes a grid word and a coefficient word.
    phase = "configuration";
    send_config(4'd0, 9'd0, 32'h0000_0000, 1'b0);
    send_config(4'd1, 9'd5, 32'h1234_5678, 1'b0);
    send_config(4'd7, 9'd3, 32'h0001_0002, 1'b1);
    idle(20);

    phase = "temperature reading";
    send_reading(12'h5a3);

    // Two lines of four pixels, the first pixel starting a subframe.
    phase  = "pixels";
    pixels = 0;
    for (int line = 0; line < 2; line++) begin
      for (int x = 0; x < 4; x++) begin
        send_pixel({12'(37 * pixels + 5), 12'(1000 + 3 * pixels), 12'(2000 - 7 * pixels), 12'(91 * pixels)},
                   line == 0 && x == 0, 1'b1, x == 3);
        pixels++;
      end
    end

    phase = "idle after traffic";
    idle(IDLE_CYCLES);

    $display("reset: rst_n and rst_temp_n low for %0.0f ns", RESET_NS);
    if (netlist)
      $display("netlist: scan_en, scan_mode and scan_in are held low and scan_out is not checked");
    $display("traffic: 3 configuration beats, 1 temperature reading, %0d pixels, %0d output beats",
             pixels, beats);
    if (beats == 0) begin
      $display("FAIL no output beat, so the outputs were never checked under traffic");
      faults++;
    end
    if (faults) begin
      $display("xcheck: FAIL, %0d unknown samples", faults);
      $fatal(1);
    end
    $display("xcheck: PASS, no unknown control output after reset");
    $finish;
  end

endmodule

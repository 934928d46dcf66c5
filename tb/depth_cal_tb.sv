// Self-checking top-level testbench of depth_cal, played from tests/cases.
module depth_cal_tb;

  // CASE DATA
  localparam int STIMULUS_DEPTH = 1 << 16;
  localparam int EXPECTED_DEPTH = 1 << 16;

  localparam logic [3:0] OP_END        = 4'd0;
  localparam logic [3:0] OP_BEAT       = 4'd1;
  localparam logic [3:0] OP_IDLE       = 4'd2;
  localparam logic [3:0] OP_READY      = 4'd3;
  localparam logic [3:0] OP_STALL      = 4'd4;
  localparam logic [3:0] OP_TEMP_START = 4'd5;
  localparam logic [3:0] OP_TEMP_SYNC  = 4'd6;
  localparam logic [3:0] OP_RESET_ARM  = 4'd7;
  localparam logic [3:0] OP_RESET_JOIN = 4'd8;
  localparam logic [3:0] OP_MARK       = 4'd9;
  localparam logic [3:0] OP_AT         = 4'd10;
  localparam logic [3:0] OP_HEADER     = 4'd11;

  localparam logic [3:0] EXPECT_BEAT    = 4'd0;
  localparam logic [3:0] EXPECT_SEGMENT = 4'd1;
  localparam logic [3:0] EXPECT_END     = 4'd2;

  localparam int READY_RANDOM  = 1;
  localparam int READY_PATTERN = 2;

  localparam int MARK_BEGIN       = 1;
  localparam int MARK_END         = 2;
  localparam int MARK_IDLE_WINDOW = 3;

  localparam int AT_STALL      = 1;
  localparam int AT_TEMP_START = 2;

  localparam int PROMPT_CYCLES   = 5;
  localparam int LATENCY_BOUND   = 28;
  localparam int STUCK_CYCLES    = 20000;
  localparam int DRAIN_CYCLES    = 20000;
  localparam int HANDSHAKE_LIMIT = 40;   // clk_temp cycles per handshake phase
  localparam int REPORT_LIMIT    = 8;    // lines printed per check

  logic [79:0] stimulus [STIMULUS_DEPTH];
  logic [39:0] expected [EXPECTED_DEPTH];

  // CLOCKS AND RESETS
  real  clk_period_ns  = 12.5;
  real  temp_period_ns = 100.0;
  real  temp_phase_ns  = 37.3;
  bit   clocks_on      = 1'b0;
  logic clk            = 1'b0;
  logic clk_temp       = 1'b0;
  logic rst_n          = 1'b1;
  logic rst_temp_n     = 1'b1;

  // DUT PORTS
  logic [63:0] s_axis_tdata  = '0;
  logic [2:0]  s_axis_tuser  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        temp_req      = 1'b0;
  logic [11:0] temp_data     = '0;
  logic        temp_ack;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;

  depth_cal dut (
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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  // ERRORS
  int errors = 0;
  int check_errors [string];

  function automatic void fail(string check, string text);
    errors++;
    if (!check_errors.exists(check))
      check_errors[check] = 0;
    check_errors[check]++;
    if (check_errors[check] <= REPORT_LIMIT)
      $display("ERROR %s at %0d ns: %s", check, longint'($realtime), text);
  endfunction

  // CYCLE COUNT
  int unsigned cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    wait (clocks_on);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #(temp_phase_ns);
    forever begin
      clk_temp = 1'b1;
      #(temp_period_ns / 2.0);
      clk_temp = 1'b0;
      #(temp_period_ns / 2.0);
    end
  end

  // IN-FLIGHT PIXELS
  int unsigned flight_cycle [1024];
  bit          flight_timed [1024];
  int          flight_head   = 0;
  int          flight_tail   = 0;

  function automatic int flight_count();
    return (flight_tail - flight_head) & 1023;
  endfunction

  // OUTPUT READY AND CHECK
  int          ready_mode      = 0;
  logic [7:0]  ready_threshold = '0;
  logic [31:0] ready_bits      = '0;
  int          ready_length    = 1;
  int          ready_index     = 0;
  int unsigned stall_until     = 0;
  int unsigned timed_from      = 0;   // edges of a stall timed from a handshake
  int unsigned timed_until     = 0;
  bit          force_ready     = 1'b0;

  bit          checking      = 1'b0;
  bit          directed_on   = 1'b0;
  logic [33:0] directed_beats [$];
  int          expect_index  = 0;
  int          beats_seen    = 0;
  bit          dyn_taken     = 1'b0;
  bit          held          = 1'b0;
  logic [33:0] held_beat     = '0;
  bit          head_valid    = 1'b0;
  int unsigned head_first    = 0;
  int          degree        = 5;
  int          latency_first = -1;
  int          latency_count = 0;

  // The bench drives and samples on the falling edge of clk, and the DUT
  // works on the rising edge, so the two never race. A handshake seen here
  // takes place at the next rising edge, cycle + 1.
  always @(negedge clk) begin
    logic ready;
    ready = 1'b1;
    if (ready_mode == READY_RANDOM)
      ready = $urandom_range(255) < int'(ready_threshold);
    else if (ready_mode == READY_PATTERN) begin
      ready = ready_bits[ready_index];
      ready_index = ready_index + 1 >= ready_length ? 0 : ready_index + 1;
    end
    if (cycle < stall_until)
      ready = 1'b0;
    if (cycle + 1 >= timed_from && cycle + 1 < timed_until)
      ready = 1'b0;
    if (force_ready)
      ready = 1'b1;
    m_axis_tready = ready;

    if (checking && rst_n) begin
      if (held && {m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata} != {1'b1, held_beat})
        fail("output_hold", $sformatf("beat %0d changed while m_axis_tready was low", beats_seen));
      if (m_axis_tvalid && !head_valid) begin
        head_valid = 1'b1;
        head_first = cycle + 1;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (directed_on)
          directed_beats.push_back({m_axis_tuser, m_axis_tlast, m_axis_tdata});
        else
          check_beat();
        head_valid = 1'b0;
      end
      held = m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    end
  end

  task automatic check_beat();
    logic [39:0] entry;
    logic [31:0] data;
    entry = expected[expect_index];
    if (entry[39:36] != EXPECT_BEAT) begin
      fail("output_extra", $sformatf("beat %08x (user %0d last %0d) after the last expected one of its segment",
                                     m_axis_tdata, m_axis_tuser, m_axis_tlast));
    end else begin
      data = entry[31:0];
      if (entry[35])
        data[29] = !dyn_taken;
      if (m_axis_tdata != data || m_axis_tuser != entry[34] || m_axis_tlast != entry[33])
        fail("output", $sformatf("cycle %0d beat %0d: expected %08x user %0d last %0d, seen %08x user %0d last %0d",
                                 cycle, expect_index, data, entry[34], entry[33],
                                 m_axis_tdata, m_axis_tuser, m_axis_tlast));
      expect_index++;
    end
    beats_seen++;

    if (flight_count() == 0)
      fail("causality", "output beat with no pixel in flight");
    else begin
      if (flight_timed[flight_head]) begin
        int latency;
        latency = int'(head_first - flight_cycle[flight_head]);
        if (latency_first < 0)
          latency_first = latency;
        latency_count++;
        if (latency != 16 + 2 * degree || latency > LATENCY_BOUND)
          fail("latency", $sformatf("beat %0d took %0d cycles, expected %0d", beats_seen, latency, 16 + 2 * degree));
      end
      flight_head = (flight_head + 1) & 1023;
    end
  endtask

  // Beats that a reset cuts off are dropped up to the segment marker.
  function automatic void cut_segment();
    while (expected[expect_index][39:36] == EXPECT_BEAT && expect_index < EXPECTED_DEPTH - 1)
      expect_index++;
    if (expected[expect_index][39:36] == EXPECT_SEGMENT)
      expect_index++;
    else
      fail("case_data", "reset without a segment marker in the expected beats");
    flight_head = flight_tail;
    held = 1'b0;
    head_valid = 1'b0;
  endfunction

  // RESET OUTPUT LEVELS
  always @(clk) begin
    if (checking && !rst_n && (s_axis_tready || m_axis_tvalid))
      fail("reset_outputs", $sformatf("s_axis_tready %0d m_axis_tvalid %0d while rst_n is low", s_axis_tready, m_axis_tvalid));
    if (checking && (!rst_n || !rst_temp_n) && temp_ack)
      fail("temp_ack_reset", $sformatf("temp_ack high with rst_n %0d rst_temp_n %0d", rst_n, rst_temp_n));
  end

  // READY AFTER RESET
  // Specification, Resets: after rst_n rises the decoders load their resident
  // words, then s_axis_tready rises at the 11th rising clk edge. scan_mode
  // bypasses the reset synchronizers (SCAN MODE below), which takes
  // SYNC_EDGES off that count. A release at the same instant as a rising
  // edge may or may not count that edge, so there the rise may come one edge
  // sooner. The check ends without a verdict if rst_n falls again first.
  localparam int READY_EDGE = 11;
  localparam int SYNC_EDGES = 2;   // clk edges of a release through reset_sync

  realtime clk_rise_ns    = -1.0;
  int      releases_timed = 0;

  always @(posedge clk)
    clk_rise_ns = $realtime;

  always @(posedge rst_n) begin
    realtime release_ns;
    bit      on_edge;
    bit      cut;
    bit      rose;
    int      due;
    int      earliest;
    int      edges;
    if (checking) begin
      release_ns = $realtime;
      on_edge    = clk_rise_ns == release_ns;
      due        = scan_mode ? READY_EDGE - SYNC_EDGES : READY_EDGE;
      cut        = 1'b0;
      rose       = 1'b0;
      edges      = 0;
      while (!cut && !rose && edges < due) begin
        @(posedge clk);
        if ($realtime == release_ns) begin
          on_edge = 1'b1;     // this edge came in the release's own instant
          continue;
        end
        edges++;
        @(negedge clk);
        earliest = on_edge ? due - 1 : due;
        if (!rst_n)
          cut = 1'b1;
        else if (s_axis_tready) begin
          rose = 1'b1;
          if (edges < earliest)
            fail("ready_release", $sformatf("s_axis_tready rose at rising clk edge %0d after rst_n rose with scan_mode %0d, expected edge %0d",
                                            edges, scan_mode, due));
        end
      end
      if (!cut) begin
        releases_timed++;
        if (!rose)
          fail("ready_release", $sformatf("s_axis_tready still low after rising clk edge %0d after rst_n rose with scan_mode %0d",
                                          due, scan_mode));
      end
    end
  end

  always @(posedge clk_temp) begin
    if (checking && (!rst_n || !rst_temp_n) && temp_ack)
      fail("temp_ack_reset", $sformatf("temp_ack high at a clk_temp edge with rst_n %0d rst_temp_n %0d", rst_n, rst_temp_n));
  end

  // TEMPERATURE SENSOR
  localparam int SENSOR_IDLE    = 0;
  localparam int SENSOR_REQUEST = 1;
  localparam int SENSOR_RELEASE = 2;

  int          sensor_state    = SENSOR_IDLE;
  int          sensor_wait     = 0;
  int          sensor_requests = 0;
  int          sensor_served   = 0;
  logic [11:0] sensor_value    = '0;
  event        request_rise;

  always @(posedge clk_temp) begin
    if (!rst_n || !rst_temp_n)
      sensor_wait = 0;
    else
      sensor_wait++;
    case (sensor_state)
      SENSOR_IDLE: begin
        temp_data <= 12'($urandom);
        sensor_wait = 0;
        if (sensor_served != sensor_requests && !temp_ack) begin
          temp_req <= 1'b1;
          temp_data <= sensor_value;
          sensor_served = sensor_requests;
          sensor_state = SENSOR_REQUEST;
          -> request_rise;
        end
      end
      SENSOR_REQUEST: begin
        if (temp_ack) begin
          temp_req <= 1'b0;
          sensor_state = SENSOR_RELEASE;
          sensor_wait = 0;
        end else if (sensor_wait > HANDSHAKE_LIMIT) begin
          fail("handshake", "temp_ack did not rise after temp_req");
          sensor_wait = 0;
        end
      end
      default: begin
        if (!temp_ack)
          sensor_state = SENSOR_IDLE;
        else if (sensor_wait > HANDSHAKE_LIMIT) begin
          fail("handshake", "temp_ack did not fall after temp_req fell");
          sensor_wait = 0;
        end
      end
    endcase
  end

  function automatic bit sensor_done();
    return sensor_state == SENSOR_IDLE && sensor_served == sensor_requests;
  endfunction

  // RESETS
  bit          reset_fired  = 1'b0;
  bit          reset_active = 1'b0;
  bit          armed_core   = 1'b0;

  // Items between an armed core reset and its join are cut once it falls.
  function automatic bit cut_pending();
    return armed_core && reset_fired;
  endfunction

  task automatic arm_reset(input logic [63:0] args);
    while (reset_active)
      @(negedge clk);
    reset_active = 1'b1;
    armed_core = args[40];
    fork
      begin
        int  delay;
        int  length_ns;
        real offset_ns;
        bit  core;
        bit  temp;
        bit  on_request;
        delay      = int'(args[15:0]);
        length_ns  = int'(args[31:16]);
        offset_ns  = real'(args[39:32]) / 10.0;
        core       = args[40];
        temp       = args[41];
        on_request = args[42];
        if (on_request)
          @(request_rise);
        repeat (delay) @(posedge clk);
        #(offset_ns);
        if (core) begin
          rst_n = 1'b0;
          cut_segment();
        end
        if (temp)
          rst_temp_n = 1'b0;
        reset_fired = 1'b1;
        #1;
        if (core && (s_axis_tready || m_axis_tvalid || temp_ack))
          fail("reset_outputs", "s_axis_tready, m_axis_tvalid or temp_ack not low at once after rst_n fell");
        if (temp && temp_ack)
          fail("temp_ack_reset", "temp_ack not low at once after rst_temp_n fell");
        #(real'(length_ns) - 1.0);
        if (core)
          dyn_taken = temp_req;
        rst_n = 1'b1;
        rst_temp_n = 1'b1;
        reset_active = 1'b0;
      end
    join_none
  endtask

  // TIMED ACTIONS
  // An action waits for the next input handshake and starts a given number of
  // cycles after it, so a stall timed from one beat can begin before the
  // handshake of a later one.
  logic [79:0] timed_items [$];
  int          timed_open     = 0;      // timed readings not yet requested
  bit          timed_unplaced = 1'b0;   // stall not yet seen at a start of subframe
  int          timed_offsets [int];
  int          timed_held_off = 0;

  task automatic start_timed(input int unsigned handshake);
    while (timed_items.size() != 0) begin
      logic [79:0] entry;
      entry = timed_items.pop_front();
      case (int'(entry[75:72]))
        AT_STALL: begin
          timed_from     = handshake + entry[63:32];
          timed_until    = timed_from + entry[31:0];
          timed_unplaced = 1'b1;
        end
        AT_TEMP_START: begin
          timed_open++;
          fork
            automatic int unsigned delay = entry[63:32];
            automatic logic [11:0] value = entry[11:0];
            begin
              repeat (delay) @(negedge clk);
              temp_start(value);
              timed_open--;
            end
          join_none
        end
        default:
          fail("case_data", $sformatf("unknown timed action %020x", entry));
      endcase
    end
  endtask

  // Where each timed stall began, counted from the handshake of the start of
  // subframe that follows its own beat
  task automatic place_stall(input int unsigned handshake);
    int offset;
    if (handshake >= timed_until)
      timed_held_off++;
    else begin
      offset = int'(timed_from) - int'(handshake);
      if (!timed_offsets.exists(offset))
        timed_offsets[offset] = 0;
      timed_offsets[offset]++;
    end
    timed_unplaced = 1'b0;
  endtask

  // STIMULUS
  int unsigned last_accept     = 0;
  bit          sustain_on      = 1'b0;
  int          sustain_pixels  = 0;
  int unsigned sustain_first   = 0;
  int unsigned sustain_last    = 0;
  realtime     load_start_ns   = 0;
  realtime     load_end_ns     = 0;

  task automatic send_beat(input logic [79:0] entry);
    int waited;
    bit aborted;
    waited = 0;
    aborted = 1'b0;
    s_axis_tdata  = entry[63:0];
    s_axis_tuser  = entry[70:68];
    s_axis_tlast  = entry[71];
    s_axis_tvalid = 1'b1;
    forever begin
      if (cut_pending()) begin
        aborted = 1'b1;
        break;
      end
      if (s_axis_tready && rst_n)
        break;
      if (rst_n && !reset_active)
        waited++;
      if (waited > STUCK_CYCLES) begin
        fail("watchdog", $sformatf("input beat %016x not accepted in %0d cycles", entry[63:0], STUCK_CYCLES));
        finish_run();
      end
      @(negedge clk);
    end
    if (!aborted) begin
      if (entry[73] && cycle + 1 - last_accept > PROMPT_CYCLES)
        fail("prompt", $sformatf("start of subframe taken %0d cycles after the packet end, at most %0d",
                                 cycle + 1 - last_accept, PROMPT_CYCLES));
      last_accept = cycle + 1;
      if (timed_unplaced && entry[68] && !entry[70])
        place_stall(cycle + 1);
      start_timed(cycle + 1);
      if (entry[72]) begin
        if (flight_count() == 1023)
          fail("case_data", "too many pixels in flight");
        flight_cycle[flight_tail] = cycle + 1;
        flight_timed[flight_tail] = sustain_on;
        flight_tail = (flight_tail + 1) & 1023;
      end
      if (sustain_on && !entry[70]) begin
        if (sustain_pixels == 0) begin
          sustain_first = cycle + 1;
          load_start_ns = $realtime;
        end
        sustain_pixels++;
        sustain_last = cycle + 1;
        load_end_ns = $realtime;
      end
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic idle(input int cycles, input bit hold_ready);
    force_ready = hold_ready;
    repeat (cycles) begin
      @(negedge clk);
      if (cut_pending())
        break;
    end
    force_ready = 1'b0;
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (flight_count() != 0 && waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (flight_count() != 0)
      fail("watchdog", $sformatf("%0d pixels still in flight after %0d cycles", flight_count(), DRAIN_CYCLES));
  endtask

  task automatic mark(input logic [63:0] args);
    case (int'(args[7:0]))
      MARK_BEGIN: begin
        sustain_on = 1'b1;
        sustain_pixels = 0;
      end
      MARK_END: begin
        int per_kcycle;
        sustain_on = 1'b0;
        per_kcycle = sustain_pixels == 0 ? 0 : sustain_pixels * 1000 / int'(sustain_last - sustain_first + 1);
        $display("FIGURE pixels_per_kcycle %0d", per_kcycle);
        $display("FIGURE load_start_ns %0d", longint'(load_start_ns));
        $display("FIGURE load_end_ns %0d", longint'(load_end_ns));
        if (per_kcycle < 1000)
          fail("throughput", $sformatf("%0d pixels in %0d cycles", sustain_pixels, sustain_last - sustain_first + 1));
      end
      MARK_IDLE_WINDOW: begin
        wait_drained();
        $display("FIGURE latency_cycles %0d", latency_first);
        if (latency_count == 0)
          fail("latency", "no pixel was timed");
        repeat (16) @(negedge clk);
        $display("FIGURE idle_start_ns %0d", longint'($realtime));
        repeat (int'(args[39:8])) @(negedge clk);
        $display("FIGURE idle_end_ns %0d", longint'($realtime));
      end
      default: fail("case_data", "unknown mark");
    endcase
  endtask

  task automatic temp_start(input logic [11:0] value);
    int waited;
    waited = 0;
    while (!sensor_done()) begin
      @(negedge clk);
      waited++;
      if (waited > STUCK_CYCLES) begin
        fail("watchdog", "temperature sensor still busy");
        finish_run();
      end
    end
    sensor_value = value;
    sensor_requests++;
  endtask

  task automatic temp_sync(input int cycles);
    int waited;
    waited = 0;
    while (timed_open != 0 || !sensor_done()) begin
      @(negedge clk);
      waited++;
      if (waited > STUCK_CYCLES) begin
        fail("watchdog", "temperature transfer did not complete");
        finish_run();
      end
    end
    idle(cycles, 1'b1);
  endtask

  task automatic run_items();
    int  index;
    logic [79:0] entry;
    index = 1;
    forever begin
      entry = stimulus[index];
      if (cut_pending() && entry[79:76] != OP_RESET_JOIN) begin
        index++;
        continue;
      end
      case (entry[79:76])
        OP_END:
          break;
        OP_BEAT:
          send_beat(entry);
        OP_IDLE:
          idle(int'(entry[31:0]), entry[72]);
        OP_READY: begin
          ready_mode      = int'(entry[3:0]);
          ready_threshold = entry[15:8];
          ready_bits      = entry[47:16];
          ready_length    = int'(entry[52:48]) + 1;
          ready_index     = 0;
          stall_until     = 0;
        end
        OP_STALL:
          stall_until = cycle + entry[31:0];
        OP_TEMP_START:
          temp_start(entry[11:0]);
        OP_TEMP_SYNC:
          temp_sync(int'(entry[31:0]));
        OP_RESET_ARM:
          arm_reset(entry[63:0]);
        OP_RESET_JOIN: begin
          while (!reset_fired)
            @(negedge clk);
          reset_fired = 1'b0;
          armed_core = 1'b0;
        end
        OP_MARK:
          mark(entry[63:0]);
        OP_AT:
          timed_items.push_back(entry);
        default: begin
          fail("case_data", $sformatf("unknown item %020x at %0d", entry, index));
          break;
        end
      endcase
      index++;
    end
  endtask

  task automatic finish_run();
    drain_case();
    report();
  endtask

  task automatic drain_case();
    int waited;
    force_ready = 1'b1;
    waited = 0;
    while (expected[expect_index][39:36] == EXPECT_BEAT && waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (expected[expect_index][39:36] != EXPECT_END) begin
      int missing;
      missing = 0;
      while (expected[expect_index + missing][39:36] == EXPECT_BEAT)
        missing++;
      fail("output_missing", $sformatf("%0d expected beats never came out, first %08x",
                                       missing, expected[expect_index][31:0]));
    end
    repeat (200) @(negedge clk);
    force_ready = 1'b0;
  endtask

  task automatic report();
    $display("%0d releases of rst_n timed to the rise of s_axis_tready", releases_timed);
    if (releases_timed == 0)
      fail("ready_release", "no release of rst_n was timed");
    foreach (timed_offsets[offset])
      $display("%0d timed stalls began %0d cycles from the handshake of a start of subframe", timed_offsets[offset], offset);
    if (timed_held_off != 0)
      $display("%0d timed stalls held a start of subframe off until they ended", timed_held_off);
    foreach (check_errors[check])
      $display("check %s failed %0d times", check, check_errors[check]);
    $display("%0d output beats checked, %0d errors", beats_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // DIRECTED SCENARIOS
  // These follow the case in the reset_core run. Their outputs are judged by
  // rules of the specification, since no case file describes them.
  localparam int RESET_NS      = 400;
  localparam int STEP_LIMIT    = 4000;   // cycles for any one step
  localparam int SET_CYCLES    = 100;    // more than the 64 that an interpolation may take
  localparam int DIRECTED_ROOM = 40000;  // watchdog cycles added for the scenarios

  localparam logic [3:0]  TARGET_CTRL  = 4'd0;
  localparam logic [3:0]  TARGET_DELAY = 4'd5;     // pixel delay grid of frequency 0, then 1
  localparam logic [31:0] CTRL_DELAY   = 32'h4;    // delay map alone, no wiggling correction
  localparam logic [31:0] ANCHOR_WORD  = 32'h400;  // point 0 at 1024, deltas 1 and 2 zero

  // Samples 3000, 1000, 2000, 1000: I = 2000, Q = 1000 at unit gain
  localparam logic [63:0] PIXEL_DATA = {4'd0, 12'd1000, 4'd0, 12'd2000, 4'd0, 12'd1000, 4'd0, 12'd3000};

  function automatic logic [79:0] pixel_item(bit sof, bit freq, bit last);
    return {OP_BEAT, 4'd0, last, 1'b0, freq, sof, 4'd0, PIXEL_DATA};
  endfunction

  function automatic logic [79:0] config_item(logic [3:0] target, logic [8:0] address, logic [31:0] word, bit last);
    return {OP_BEAT, 4'd0, last, 3'b100, 4'd0, target, 19'd0, address, word};
  endfunction

  task automatic step_wait(string what, int waited);
    if (waited > STEP_LIMIT) begin
      fail("watchdog", $sformatf("%s did not happen in %0d cycles", what, STEP_LIMIT));
      finish_run();
    end
  endtask

  task automatic input_ready();
    int waited;
    waited = 0;
    while (!(s_axis_tready && rst_n)) begin
      @(negedge clk);
      step_wait("s_axis_tready after reset", ++waited);
    end
  endtask

  // The reset moves 1 ns after a falling edge, clear of the bench's own
  // sampling and of the rising edge.
  task automatic core_reset();
    #1;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    @(negedge clk);
    input_ready();
  endtask

  task automatic send_line(bit freq, int length);
    for (int x = 0; x < length; x++)
      send_beat(pixel_item(x == 0, freq, x == length - 1));
  endtask

  task automatic take_reading(logic [11:0] value);
    int waited;
    temp_start(value);
    waited = 0;
    while (!sensor_done()) begin
      @(negedge clk);
      step_wait("temperature handshake", ++waited);
    end
  endtask

  task automatic collect(string scenario, int count);
    int waited;
    waited = 0;
    while (directed_beats.size() < count) begin
      @(negedge clk);
      step_wait($sformatf("%s: output beat %0d", scenario, directed_beats.size()), ++waited);
    end
    repeat (LATENCY_BOUND + 8) @(negedge clk);
    if (directed_beats.size() != count)
      fail(scenario, $sformatf("%0d output beats for %0d pixels", directed_beats.size(), count));
  endtask

  task automatic directed_start();
    wait_drained();
    directed_on = 1'b1;
    directed_beats.delete();
    ready_mode  = 0;
    stall_until = 0;
    force_ready = 1'b0;
  endtask

  // A core reset drops a coefficient set that was complete but not yet in
  // use. A later reading must then be in use at the first start of subframe
  // 64 cycles after its acknowledge, even when the output stalled in between,
  // because no swap has happened since the reset.
  task automatic pending_set_reset();
    localparam int BEFORE = 20;   // beats of the two subframes offered into the stall
    bit offered;
    int waited;
    directed_start();
    @(negedge clk);
    core_reset();
    take_reading(12'h2c0);
    idle(SET_CYCLES, 1'b1);
    core_reset();

    stall_until = '1;
    offered = 1'b0;
    fork
      begin
        send_line(1'b0, 12);
        send_line(1'b1, 8);
        offered = 1'b1;
      end
    join_none
    idle(SET_CYCLES, 1'b0);
    take_reading(12'h4a0);
    idle(SET_CYCLES, 1'b0);
    stall_until = 0;
    waited = 0;
    while (!offered) begin
      @(negedge clk);
      step_wait("the beats offered into the stall", ++waited);
    end
    send_line(1'b1, 8);
    send_line(1'b0, 8);

    collect("pending_set", BEFORE + 16);
    foreach (directed_beats[index]) begin
      bit uncorrected;
      uncorrected = directed_beats[index][29];
      if (index < BEFORE && !uncorrected)
        fail("pending_set", $sformatf("beat %0d is corrected, but no reading was taken since the reset", index));
      if (index >= BEFORE && uncorrected)
        fail("pending_set", $sformatf("beat %0d is uncorrected, though a reading came %0d cycles before its subframe",
                                      index, SET_CYCLES));
    end
    directed_on = 1'b0;
  endtask

  // A delay grid write to a resident word, with a core reset in the cycle
  // after its acceptance or in the next, lands whole or not at all. Lines 0 and 1 of the next
  // subframe start from the resident word and line 2 reads the row again, so
  // all three must show one memory state: row 0 at 0 (no write) or at 1024.
  // With the maps of gain and offset off and equal samples, the output phase
  // drops by V / 4, and V = 64 (16 - y) when the write landed.
  task automatic cut_grid_write(bit freq, int delay);
    logic [13:0] phase [3];
    logic [13:0] step_1;
    logic [13:0] step_2;
    string       scenario;
    scenario = $sformatf("cut_write_f%0d_%0d", freq, delay);
    directed_start();
    @(negedge clk);
    core_reset();
    send_beat(config_item(TARGET_CTRL, 9'd0, CTRL_DELAY, 1'b0));
    for (int address = 0; address < 22; address++)
      send_beat(config_item(TARGET_DELAY + 4'(freq), 9'(address), 32'd0, address == 21));
    idle(16, 1'b1);

    send_beat(config_item(TARGET_DELAY + 4'(freq), 9'd0, ANCHOR_WORD, 1'b1));
    repeat (delay) @(negedge clk);
    core_reset();

    send_beat(config_item(TARGET_CTRL, 9'd0, CTRL_DELAY, 1'b1));
    for (int line = 0; line < 3; line++)
      for (int x = 0; x < 16; x++)
        send_beat(pixel_item(line == 0 && x == 0, freq, x == 15));

    collect(scenario, 48);
    if (directed_beats.size() == 48) begin
      for (int line = 0; line < 3; line++) begin
        phase[line] = directed_beats[16 * line][13:0];
        for (int x = 1; x < 16; x++)
          if (directed_beats[16 * line + x][31:0] != directed_beats[16 * line][31:0])
            fail(scenario, $sformatf("line %0d: pixel %0d differs from pixel 0", line, x));
      end
      step_1 = phase[1] - phase[0];
      step_2 = phase[2] - phase[0];
      if (!(step_1 == 14'd0 && step_2 == 14'd0) && !(step_1 == 14'd16 && step_2 == 14'd32))
        fail(scenario, $sformatf("phase steps %0d and %0d from line 0 to lines 1 and 2, expected 0 and 0 or 16 and 32",
                                 $signed(step_1), $signed(step_2)));
    end
    directed_on = 1'b0;
  endtask

  // SCAN MODE
  // scan_mode bypasses the reset synchronizers, the memory side's included.
  // The decoders then start loading at the release itself, so s_axis_tready
  // rises exactly two cycles sooner than after the same reset in functional
  // mode. scan_en stays low, and scan_mode only changes while rst_n is low.

  task automatic ready_after_reset(bit test_mode, output int cycles);
    #1;
    rst_n = 1'b0;
    #(RESET_NS / 2);
    scan_mode = test_mode;
    #(RESET_NS / 2);
    rst_n = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk);
      step_wait($sformatf("s_axis_tready after reset with scan_mode %0d", test_mode), ++cycles);
    end while (!s_axis_tready);
  endtask

  task automatic scan_release();
    int functional;
    int test;
    int again;
    directed_start();
    @(negedge clk);
    ready_after_reset(1'b0, functional);
    ready_after_reset(1'b1, test);
    ready_after_reset(1'b0, again);
    if (test != functional - SYNC_EDGES)
      fail("scan_release", $sformatf("s_axis_tready rose %0d cycles after the release in scan mode and %0d in functional mode, expected %0d fewer",
                                     test, functional, SYNC_EDGES));
    if (again != functional)
      fail("scan_release", $sformatf("s_axis_tready rose %0d cycles after a functional release, then %0d after one that followed scan mode",
                                     functional, again));
    directed_on = 1'b0;
  endtask

  // MAIN
  int unsigned watchdog_cycles = 0;

  initial begin
    string test;
    string folder;
    int    seed;
    logic [79:0] header;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    folder = {"tests/cases/", test};
    if ($value$plusargs("seed=%d", seed))
      folder = $sformatf("%s_%0d", folder, seed);
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    foreach (stimulus[index])
      stimulus[index] = '0;
    foreach (expected[index])
      expected[index] = {EXPECT_END, 36'h0};
    $readmemh({folder, "/stimulus.memh"}, stimulus);
    $readmemh({folder, "/expected.memh"}, expected);
    header = stimulus[0];
    if (header[79:76] != OP_HEADER) begin
      $display("ERROR case_data: no stimulus in %s", folder);
      $display("BENCH FAIL");
      $finish;
    end
    degree          = int'(header[7:0]);
    temp_phase_ns   = real'(header[39:16]) / 1000.0;
    watchdog_cycles = int'(header[63:40]) * 1024;
    if (test == "reset_core")
      watchdog_cycles += DIRECTED_ROOM;
    $display("run %s: period %0.3f ns, %0d watchdog cycles", folder, clk_period_ns, watchdog_cycles);

    // Power-up reset of both domains, with the first beat presented during it
    clocks_on = 1'b1;
    #2;
    rst_n = 1'b0;
    rst_temp_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk);
        checking = 1'b1;
      end
      begin
        #400;
        rst_n = 1'b1;
        rst_temp_n = 1'b1;
      end
    join_none
    @(negedge clk);
    run_items();
    drain_case();
    if (test == "reset_core") begin
      pending_set_reset();
      for (int freq = 0; freq < 2; freq++)
        for (int delay = 0; delay < 2; delay++)
          cut_grid_write(1'(freq), delay);
      scan_release();
    end
    report();
  end

  // WATCHDOG
  initial begin
    wait (clocks_on && watchdog_cycles != 0);
    repeat (watchdog_cycles) @(posedge clk);
    fail("watchdog", $sformatf("run not finished after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

endmodule

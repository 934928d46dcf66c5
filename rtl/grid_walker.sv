// Row walker of a grid decoder: held row words, the running point and the reads of one macro port.
module grid_walker #(
  parameter bit SIGNED_POINTS = 1'b0,
  parameter bit LOWER         = 1'b0    // 0: row gy on port 0, 1: row gy1 on port 1
) (
  input  logic               clk,
  input  logic               clk_depart,    // runs only when a stage-1 pixel moves on
  input  logic               rst_n,
  input  logic               test_en,

  // STAGE 1 PIXEL
  input  logic               depart,
  input  logic               s1_sof,
  input  logic               s1_freq,
  input  logic               line_start,    // first pixel of a line inside a subframe
  input  logic [10:0]        s1_x,
  input  logic [9:0]         s1_y,
  output logic signed [20:0] run_row,       // 16 P(gx) + (P(gx1) - P(gx)) fx, inside a line
  output logic signed [20:0] start_row [3], // 16 P(0) of the resident rows and the line start

  // CONFIGURATION WRITES
  input  logic [1:0]         write_hit,
  input  logic [8:0]         write_addr,
  input  logic [31:0]        write_data,

  // MACRO PORT
  output logic [1:0]         read_en,
  output logic [8:0]         read_addr,
  input  logic [1:0]         read_valid,
  input  logic [31:0]        read_data_f0,
  input  logic [31:0]        read_data_f1,

  output logic               resident_ready,
  output logic               line_ready
);

  // Bit 1 is set while the holder owns its address: a read is out or the
  // word is held.
  typedef enum logic [1:0] {
    IDLE,
    WANT,
    BUSY,
    FULL
  } hold_t;

  typedef enum logic [1:0] {
    KIND_SPARE,
    KIND_LINE,
    KIND_RES0,
    KIND_RES1
  } kind_t;

  localparam logic [8:0] RESIDENT_ADDR = LOWER ? 9'd11 : 9'd0;

  function automatic logic signed [20:0] scaled(input logic [15:0] point);
    return {SIGNED_POINTS & point[15], point, 4'd0};
  endfunction

  function automatic logic [15:0] add_delta(input logic [15:0] point, input logic [7:0] delta);
    return point + {{8{delta[7]}}, delta};
  endfunction

  // The slope from a point to the next equals the delta unless the 16-bit
  // sum wraps, and then differs by 2^16. Taking the wrap from the top bits of
  // the sum avoids a second adder after the first.
  function automatic logic signed [17:0] slope_of(input logic [15:0] point, input logic [7:0] delta);
    logic [1:0] top;      // bits 16 and 15 of the unsigned sum
    logic       wrap_up;
    logic       wrap_down;
    top = 2'(({1'b0, point} + {1'b0, {8{delta[7]}}, delta}) >> 15);
    if (SIGNED_POINTS) begin
      wrap_up   = ~point[15] & ~delta[7] & top[0];
      wrap_down = point[15] & delta[7] & ~top[0];
    end else begin
      wrap_up   = ~delta[7] & top[1];
      wrap_down = delta[7] & ~top[1];
    end
    return {{2{(delta[7] & ~wrap_down) | wrap_up}}, {8{delta[7]}}, delta};
  endfunction

  // HELD WORDS
  hold_t              resident_state [2];
  logic [1:0]         resident_forced;
  logic [31:0]        resident_word  [2];
  logic signed [17:0] resident_slope [2];

  hold_t              line_state;
  logic               line_forced;
  logic [31:0]        line_word;
  logic signed [17:0] line_slope;
  logic [8:0]         line_addr;

  hold_t              spare_state;
  logic               spare_forced;
  logic [31:0]        spare_word;
  logic [8:0]         spare_addr;
  logic [3:0]         spare_index;     // word of the row that the spare holds or waits for

  // RUNNING POINT
  logic               walk_freq;
  logic signed [20:0] run_value;
  logic [15:0]        run_next;        // P(gx1)
  logic signed [17:0] run_slope;
  logic [31:0]        run_deltas;      // next delta in bits 7:0
  logic [2:0]         run_left;
  logic               run_primed;      // run_next has moved on from P(0)

  // PIXEL DECODE
  logic               first_pixel;
  logic               step;
  logic               step_to_end;     // the step reaches gx = 40, the last point
  logic               consume;
  logic [1:0]         source;          // 0, 1: resident row of f0, f1; 2: line start
  logic [15:0]        step_next;
  logic signed [17:0] step_slope;

  assign first_pixel = s1_sof | line_start;
  assign step        = (s1_x[3:0] == 4'hf) & (s1_x[10:4] < 7'd40);
  assign step_to_end = s1_x[10:4] == 7'd39;
  assign consume     = depart & ~first_pixel & step & ~step_to_end & (run_left == 3'd1);

  assign step_next  = add_delta(run_next, run_deltas[7:0]);
  assign step_slope = slope_of(run_next, run_deltas[7:0]);

  // LINE STARTS
  // Pixel 1 of a line is prepared from every held first word before the
  // selection, so the late stage-1 fields only drive multiplexers. P(1) is
  // added at the next departure instead, on the step adder.
  logic [31:0]        start_word  [3];
  logic signed [17:0] start_slope [3];
  logic signed [20:0] start_value [3];   // 16 P(0) + slope, for x = 1

  assign start_word  = '{resident_word[0], resident_word[1], line_word};
  assign start_slope = '{resident_slope[0], resident_slope[1], line_slope};

  for (genvar h = 0; h < 3; h++) begin : g_start
    assign start_row[h]   = scaled(start_word[h][15:0]);
    assign start_value[h] = start_row[h] + 21'(start_slope[h]);
  end

  assign source  = s1_sof ? {1'b0, s1_freq} : 2'd2;
  assign run_row = run_value;

  // NEXT LINE ROW
  logic [6:0]  next_line_band;  // (y + 1) >> 4
  logic [4:0]  upper_row;
  logic [4:0]  next_row;
  logic [8:0]  next_row_addr;

  assign next_line_band = 7'(({1'b0, s1_y} + 11'd1) >> 4);
  assign upper_row      = (next_line_band > 7'd30) ? 5'd30 : next_line_band[4:0];

  if (LOWER) begin : g_lower_row
    assign next_row = (upper_row == 5'd30) ? 5'd30 : upper_row + 5'd1;
  end else begin : g_upper_row
    assign next_row = upper_row;
  end

  assign next_row_addr = {1'b0, next_row, 3'd0} + {3'd0, next_row, 1'b0} + {4'd0, next_row};

  // STEP ALONG THE LINE
  always_ff @(posedge clk_depart or negedge rst_n) begin
    if (!rst_n)
      walk_freq <= 1'b0;
    else if (s1_sof)
      walk_freq <= s1_freq;
  end

  always_ff @(posedge clk_depart) begin
    if (first_pixel) begin
      run_value  <= start_value[source];
      run_next   <= start_word[source][15:0];
      run_slope  <= start_slope[source];
      run_deltas <= {16'd0, start_word[source][31:16]};
      run_left   <= 3'd2;
      run_primed <= 1'b0;
    end else if (step) begin
      run_value <= scaled(run_next);
      if (step_to_end) begin
        run_slope <= '0;
      end else begin
        run_next  <= step_next;
        run_slope <= step_slope;
        if (run_left == 3'd1) begin
          run_deltas <= spare_word;
          run_left   <= 3'd4;
        end else begin
          run_deltas <= run_deltas >> 8;
          run_left   <= run_left - 3'd1;
        end
      end
    end else begin
      run_value <= run_value + 21'(run_slope);
      if (!run_primed) begin
        run_next   <= step_next;
        run_deltas <= run_deltas >> 8;
        run_left   <= run_left - 3'd1;
        run_primed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_depart) begin
    if (first_pixel) begin
      spare_addr  <= s1_sof ? RESIDENT_ADDR + 9'd1 : line_addr + 9'd1;
      spare_index <= 4'd1;
    end else if (consume) begin
      spare_addr  <= spare_addr + 9'd1;
      spare_index <= spare_index + 4'd1;
    end
    if (s1_sof)
      line_addr <= RESIDENT_ADDR;
    else if (line_start)
      line_addr <= next_row_addr;
  end

  // READ REQUESTS
  // One read per cycle, in priority order. Port 0 waits while its macro
  // writes. Port 1 waits only for a write to the same address in the same
  // cycle, whose read data the macro leaves undefined.
  logic       want;
  logic       blocked;
  logic       issue;
  logic       target;
  kind_t      kind;

  always_comb begin
    want      = 1'b1;
    target    = walk_freq;
    read_addr = RESIDENT_ADDR;
    kind      = KIND_SPARE;
    if (resident_state[0] == WANT) begin
      target = 1'b0;
      kind   = KIND_RES0;
    end else if (resident_state[1] == WANT) begin
      target = 1'b1;
      kind   = KIND_RES1;
    end else if (line_state == WANT) begin
      read_addr = line_addr;
      kind      = KIND_LINE;
    end else if (spare_state == WANT) begin
      read_addr = spare_addr;
    end else begin
      want = 1'b0;
    end
  end

  if (LOWER) begin : g_port1_wait
    assign blocked = write_hit[target] & (write_addr == read_addr);
  end else begin : g_port0_wait
    assign blocked = write_hit[target];
  end

  assign issue   = want & ~blocked;
  assign read_en = {issue & target, issue & ~target};

  // READS IN FLIGHT
  // The wrapper returns every read four cycles after its request. The first
  // pixel of a line drops the reads still out for the line before.
  logic [3:0] flight_valid;
  kind_t      flight_kind [4];
  logic       drop;

  assign drop = depart & first_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 4'd0;
    end else if (drop) begin
      flight_valid <= 4'd0;
    end else begin
      flight_valid <= {flight_valid[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_kind[0] <= kind;
    for (int stage = 1; stage < 4; stage++)
      flight_kind[stage] <= flight_kind[stage-1];
  end

  // RETURNS AND SNOOPING
  // A write to the address of a held word replaces it. A write to the
  // address of a read in flight replaces the word at once and marks the
  // holder forced, so the stale read data is ignored when it returns.
  logic [31:0]        return_data;
  logic signed [17:0] return_slope;
  logic signed [17:0] write_slope;
  logic [1:0]         resident_hit;
  logic [1:0]         resident_return;
  logic [1:0]         resident_load;
  logic               line_hit;
  logic               line_return;
  logic               line_copy;
  logic               line_load;
  logic               spare_hit;
  logic               spare_return;
  logic               spare_load;
  logic               returning;

  assign returning    = flight_valid[3] & |read_valid;
  assign return_data  = read_valid[1] ? read_data_f1 : read_data_f0;
  assign return_slope = slope_of(return_data[15:0], return_data[23:16]);
  assign write_slope  = slope_of(write_data[15:0], write_data[23:16]);

  for (genvar f = 0; f < 2; f++) begin : g_resident_snoop
    assign resident_hit[f]    = write_hit[f] & (write_addr == RESIDENT_ADDR) &
                                resident_state[f][1];
    assign resident_return[f] = returning & (flight_kind[3] == ((f == 1) ? KIND_RES1 : KIND_RES0)) &
                                (resident_state[f] == BUSY);
    assign resident_load[f]   = resident_hit[f] | (resident_return[f] & ~resident_forced[f]);
  end

  assign line_hit    = write_hit[walk_freq] & (write_addr == line_addr) & line_state[1];
  assign line_return = returning & (flight_kind[3] == KIND_LINE) & (line_state == BUSY);
  assign line_copy   = depart & s1_sof;
  assign line_load   = line_copy | line_hit | (line_return & ~line_forced);

  assign spare_hit    = write_hit[walk_freq] & (write_addr == spare_addr) & spare_state[1];
  assign spare_return = returning & (flight_kind[3] == KIND_SPARE) & (spare_state == BUSY);
  assign spare_load   = spare_hit | (spare_return & ~spare_forced);

  // HOLDER DATA
  logic clk_resident;
  logic clk_words;

  clock_gate u_cg_resident (
    .clk       (clk),
    .enable    (|resident_load),
    .test_en   (test_en),
    .gated_clk (clk_resident)
  );

  clock_gate u_cg_words (
    .clk       (clk),
    .enable    (line_load | spare_load),
    .test_en   (test_en),
    .gated_clk (clk_words)
  );

  always_ff @(posedge clk_resident) begin
    for (int f = 0; f < 2; f++) begin
      if (resident_load[f]) begin
        resident_word[f]  <= resident_hit[f] ? write_data : return_data;
        resident_slope[f] <= resident_hit[f] ? write_slope : return_slope;
      end
    end
  end

  // A start of subframe copies its resident row into the line-start holder,
  // because line 1 reads rows 0 and 1 again.
  always_ff @(posedge clk_words) begin
    if (line_copy) begin
      line_word  <= resident_word[s1_freq];
      line_slope <= resident_slope[s1_freq];
    end else if (line_hit) begin
      line_word  <= write_data;
      line_slope <= write_slope;
    end else if (line_load) begin
      line_word  <= return_data;
      line_slope <= return_slope;
    end
    if (spare_load)
      spare_word <= spare_hit ? write_data : return_data;
  end

  // HOLDER STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resident_state[0] <= IDLE;
      resident_state[1] <= IDLE;
      resident_forced   <= 2'b00;
    end else begin
      for (int f = 0; f < 2; f++) begin
        case (resident_state[f])
          IDLE:
            if (f == 0 || resident_state[0] == BUSY)
              resident_state[f] <= WANT;
          WANT:
            if (issue && kind == ((f == 1) ? KIND_RES1 : KIND_RES0))
              resident_state[f] <= BUSY;
          BUSY:
            if (resident_return[f]) begin
              resident_state[f]  <= FULL;
              resident_forced[f] <= 1'b0;
            end else if (resident_hit[f]) begin
              resident_forced[f] <= 1'b1;
            end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_state  <= IDLE;
      line_forced <= 1'b0;
    end else if (line_copy) begin
      line_state  <= FULL;
      line_forced <= 1'b0;
    end else if (depart & line_start) begin
      line_state  <= WANT;
      line_forced <= 1'b0;
    end else begin
      case (line_state)
        WANT:
          if (issue && kind == KIND_LINE)
            line_state <= BUSY;
        BUSY:
          if (line_return) begin
            line_state  <= FULL;
            line_forced <= 1'b0;
          end else if (line_hit) begin
            line_forced <= 1'b1;
          end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_state  <= IDLE;
      spare_forced <= 1'b0;
    end else if (drop) begin
      spare_state  <= WANT;
      spare_forced <= 1'b0;
    end else if (consume) begin
      if (spare_index == 4'd10)
        spare_state <= IDLE;
      else
        spare_state <= WANT;
    end else begin
      case (spare_state)
        WANT:
          if (issue && kind == KIND_SPARE)
            spare_state <= BUSY;
        BUSY:
          if (spare_return) begin
            spare_state  <= FULL;
            spare_forced <= 1'b0;
          end else if (spare_hit) begin
            spare_forced <= 1'b1;
          end
        default: ;
      endcase
    end
  end

  assign resident_ready = (resident_state[0] == FULL) & (resident_state[1] == FULL);
  assign line_ready     = line_state == FULL;

endmodule

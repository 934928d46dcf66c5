// Vectoring CORDIC for phase and amplitude, two iterations per stage.
module cordic_vector #(
  parameter int SIDE_W = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              advance,

  input  logic              s6_valid,
  input  logic [SIDE_W-1:0] s6_side,
  input  logic [13:0]       s6_i,
  input  logic [13:0]       s6_q,

  output logic [15:0]       s14_phase,

  output logic              s15_valid,
  output logic [SIDE_W-1:0] s15_side,
  output logic [11:0]       s15_amp,
  output logic              s15_amp_sat
);

  typedef struct packed {
    logic signed [18:0] x;
    logic signed [18:0] y;
    logic        [17:0] z;
  } vector_t;

  localparam logic [17:0] HALF_TURN = 18'd131072;

  // Angle of iteration i in 2^-18 turn
  function automatic logic [17:0] angle(input int i);
    case (i)
      0:       return 18'd32768;
      1:       return 18'd19344;
      2:       return 18'd10221;
      3:       return 18'd5188;
      4:       return 18'd2604;
      5:       return 18'd1303;
      6:       return 18'd652;
      7:       return 18'd326;
      8:       return 18'd163;
      9:       return 18'd81;
      10:      return 18'd41;
      11:      return 18'd20;
      12:      return 18'd10;
      13:      return 18'd5;
      14:      return 18'd3;
      default: return 18'd1;
    endcase
  endfunction

  function automatic vector_t rotate(input vector_t v, input int i);
    vector_t r;
    if (!v.y[18]) begin
      r.x = v.x + (v.y >>> i);
      r.y = v.y - (v.x >>> i);
      r.z = v.z + angle(i);
    end else begin
      r.x = v.x - (v.y >>> i);
      r.y = v.y + (v.x >>> i);
      r.z = v.z - angle(i);
    end
    return r;
  endfunction

  // Second iteration of a stage. Both outcomes are summed side by side and
  // the sign of Y, which arrives late, only selects one. Subtraction is
  // written as adding the complement so that synthesis keeps the two adders
  // apart instead of sharing one behind a multiplexer.
  function automatic vector_t rotate_late(input vector_t v, input int i);
    vector_t            toward;
    vector_t            away;
    logic signed [18:0] x_shift;
    logic signed [18:0] y_shift;
    x_shift  = v.x >>> i;
    y_shift  = v.y >>> i;
    toward.x = v.x + y_shift;
    toward.y = v.y + ~x_shift + 19'd1;
    toward.z = v.z + angle(i);
    away.x   = v.x + ~y_shift + 19'd1;
    away.y   = v.y + x_shift;
    away.z   = v.z - angle(i);
    return v.y[18] ? away : toward;
  endfunction

  // VALID CHAIN
  logic [15:7] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else if (advance)
      valid <= {valid[14:7], s6_valid};
  end

  assign s15_valid = valid[15];

  // CLOCK GATES, ONE PER STAGE PAIR
  logic [3:0] clk_pair;

  clock_gate u_cg_7 (
    .clk       (clk),
    .enable    (advance & (s6_valid | valid[7])),
    .test_en   (test_en),
    .gated_clk (clk_pair[0])
  );

  clock_gate u_cg_9 (
    .clk       (clk),
    .enable    (advance & (valid[8] | valid[9])),
    .test_en   (test_en),
    .gated_clk (clk_pair[1])
  );

  clock_gate u_cg_11 (
    .clk       (clk),
    .enable    (advance & (valid[10] | valid[11])),
    .test_en   (test_en),
    .gated_clk (clk_pair[2])
  );

  clock_gate u_cg_13 (
    .clk       (clk),
    .enable    (advance & (valid[12] | valid[13] | valid[14])),
    .test_en   (test_en),
    .gated_clk (clk_pair[3])
  );

  // STAGE 7, FOLD AND ITERATIONS 0 AND 1
  // The fold and iteration 0 give X1 = 4 (|I| + |Q|) and Y1 = 4 s (Q + I) or
  // 4 s (Q - I), with s the sign of I. Both forms of Y1 are summed, and the
  // direction of iteration 0, which needs a test of Q for zero, selects one.
  logic        negative_i;
  logic        negative_q;
  logic        toward;
  logic [14:0] abscissa;
  logic [15:0] ordinate_sum;
  logic [15:0] ordinate_difference;
  logic [15:0] ordinate;
  vector_t     folded;

  assign negative_i = s6_i[13];
  assign negative_q = s6_q[13];
  assign toward     = negative_i ? (negative_q | (s6_q == 14'd0)) : ~negative_q;

  assign abscissa            = 15'(s6_i ^ {14{negative_i}}) + 15'(s6_q ^ {14{negative_q}}) + 15'(negative_i) + 15'(negative_q);
  assign ordinate_sum        = ({{2{s6_q[13]}}, s6_q} ^ {16{negative_i}}) + ({{2{s6_i[13]}}, s6_i} ^ {16{negative_i}}) + 16'({negative_i, 1'b0});
  assign ordinate_difference = ({{2{s6_q[13]}}, s6_q} ^ {16{negative_i}}) + ({{2{s6_i[13]}}, s6_i} ^ {16{!negative_i}}) + 16'd1;
  assign ordinate            = toward ? ordinate_difference : ordinate_sum;

  assign folded.x = {2'b00, abscissa, 2'b00};
  assign folded.y = {ordinate[15], ordinate, 2'b00};
  assign folded.z = (negative_i ? HALF_TURN : 18'd0) + (toward ? angle(0) : -angle(0));

  // STAGES 7 TO 13
  for (genvar k = 7; k <= 13; k++) begin : g_stage
    vector_t           vector;
    logic              zero;
    logic [SIDE_W-1:0] side;

    if (k == 7) begin : g_fold
      always_ff @(posedge clk_pair[0]) begin
        vector <= rotate_late(folded, 1);
        zero   <= (s6_i == 14'd0) & (s6_q == 14'd0);
        side   <= s6_side;
      end
    end else begin : g_iterate
      always_ff @(posedge clk_pair[(k-7)/2]) begin
        vector <= rotate_late(rotate(g_stage[k-1].vector, 2 * (k - 7)), 2 * (k - 7) + 1);
        zero   <= g_stage[k-1].zero;
        side   <= g_stage[k-1].side;
      end
    end
  end

  // STAGE 14, ITERATIONS 14 AND 15 AND THE PHASE
  // Iteration 15 only moves X and Z. Its angle step (+-1) and the rounding
  // (+2) are one constant.
  vector_t            last;
  logic signed [18:0] y_shift;
  logic        [18:0] x_toward;
  logic        [18:0] x_away;
  logic        [17:0] z_toward;
  logic        [17:0] z_away;
  logic        [17:0] x_magnitude;
  logic [SIDE_W-1:0]  side_14;

  assign last     = rotate(g_stage[13].vector, 14);
  assign y_shift  = last.y >>> 15;
  assign x_toward = last.x + y_shift;
  assign x_away   = last.x + ~y_shift + 19'd1;
  assign z_toward = last.z + 18'd3;
  assign z_away   = last.z + 18'd1;

  always_ff @(posedge clk_pair[3]) begin
    x_magnitude <= 18'(last.y[18] ? x_away : x_toward);
    s14_phase   <= g_stage[13].zero ? 16'd0 : 16'((last.y[18] ? z_away : z_toward) >> 2);
    side_14     <= g_stage[13].side;
  end

  // STAGE 15, AMPLITUDE
  // 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1. X is never negative
  // after the fold, so the product is taken on its low 18 bits.
  logic [33:0] wide_x;
  logic [33:0] scaled;
  logic [15:0] level;

  assign wide_x = 34'(x_magnitude);
  assign scaled = (wide_x << 15) + (wide_x << 13) - (wide_x << 10) - (wide_x << 7) - (wide_x << 4) + (wide_x << 2) + wide_x + 34'd131072;
  assign level  = 16'(scaled >> 18);

  always_ff @(posedge clk_pair[3]) begin
    s15_amp_sat <= level[15:12] != 4'd0;
    s15_amp     <= (level[15:12] != 4'd0) ? 12'hfff : level[11:0];
    s15_side    <= side_14;
  end

endmodule

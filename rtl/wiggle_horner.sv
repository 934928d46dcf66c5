// Horner evaluation of the wiggling polynomial, one multiply-add per two stages.
module wiggle_horner #(
  parameter int POLY_DEGREE = 5,
  parameter int SIDE_W      = 18
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_en,
  input  logic                            advance,

  input  logic                            s15_valid,
  input  logic [SIDE_W-1:0]               s15_side,
  input  logic [15:0]                     s15_phase,
  input  logic [1:0]                      s15_bank,   // {freq, tag}
  input  logic                            s15_zero,
  input  logic [4*(POLY_DEGREE+1)*16-1:0] coef_banks,

  output logic                            out_valid,
  output logic [SIDE_W-1:0]               out_side,
  output logic [15:0]                     out_phase,
  output logic [18:0]                     out_acc
);

  localparam int COEFS  = POLY_DEGREE + 1;
  localparam int STAGES = 2 * POLY_DEGREE;

  // The accumulator width and the latency bound hold for degrees 3 to 6.
  if (POLY_DEGREE < 3 || POLY_DEGREE > 6) begin : g_degree_check
    $error("POLY_DEGREE must lie between 3 and 6");
  end

  // VALID CHAIN
  // valid[n] belongs to stage 15 + n.
  logic [STAGES:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else if (advance)
      valid <= {valid[STAGES-1:1], s15_valid};
  end

  // COEFFICIENT SELECT
  logic [15:0] coefficient [4][COEFS];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar k = 0; k < COEFS; k++) begin : g_coef
      assign coefficient[bank][k] = coef_banks[(bank * COEFS + k) * 16 +: 16];
    end
  end

  // HORNER STEPS
  // Step j handles coefficient k = D-1-j. Its product stage (15 + 2j + 1)
  // holds acc x u as a sum and carry pair, its add stage (15 + 2j + 2) the
  // new acc. The bank and the zero flag go no further than the last step
  // that selects a coefficient.
  for (genvar j = 0; j < POLY_DEGREE; j++) begin : g_step
    localparam int K = POLY_DEGREE - 1 - j;

    logic              in_valid;
    logic [15:0]       in_phase;
    logic [SIDE_W-1:0] in_side;
    logic [1:0]        in_bank;
    logic              in_zero;
    logic              clk_step;
    logic [34:0]       product_sum;
    logic [34:0]       product_carry;
    logic [15:0]       product_coef;
    logic [15:0]       product_phase;
    logic [SIDE_W-1:0] product_side;
    logic [34:0]       addend;
    logic [34:0]       row_sum;
    logic [33:0]       row_majority;
    logic [18:0]       acc;

    if (j == 0) begin : g_first
      logic [15:0] top_coef;

      assign in_valid = s15_valid;
      assign in_phase = s15_phase;
      assign in_side  = s15_side;
      assign in_bank  = s15_bank;
      assign in_zero  = s15_zero;
      assign top_coef = s15_zero ? 16'd0 : coefficient[s15_bank][POLY_DEGREE];

      mult_carry_save #(
        .A_W      (16),
        .B_W      (16),
        .A_SIGNED (1'b1),
        .P_W      (35)
      ) u_mult (
        .clk   (clk_step),
        .a     (top_coef),
        .b     (s15_phase),
        .sum   (product_sum),
        .carry (product_carry)
      );
    end else begin : g_next
      assign in_valid = valid[2*j];
      assign in_phase = g_step[j-1].g_carry.acc_phase;
      assign in_side  = g_step[j-1].g_carry.acc_side;
      assign in_bank  = g_step[j-1].g_carry.acc_bank;
      assign in_zero  = g_step[j-1].g_carry.acc_zero;

      mult_carry_save #(
        .A_W      (19),
        .B_W      (16),
        .A_SIGNED (1'b1),
        .P_W      (35)
      ) u_mult (
        .clk   (clk_step),
        .a     (g_step[j-1].acc),
        .b     (in_phase),
        .sum   (product_sum),
        .carry (product_carry)
      );
    end

    clock_gate u_cg_step (
      .clk       (clk),
      .enable    (advance & (in_valid | valid[2*j+1])),
      .test_en   (test_en),
      .gated_clk (clk_step)
    );

    // PRODUCT STAGE
    // c_k is taken from the pixel's bank here, beside the multiplier, and
    // travels with the product. The bank cannot change while the pixel is
    // in flight, so this is the value the add stage would read.
    always_ff @(posedge clk_step) begin
      product_coef  <= in_zero ? 16'd0 : coefficient[in_bank][K];
      product_phase <= in_phase;
      product_side  <= in_side;
    end

    // ADD STAGE
    // (c_k << 16) + 2^15 has no overlapping bits, so it enters the 3:2 row
    // as one word.
    assign addend       = {{3{product_coef[15]}}, product_coef, 16'h8000};
    assign row_sum      = product_sum ^ product_carry ^ addend;
    assign row_majority = (product_sum[33:0] & product_carry[33:0]) | (product_sum[33:0] & addend[33:0]) | (product_carry[33:0] & addend[33:0]);

    always_ff @(posedge clk_step) begin
      acc <= 19'((row_sum + {row_majority, 1'b0}) >> 16);
    end

    if (j < POLY_DEGREE - 1) begin : g_carry
      logic [1:0]        product_bank;
      logic              product_zero;
      logic [15:0]       acc_phase;
      logic [SIDE_W-1:0] acc_side;
      logic [1:0]        acc_bank;
      logic              acc_zero;

      always_ff @(posedge clk_step) begin
        product_bank <= in_bank;
        product_zero <= in_zero;
        acc_phase    <= product_phase;
        acc_side     <= product_side;
        acc_bank     <= product_bank;
        acc_zero     <= product_zero;
      end
    end else begin : g_last
      always_ff @(posedge clk_step) begin
        out_phase <= product_phase;
        out_side  <= product_side;
      end
    end
  end

  // OUTPUT
  assign out_valid = valid[STAGES];
  assign out_acc   = g_step[POLY_DEGREE-1].acc;

endmodule

// Tap-gain correction of tap B and I/Q forming.
module iq_former #(
  parameter int SIDE_W = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              advance,

  input  logic              s1_valid,
  input  logic [SIDE_W-1:0] s1_side,
  input  logic [47:0]       s1_samples,

  output logic              s3_valid,
  input  logic [15:0]       s3_gain,

  output logic              s6_valid,
  output logic [SIDE_W-1:0] s6_side,
  output logic [13:0]       s6_i,
  output logic [13:0]       s6_q
);

  localparam logic [27:0] ROUND = 28'd16384;

  // VALID CHAIN
  logic s2_valid;
  logic s4_valid;
  logic s5_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  // STAGES 2 AND 3, SAMPLE DELAY
  logic              clk_delay;
  logic [47:0]       s2_samples;
  logic [SIDE_W-1:0] s2_side;
  logic [47:0]       s3_samples;
  logic [SIDE_W-1:0] s3_side;

  clock_gate u_cg_delay (
    .clk       (clk),
    .enable    (advance & (s1_valid | s2_valid)),
    .test_en   (test_en),
    .gated_clk (clk_delay)
  );

  always_ff @(posedge clk_delay) begin
    s2_samples <= s1_samples;
    s2_side    <= s1_side;
    s3_samples <= s2_samples;
    s3_side    <= s2_side;
  end

  // STAGE 4, GAIN PRODUCTS IN CARRY-SAVE FORM
  logic              clk_product;
  logic [27:0]       s4_sum1;
  logic [27:0]       s4_carry1;
  logic [27:0]       s4_sum3;
  logic [27:0]       s4_carry3;
  logic [11:0]       s4_s0;
  logic [11:0]       s4_s2;
  logic [SIDE_W-1:0] s4_side;

  clock_gate u_cg_product (
    .clk       (clk),
    .enable    (advance & s3_valid),
    .test_en   (test_en),
    .gated_clk (clk_product)
  );

  mult_carry_save #(
    .A_W (16),
    .B_W (12)
  ) u_mult1 (
    .clk   (clk_product),
    .a     (s3_gain),
    .b     (s3_samples[23:12]),
    .sum   (s4_sum1),
    .carry (s4_carry1)
  );

  mult_carry_save #(
    .A_W (16),
    .B_W (12)
  ) u_mult3 (
    .clk   (clk_product),
    .a     (s3_gain),
    .b     (s3_samples[47:36]),
    .sum   (s4_sum3),
    .carry (s4_carry3)
  );

  always_ff @(posedge clk_product) begin
    s4_s0   <= s3_samples[11:0];
    s4_s2   <= s3_samples[35:24];
    s4_side <= s3_side;
  end

  // STAGE 5, ROUNDED GAIN PRODUCTS
  logic              clk_form;
  logic [12:0]       gs1;
  logic [12:0]       gs3;
  logic [12:0]       s5_gs1;
  logic [12:0]       s5_gs3;
  logic [11:0]       s5_s0;
  logic [11:0]       s5_s2;
  logic [SIDE_W-1:0] s5_side;

  assign gs1 = 13'((s4_sum1 + s4_carry1 + ROUND) >> 15);
  assign gs3 = 13'((s4_sum3 + s4_carry3 + ROUND) >> 15);

  // one gate for stages 5 and 6
  clock_gate u_cg_form (
    .clk       (clk),
    .enable    (advance & (s4_valid | s5_valid)),
    .test_en   (test_en),
    .gated_clk (clk_form)
  );

  always_ff @(posedge clk_form) begin
    s5_gs1  <= gs1;
    s5_gs3  <= gs3;
    s5_s0   <= s4_s0;
    s5_s2   <= s4_s2;
    s5_side <= s4_side;
  end

  // STAGE 6, I AND Q
  always_ff @(posedge clk_form) begin
    s6_i    <= {2'b00, s5_s0} - {1'b0, s5_gs1};
    s6_q    <= {2'b00, s5_s2} - {1'b0, s5_gs3};
    s6_side <= s5_side;
  end

endmodule

// Array multiplier whose compressed product is registered as a sum and carry pair.
module mult_carry_save #(
  parameter int A_W      = 16,
  parameter int B_W      = 16,
  parameter bit A_SIGNED = 1'b0,
  parameter int P_W      = A_W + B_W
) (
  input  logic           clk,
  input  logic [A_W-1:0] a,      // multiplicand, signed when A_SIGNED
  input  logic [B_W-1:0] b,      // multiplier, unsigned
  output logic [P_W-1:0] sum,
  output logic [P_W-1:0] carry
);

  // The correction row turns the inverted sign bits of the signed rows back
  // into two's complement, modulo 2^P_W.
  localparam int ROWS = A_SIGNED ? B_W + 1 : B_W;
  localparam int WIDE = A_W + B_W + P_W;
  localparam logic [WIDE-1:0] SIGN_TERMS = (WIDE'(1) << (A_W - 1 + B_W)) - (WIDE'(1) << (A_W - 1));
  localparam logic [P_W-1:0] CORRECTION = P_W'(-SIGN_TERMS);

  function automatic int rows_after(input int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++)
      rows = rows - rows / 3;
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // PARTIAL PRODUCTS AND COMPRESSION TREE
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);

    logic [P_W-1:0] rows [COUNT];

    // one row per multiplier bit
    if (l == 0) begin : g_products
      for (genvar j = 0; j < B_W; j++) begin : g_row
        logic [A_W-1:0] bits;

        if (A_SIGNED) begin : g_signed
          assign bits = {~(a[A_W-1] & b[j]), a[A_W-2:0] & {(A_W-1){b[j]}}};
        end else begin : g_unsigned
          assign bits = a & {A_W{b[j]}};
        end

        assign rows[j] = P_W'(bits) << j;
      end

      if (A_SIGNED) begin : g_correction
        assign rows[B_W] = CORRECTION;
      end

    // 3:2 counters on each group of three rows
    end else begin : g_compress
      localparam int IN_ROWS = rows_after(l - 1);
      localparam int GROUPS  = IN_ROWS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_csa
        logic [P_W-1:0] x;
        logic [P_W-1:0] y;
        logic [P_W-1:0] z;
        logic [P_W-2:0] majority;

        assign x        = g_level[l-1].rows[3*g];
        assign y        = g_level[l-1].rows[3*g+1];
        assign z        = g_level[l-1].rows[3*g+2];
        assign majority = (x[P_W-2:0] & y[P_W-2:0]) | (x[P_W-2:0] & z[P_W-2:0]) | (y[P_W-2:0] & z[P_W-2:0]);

        assign rows[2*g]   = x ^ y ^ z;
        assign rows[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
        assign rows[r-GROUPS] = g_level[l-1].rows[r];
      end
    end
  end

  // SUM AND CARRY REGISTER
  always_ff @(posedge clk) begin
    sum   <= g_level[LEVELS].rows[0];
    carry <= g_level[LEVELS].rows[1];
  end

endmodule

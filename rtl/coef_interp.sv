// Wiggling coefficient interpolation between temperature bins into two register banks per frequency.
module coef_interp #(
  parameter int POLY_DEGREE = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_mem_n,
  input  logic        test_en,

  input  logic        advance,
  input  logic        s1_valid,
  input  logic        s1_sof,
  input  logic        s1_freq,
  output logic        s1_tag,
  output logic        s1_loaded,

  input  logic        cfg_we,
  input  logic [3:0]  cfg_target,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  cfg_addr,      // bit 8 is outside the coefficient memory
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_data,
  input  logic        cfg_end,

  input  logic        reading_valid,
  input  logic [11:0] reading,

  output logic [4*(POLY_DEGREE+1)*16-1:0] coef_banks
);

  localparam int COEFS   = POLY_DEGREE + 1;
  localparam int WORDS   = (POLY_DEGREE >> 1) + 1;
  localparam int DRAIN   = 2 * POLY_DEGREE + 14;
  localparam int DRAIN_W = $clog2(DRAIN + 1);

  localparam logic [3:0]         COEF_TARGET = 4'd7;
  localparam logic [1:0]         LAST_WORD   = 2'(WORDS - 1);
  localparam logic [DRAIN_W-1:0] DRAIN_DONE  = DRAIN_W'(DRAIN);

  // 3:2 compressor on 23-bit rows, returning {sum, carry}
  function automatic logic [45:0] compress(logic [22:0] a, logic [22:0] b, logic [22:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // STARTS AND CANCELS
  logic       coef_write;
  logic       coef_written;      // the open packet has written the coefficient memory
  logic       have_reading;
  logic       packet_start;
  logic       start;
  logic       cancel;
  logic [4:0] bin;
  logic       last_bin;
  logic [6:0] fraction;

  assign coef_write   = cfg_we & (cfg_target == COEF_TARGET);
  assign packet_start = cfg_end & (coef_written | coef_write) & have_reading;
  assign start        = reading_valid | packet_start;
  assign cancel       = start | coef_write;

  assign bin      = reading[11:7];
  assign last_bin = &bin;
  assign fraction = last_bin ? 7'd0 : reading[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_written <= 1'b0;
      have_reading <= 1'b0;
    end else begin
      if (cfg_end)
        coef_written <= 1'b0;
      else if (coef_write)
        coef_written <= 1'b1;

      if (reading_valid)
        have_reading <= 1'b1;
    end
  end

  // READ ISSUE
  // Bin b is read on port 0 and bin b+1 on port 1, word by word, frequency 0
  // first. A frequency's reads wait for its drain, and for a swap that stage 1
  // holds decided, since the idle bank then carries the set about to be used.
  // Results are written as they return.
  logic       running;
  logic       issue_freq;
  logic [1:0] issue_word;
  logic       issue;
  logic [1:0] drained;
  logic       s1_swap;
  logic       swap_waiting;

  assign swap_waiting = s1_swap & (s1_freq == issue_freq);
  assign issue        = running & ~cancel & drained[issue_freq] & ~swap_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      issue_freq <= 1'b0;
      issue_word <= 2'd0;
    end else if (start) begin
      running    <= 1'b1;
      issue_freq <= 1'b0;
      issue_word <= 2'd0;
    end else if (coef_write) begin
      running    <= 1'b0;
    end else if (issue) begin
      if (issue_word == LAST_WORD) begin
        running    <= ~issue_freq;
        issue_freq <= 1'b1;
        issue_word <= 2'd0;
      end else begin
        issue_word <= issue_word + 2'd1;
      end
    end
  end

  // MEMORY
  // A write request is built from the parser's flops alone. They have no
  // asynchronous reset, and an assertion of rst_n therefore cannot change a
  // write that the pin flops are about to sample.
  logic        p0_en;
  logic [7:0]  p0_addr;
  logic        p1_en;
  logic [7:0]  p1_addr;
  logic [31:0] p0_rdata;
  logic [31:0] p1_rdata;

  assign p0_en   = coef_write | issue;
  assign p0_addr = coef_write ? cfg_addr[7:0] : {issue_freq, bin, issue_word};
  assign p1_en   = issue & ~last_bin;
  assign p1_addr = {issue_freq, bin + 5'd1, issue_word};

  /* verilator lint_off PINCONNECTEMPTY */
  sram_256x32 u_ram (
    .clk       (clk),
    .rst_mem_n (rst_mem_n),
    .test_en   (test_en),
    .p0_en     (p0_en),
    .p0_we     (coef_write),
    .p0_addr   (p0_addr),
    .p0_wdata  (cfg_data),
    .p1_en     (p1_en),
    .p1_addr   (p1_addr),
    .p0_rvalid (),
    .p0_rdata  (p0_rdata),
    .p1_rvalid (),
    .p1_rdata  (p1_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // READS IN FLIGHT
  // Returns are tracked here rather than by the wrapper's read-valid flags,
  // because a cancel must drop the reads already issued.
  logic [3:0] in_flight;
  logic       returning;
  logic       return_freq;
  logic [1:0] return_word;

  assign returning = in_flight[3] & ~cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight   <= 4'b0000;
      return_freq <= 1'b0;
      return_word <= 2'd0;
    end else if (start) begin
      in_flight   <= 4'b0000;
      return_freq <= 1'b0;
      return_word <= 2'd0;
    end else if (coef_write) begin
      in_flight   <= 4'b0000;
    end else begin
      in_flight   <= {in_flight[2:0], issue};
      if (returning) begin
        if (return_word == LAST_WORD) begin
          return_freq <= 1'b1;
          return_word <= 2'd0;
        end else begin
          return_word <= return_word + 2'd1;
        end
      end
    end
  end

  // INTERPOLATION PIPELINE
  // c = (c[b] * 128 + 64 + (c[b+1] - c[b]) * t) >>> 7 in three stages: the
  // bin difference, a carry-save sum of the fraction rows, the final add.
  // One product with its carry-propagate add does not fit a cycle at ss.
  logic        clk_difference;
  logic        clk_rows;
  logic        difference_valid;
  logic        rows_valid;
  logic        difference_freq;
  logic [1:0]  difference_word;
  logic        write_freq;
  logic [1:0]  write_word;
  logic [15:0] result [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      rows_valid       <= 1'b0;
    end else begin
      difference_valid <= returning;
      rows_valid       <= difference_valid & ~cancel;
    end
  end

  clock_gate u_cg_difference (
    .clk       (clk),
    .enable    (returning),
    .test_en   (test_en),
    .gated_clk (clk_difference)
  );

  clock_gate u_cg_rows (
    .clk       (clk),
    .enable    (difference_valid),
    .test_en   (test_en),
    .gated_clk (clk_rows)
  );

  always_ff @(posedge clk_difference) begin
    difference_freq <= return_freq;
    difference_word <= return_word;
  end

  always_ff @(posedge clk_rows) begin
    write_freq <= difference_freq;
    write_word <= difference_word;
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic signed [16:0] difference;
    logic        [15:0] lower;
    logic        [22:0] row [8];
    logic        [22:0] sum0, sum1, sum2, sum3, sum4, sum5;
    logic        [22:0] carry0, carry1, carry2, carry3, carry4, carry5;
    logic               low_carry;
    logic        [15:0] rows_sum;
    logic        [15:0] rows_carry;
    logic               rows_low_carry;

    // BIN DIFFERENCE
    always_ff @(posedge clk_difference) begin
      difference <= 17'(signed'(p1_rdata[16*h +: 16])) - 17'(signed'(p0_rdata[16*h +: 16]));
      lower      <= p0_rdata[16*h +: 16];
    end

    // FRACTION ROWS
    // Rows are masked by the fraction bits, which are zero at bin 31. Port 1
    // is not read there and its stale word must not reach the sum.
    always_comb begin
      for (int i = 0; i < 7; i++) begin
        row[i] = (23'(difference) << i) & {23{fraction[i]}};
      end
      row[7] = {lower, 7'd64};
    end

    // CARRY-SAVE TREE, 8 ROWS TO 2
    assign {sum0, carry0} = compress(row[0], row[1], row[2]);
    assign {sum1, carry1} = compress(row[3], row[4], row[5]);
    assign {sum2, carry2} = compress(sum0, carry0, sum1);
    assign {sum3, carry3} = compress(carry1, row[6], row[7]);
    assign {sum4, carry4} = compress(sum2, carry2, sum3);
    assign {sum5, carry5} = compress(sum4, carry4, carry3);

    // carry out of bits 6:0, which the result drops
    assign low_carry = ({1'b0, sum5[6:0]} + {1'b0, carry5[6:0]}) >= 8'd128;

    always_ff @(posedge clk_rows) begin
      rows_sum       <= sum5[22:7];
      rows_carry     <= carry5[22:7];
      rows_low_carry <= low_carry;
    end

    // FINAL ADD
    assign result[h] = rows_sum + rows_carry + 16'(rows_low_carry);
  end

  // WRITE BACK
  // A write in the cycle of a cancel still lands. It can only reach the idle
  // bank, and that bank is rewritten whole before it is marked ready.
  logic write_last;

  assign write_last = rows_valid & (write_word == LAST_WORD);

  // BANK CONTROL
  // A start of subframe decides its swap in its first cycle in stage 1, from
  // the state left by the edge that accepted it, and keeps that decision while
  // the output stalls. A set that completes or is cancelled during the stall
  // therefore never changes the bank that the pixel was tagged with.
  logic [1:0]         sel;           // bank in use, per frequency
  logic [1:0]         ready;         // the other bank holds a complete new set
  logic [3:0]         loaded;        // per {frequency, bank}
  logic [1:0]         swap;
  logic               s1_held;       // stage 1 has stalled since its pixel arrived
  logic               s1_swap_held;

  assign s1_swap   = s1_held ? s1_swap_held : s1_valid & s1_sof & ready[s1_freq];
  assign s1_tag    = sel[s1_freq] ^ s1_swap;
  assign s1_loaded = loaded[{s1_freq, s1_tag}];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_held      <= 1'b0;
      s1_swap_held <= 1'b0;
    end else begin
      s1_held      <= s1_valid & ~advance;
      s1_swap_held <= s1_swap;
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_freq_control
    logic               selected;
    logic               complete;
    logic [1:0]         bank_loaded;
    logic [DRAIN_W-1:0] count;
    logic               done;

    assign swap[f]    = advance & s1_swap & (s1_freq == 1'(f));
    assign done       = write_last & (write_freq == 1'(f));
    assign drained[f] = count == DRAIN_DONE;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        selected    <= 1'b0;
        complete    <= 1'b0;
        bank_loaded <= 2'b00;
        count       <= DRAIN_DONE;
      end else begin
        if (swap[f])
          selected <= ~selected;

        if (cancel | swap[f])
          complete <= 1'b0;
        else if (done)
          complete <= 1'b1;

        if (done)
          bank_loaded[~selected] <= 1'b1;

        // Pixels tagged with the old bank can still be in stages 2 to 15+2D.
        // The idle bank is written only after 2D+14 advances since the swap.
        if (swap[f])
          count <= '0;
        else if (advance & ~drained[f])
          count <= count + 1'b1;
      end
    end

    assign sel[f]           = selected;
    assign ready[f]         = complete;
    assign loaded[2*f +: 2] = bank_loaded;
  end

  // COEFFICIENT BANKS
  for (genvar f = 0; f < 2; f++) begin : g_freq
    for (genvar b = 0; b < 2; b++) begin : g_bank
      for (genvar w = 0; w < WORDS; w++) begin : g_word
        localparam int BASE = ((2 * f + b) * COEFS + 2 * w) * 16;

        logic        strobe;
        logic        clk_word;
        logic [15:0] even;

        assign strobe = rows_valid & (write_freq == 1'(f)) & (write_word == 2'(w)) & (sel[f] != 1'(b));

        clock_gate u_cg_word (
          .clk       (clk),
          .enable    (strobe),
          .test_en   (test_en),
          .gated_clk (clk_word)
        );

        always_ff @(posedge clk_word or negedge rst_n) begin
          if (!rst_n)
            even <= 16'd0;
          else
            even <= result[0];
        end

        assign coef_banks[BASE +: 16] = even;

        // An even degree leaves the top half of the last word unused.
        if (2 * w + 1 < COEFS) begin : g_odd
          logic [15:0] odd;

          always_ff @(posedge clk_word or negedge rst_n) begin
            if (!rst_n)
              odd <= 16'd0;
            else
              odd <= result[1];
          end

          assign coef_banks[BASE + 16 +: 16] = odd;
        end
      end
    end
  end

endmodule

// Grid decoder: the two grid memories of one map, their row walkers and the bilinear interpolation.
module grid_decoder #(
  parameter bit          SIGNED_POINTS = 1'b0,
  parameter logic [15:0] OFF_VALUE     = 16'h8000,
  parameter logic [3:0]  TARGET_F0     = 4'd1,
  parameter logic [3:0]  TARGET_F1     = 4'd2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_mem_n,
  input  logic        test_en,
  input  logic        advance,

  input  logic        s1_valid,
  input  logic        s1_sof,
  input  logic        s1_last,
  input  logic        s1_freq,
  input  logic [10:0] s1_x,
  input  logic [9:0]  s1_y,
  input  logic        s1_on,

  input  logic        cfg_we,
  input  logic [3:0]  cfg_target,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  output logic        ready,
  output logic        line_held,
  output logic [15:0] s3_value
);

  // WRITE DECODE
  logic [1:0] write_hit;

  assign write_hit = {cfg_we & (cfg_target == TARGET_F1), cfg_we & (cfg_target == TARGET_F0)};

  // STAGE 1 PIXEL
  logic depart;
  logic clk_stage2;
  logic prev_last;       // TLAST of the pixel that left stage 1 last
  logic line_start;

  assign depart     = advance & s1_valid;
  assign line_start = ~s1_sof & prev_last;

  clock_gate u_cg_stage2 (
    .clk       (clk),
    .enable    (depart),
    .test_en   (test_en),
    .gated_clk (clk_stage2)
  );

  always_ff @(posedge clk_stage2 or negedge rst_n) begin
    if (!rst_n)
      prev_last <= 1'b0;
    else
      prev_last <= s1_last;
  end

  // ROW WALKERS
  logic signed [20:0] upper_run;
  logic signed [20:0] lower_run;
  logic signed [20:0] upper_start [3];
  logic signed [20:0] lower_start [3];
  logic [1:0]         upper_read_en;
  logic [1:0]         lower_read_en;
  logic [8:0]         upper_read_addr;
  logic [8:0]         lower_read_addr;
  logic [1:0]         upper_read_valid;
  logic [1:0]         lower_read_valid;
  logic [31:0]        upper_read_data [2];
  logic [31:0]        lower_read_data [2];
  logic               upper_resident;
  logic               lower_resident;
  logic               upper_line;
  logic               lower_line;

  grid_walker #(
    .SIGNED_POINTS (SIGNED_POINTS),
    .LOWER         (1'b0)
  ) u_upper_walker (
    .clk            (clk),
    .clk_depart     (clk_stage2),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .depart         (depart),
    .s1_sof         (s1_sof),
    .s1_freq        (s1_freq),
    .line_start     (line_start),
    .s1_x           (s1_x),
    .s1_y           (s1_y),
    .run_row        (upper_run),
    .start_row      (upper_start),
    .write_hit      (write_hit),
    .write_addr     (cfg_addr),
    .write_data     (cfg_data),
    .read_en        (upper_read_en),
    .read_addr      (upper_read_addr),
    .read_valid     (upper_read_valid),
    .read_data_f0   (upper_read_data[0]),
    .read_data_f1   (upper_read_data[1]),
    .resident_ready (upper_resident),
    .line_ready     (upper_line)
  );

  grid_walker #(
    .SIGNED_POINTS (SIGNED_POINTS),
    .LOWER         (1'b1)
  ) u_lower_walker (
    .clk            (clk),
    .clk_depart     (clk_stage2),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .depart         (depart),
    .s1_sof         (s1_sof),
    .s1_freq        (s1_freq),
    .line_start     (line_start),
    .s1_x           (s1_x),
    .s1_y           (s1_y),
    .run_row        (lower_run),
    .start_row      (lower_start),
    .write_hit      (write_hit),
    .write_addr     (cfg_addr),
    .write_data     (cfg_data),
    .read_en        (lower_read_en),
    .read_addr      (lower_read_addr),
    .read_valid     (lower_read_valid),
    .read_data_f0   (lower_read_data[0]),
    .read_data_f1   (lower_read_data[1]),
    .resident_ready (lower_resident),
    .line_ready     (lower_line)
  );

  // MEMORIES
  // Port 0 carries the configuration write straight from the parser's
  // flops. The upper walker never reads a macro in a cycle that writes it.
  sram_512x32 u_ram_f0 (
    .clk       (clk),
    .rst_mem_n (rst_mem_n),
    .test_en   (test_en),
    .p0_en     (write_hit[0] | upper_read_en[0]),
    .p0_we     (write_hit[0]),
    .p0_addr   (write_hit[0] ? cfg_addr : upper_read_addr),
    .p0_wdata  (cfg_data),
    .p1_en     (lower_read_en[0]),
    .p1_addr   (lower_read_addr),
    .p0_rvalid (upper_read_valid[0]),
    .p0_rdata  (upper_read_data[0]),
    .p1_rvalid (lower_read_valid[0]),
    .p1_rdata  (lower_read_data[0])
  );

  sram_512x32 u_ram_f1 (
    .clk       (clk),
    .rst_mem_n (rst_mem_n),
    .test_en   (test_en),
    .p0_en     (write_hit[1] | upper_read_en[1]),
    .p0_we     (write_hit[1]),
    .p0_addr   (write_hit[1] ? cfg_addr : upper_read_addr),
    .p0_wdata  (cfg_data),
    .p1_en     (lower_read_en[1]),
    .p1_addr   (lower_read_addr),
    .p0_rvalid (upper_read_valid[1]),
    .p0_rdata  (upper_read_data[1]),
    .p1_rvalid (lower_read_valid[1]),
    .p1_rdata  (lower_read_data[1])
  );

  // STAGE 2
  // B - A is formed for every source ahead of the selection, so the late
  // stage-1 fields only drive multiplexers. fy needs no clamp: from line 480
  // on both walkers hold row 30, so B equals A.
  logic               first_pixel;
  logic [1:0]         source;       // 0, 1: resident rows of f0, f1; 2: line start
  logic signed [21:0] start_gap [3];
  logic signed [21:0] run_gap;
  logic               s2_valid;
  logic signed [20:0] s2_upper;     // A
  logic signed [21:0] s2_gap;       // B - A
  logic [3:0]         s2_fy;
  logic               s2_on;

  assign first_pixel = s1_sof | line_start;
  assign source      = s1_sof ? {1'b0, s1_freq} : 2'd2;

  for (genvar h = 0; h < 3; h++) begin : g_start_gap
    assign start_gap[h] = 22'(lower_start[h]) - 22'(upper_start[h]);
  end

  assign run_gap = 22'(lower_run) - 22'(upper_run);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else if (advance)
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk_stage2) begin
    s2_upper <= first_pixel ? upper_start[source] : upper_run;
    s2_gap   <= first_pixel ? start_gap[source] : run_gap;
    s2_fy    <= s1_y[3:0];
    s2_on    <= s1_on;
  end

  // STAGE 3
  logic               clk_stage3;
  logic signed [24:0] gap_term;     // (B - A) fy
  logic [15:0]        value;

  clock_gate u_cg_stage3 (
    .clk       (clk),
    .enable    (advance & s2_valid),
    .test_en   (test_en),
    .gated_clk (clk_stage3)
  );

  assign gap_term = 25'(s2_gap * $signed({1'b0, s2_fy}));
  assign value    = 16'(({s2_upper, 4'd0} + gap_term + 25'sd128) >>> 8);

  always_ff @(posedge clk_stage3) begin
    s3_value <= s2_on ? value : OFF_VALUE;
  end

  // READINESS
  // line_held covers the line after that of the newest stage-1 pixel. A line
  // start still in stage 1 has not asked for its successor yet, and a start
  // of subframe counts as held because line 1 uses the resident rows.
  logic line_ok;

  assign ready     = upper_resident & lower_resident;
  assign line_ok   = upper_line & lower_line;
  assign line_held = s1_valid ? (s1_sof | (~prev_last & line_ok)) : line_ok;

endmodule

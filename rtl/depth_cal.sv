// Per-pixel depth calibration pipeline of the iToF depth SoC.
module depth_cal #(
  parameter int POLY_DEGREE = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_temp,
  input  logic        rst_temp_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        temp_req,
  input  logic [11:0] temp_data,
  output logic        temp_ack,

  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        scan_mode
);

  localparam int COEFS   = POLY_DEGREE + 1;
  localparam int SIDE_W  = 6;   // {zero, tag, sat, freq, last, sof}
  localparam int TAIL_W  = SIDE_W + 11;   // {amp, zero, sat, freq, last, sof}

  // RESETS AND TEST
  logic rst_core_n;
  logic rst_mem_n;
  logic rst_temp_side_n;
  logic rst_temp_any_n;
  logic test_en;

  assign test_en        = scan_en | scan_mode;
  assign rst_temp_any_n = rst_n & rst_temp_n;

  reset_sync #(.ASYNC_ASSERT(1'b1)) u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync #(.ASYNC_ASSERT(1'b0)) u_rst_mem (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_mem_n)
  );

  reset_sync #(.ASYNC_ASSERT(1'b1)) u_rst_temp (
    .clk       (clk_temp),
    .rst_in_n  (rst_temp_any_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_temp_side_n)
  );

  assign scan_out = 8'h00;

  // PIPELINE CONTROL
  logic        advance;
  logic        advance_next;

  // STAGE 1
  logic        s1_valid;
  logic        s1_sof;
  logic        s1_last;
  logic        s1_freq;
  logic        s1_sat;
  logic [10:0] s1_x;
  logic [9:0]  s1_y;
  logic [47:0] s1_samples;
  logic [3:0]  s1_ctrl;
  logic        s1_tag;
  logic        s1_loaded;
  logic [SIDE_W-1:0] s1_side;

  // CONFIGURATION WRITES
  logic        cfg_we;
  logic [3:0]  cfg_target;
  logic [8:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        cfg_end;

  // GRID DECODERS
  logic [2:0]  grid_ready;
  logic [2:0]  grid_line_held;
  logic [15:0] s3_gain;
  logic [15:0] s3_offset;
  logic [15:0] s3_delay;
  logic        s3_valid;

  stream_parser u_stream_parser (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .rst_mem_n      (rst_mem_n),
    .test_en        (test_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .advance        (advance),
    .advance_next   (advance_next),
    .grid_ready     (&grid_ready),
    .grid_line_held (&grid_line_held),
    .s1_valid       (s1_valid),
    .s1_sof         (s1_sof),
    .s1_last        (s1_last),
    .s1_freq        (s1_freq),
    .s1_sat         (s1_sat),
    .s1_x           (s1_x),
    .s1_y           (s1_y),
    .s1_samples     (s1_samples),
    .s1_ctrl        (s1_ctrl),
    .cfg_we         (cfg_we),
    .cfg_target     (cfg_target),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_end        (cfg_end)
  );

  grid_decoder #(
    .SIGNED_POINTS (1'b0),
    .OFF_VALUE     (16'h8000),
    .TARGET_F0     (4'd1),
    .TARGET_F1     (4'd2)
  ) u_gain_grid (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .rst_mem_n  (rst_mem_n),
    .test_en    (test_en),
    .advance    (advance),
    .s1_valid   (s1_valid),
    .s1_sof     (s1_sof),
    .s1_last    (s1_last),
    .s1_freq    (s1_freq),
    .s1_x       (s1_x),
    .s1_y       (s1_y),
    .s1_on      (s1_ctrl[0]),
    .cfg_we     (cfg_we),
    .cfg_target (cfg_target),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .ready      (grid_ready[0]),
    .line_held  (grid_line_held[0]),
    .s3_value   (s3_gain)
  );

  grid_decoder #(
    .SIGNED_POINTS (1'b1),
    .OFF_VALUE     (16'h0000),
    .TARGET_F0     (4'd3),
    .TARGET_F1     (4'd4)
  ) u_phase_grid (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .rst_mem_n  (rst_mem_n),
    .test_en    (test_en),
    .advance    (advance),
    .s1_valid   (s1_valid),
    .s1_sof     (s1_sof),
    .s1_last    (s1_last),
    .s1_freq    (s1_freq),
    .s1_x       (s1_x),
    .s1_y       (s1_y),
    .s1_on      (s1_ctrl[1]),
    .cfg_we     (cfg_we),
    .cfg_target (cfg_target),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .ready      (grid_ready[1]),
    .line_held  (grid_line_held[1]),
    .s3_value   (s3_offset)
  );

  grid_decoder #(
    .SIGNED_POINTS (1'b1),
    .OFF_VALUE     (16'h0000),
    .TARGET_F0     (4'd5),
    .TARGET_F1     (4'd6)
  ) u_delay_grid (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .rst_mem_n  (rst_mem_n),
    .test_en    (test_en),
    .advance    (advance),
    .s1_valid   (s1_valid),
    .s1_sof     (s1_sof),
    .s1_last    (s1_last),
    .s1_freq    (s1_freq),
    .s1_x       (s1_x),
    .s1_y       (s1_y),
    .s1_on      (s1_ctrl[2]),
    .cfg_we     (cfg_we),
    .cfg_target (cfg_target),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .ready      (grid_ready[2]),
    .line_held  (grid_line_held[2]),
    .s3_value   (s3_delay)
  );

  // COEFFICIENTS AND TEMPERATURE
  logic        reading_valid;
  logic [11:0] reading;
  logic [4*COEFS*16-1:0] coef_banks;

  temp_if u_temp_if (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .clk_temp        (clk_temp),
    .rst_temp_side_n (rst_temp_side_n),
    .test_en         (test_en),
    .temp_req        (temp_req),
    .temp_data       (temp_data),
    .temp_ack        (temp_ack),
    .reading_valid   (reading_valid),
    .reading         (reading)
  );

  coef_interp #(.POLY_DEGREE(POLY_DEGREE)) u_coef_interp (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .rst_mem_n     (rst_mem_n),
    .test_en       (test_en),
    .advance       (advance),
    .s1_valid      (s1_valid),
    .s1_sof        (s1_sof),
    .s1_freq       (s1_freq),
    .s1_tag        (s1_tag),
    .s1_loaded     (s1_loaded),
    .cfg_we        (cfg_we),
    .cfg_target    (cfg_target),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_end       (cfg_end),
    .reading_valid (reading_valid),
    .reading       (reading),
    .coef_banks    (coef_banks)
  );

  // SIDEBAND CARRIED WITH EACH PIXEL
  // zero: the pixel uses zero coefficients and is flagged uncorrected
  assign s1_side = {~(s1_ctrl[3] & s1_loaded), s1_tag, s1_sat, s1_freq, s1_last, s1_sof};

  // TAP GAIN, I AND Q
  logic              s6_valid;
  logic [SIDE_W-1:0] s6_side;
  logic [13:0]       s6_i;
  logic [13:0]       s6_q;

  iq_former #(.SIDE_W(SIDE_W)) u_iq_former (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .test_en    (test_en),
    .advance    (advance),
    .s1_valid   (s1_valid),
    .s1_side    (s1_side),
    .s1_samples (s1_samples),
    .s3_valid   (s3_valid),
    .s3_gain    (s3_gain),
    .s6_valid   (s6_valid),
    .s6_side    (s6_side),
    .s6_i       (s6_i),
    .s6_q       (s6_q)
  );

  // PHASE AND AMPLITUDE
  logic              s15_valid;
  logic [SIDE_W-1:0] s15_side;
  logic [15:0]       s14_phase;
  logic [15:0]       s15_phase;
  logic [11:0]       s15_amp;
  logic              s15_amp_sat;

  cordic_vector #(.SIDE_W(SIDE_W)) u_cordic_vector (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .test_en     (test_en),
    .advance     (advance),
    .s6_valid    (s6_valid),
    .s6_side     (s6_side),
    .s6_i        (s6_i),
    .s6_q        (s6_q),
    .s14_phase   (s14_phase),
    .s15_valid   (s15_valid),
    .s15_side    (s15_side),
    .s15_amp     (s15_amp),
    .s15_amp_sat (s15_amp_sat)
  );

  phase_offset u_phase_offset (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .test_en   (test_en),
    .advance   (advance),
    .s3_valid  (s3_valid),
    .s3_offset (s3_offset),
    .s3_delay  (s3_delay),
    .s14_phase (s14_phase),
    .s15_phase (s15_phase)
  );

  // WIGGLING CORRECTION
  logic [TAIL_W-1:0] s15_tail;
  logic              sh_valid;
  logic [TAIL_W-1:0] sh_tail;
  logic [15:0]       sh_phase;
  logic [18:0]       sh_acc;

  assign s15_tail = {s15_amp, s15_side[5], s15_side[3] | s15_amp_sat, s15_side[2:0]};

  wiggle_horner #(
    .POLY_DEGREE (POLY_DEGREE),
    .SIDE_W      (TAIL_W)
  ) u_wiggle_horner (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .test_en    (test_en),
    .advance    (advance),
    .s15_valid  (s15_valid),
    .s15_side   (s15_tail),
    .s15_phase  (s15_phase),
    .s15_bank   ({s15_side[2], s15_side[4]}),
    .s15_zero   (s15_side[5]),
    .coef_banks (coef_banks),
    .out_valid  (sh_valid),
    .out_side   (sh_tail),
    .out_phase  (sh_phase),
    .out_acc    (sh_acc)
  );

  // OUTPUT
  out_format u_out_format (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .test_en       (test_en),
    .in_valid      (sh_valid),
    .in_phase      (sh_phase),
    .in_acc        (sh_acc),
    .in_amp        (sh_tail[TAIL_W-1:TAIL_W-12]),
    .in_sat        (sh_tail[3]),
    .in_zero       (sh_tail[4]),
    .in_freq       (sh_tail[2]),
    .in_last       (sh_tail[1]),
    .in_sof        (sh_tail[0]),
    .advance       (advance),
    .advance_next  (advance_next),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule

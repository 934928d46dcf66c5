// Temperature reading capture on clk_temp and its four-phase handshake into clk.
module temp_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_temp,
  input  logic        rst_temp_side_n,
  input  logic        test_en,
  input  logic        temp_req,
  input  logic [11:0] temp_data,
  output logic        temp_ack,
  output logic        reading_valid,
  output logic [11:0] reading
);

  // CLK_TEMP SIDE
  logic        request;          // temp_req as sampled on clk_temp
  logic        request_rise;
  logic        clk_hold;
  logic [11:0] hold;

  assign request_rise = temp_req & ~request;

  always_ff @(posedge clk_temp or negedge rst_temp_side_n) begin
    if (!rst_temp_side_n)
      request <= 1'b0;
    else
      request <= temp_req;
  end

  clock_gate u_cg_hold (
    .clk       (clk_temp),
    .enable    (request_rise),
    .test_en   (test_en),
    .gated_clk (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold <= temp_data;
  end

  // REQUEST INTO CLK
  logic request_sync;
  logic acknowledge;             // acknowledge level, clk side
  logic take;
  logic clk_reading;

  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The hold register is read across the domain boundary without a
  // synchronizer. It loaded on the same clk_temp edge as the request flop, so
  // it has been stable for at least two clk edges when request_sync rises.
  assign take = request_sync & ~acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge   <= 1'b0;
      reading_valid <= 1'b0;
    end else begin
      acknowledge   <= request_sync;
      reading_valid <= take;
    end
  end

  clock_gate u_cg_reading (
    .clk       (clk),
    .enable    (take),
    .test_en   (test_en),
    .gated_clk (clk_reading)
  );

  always_ff @(posedge clk_reading) begin
    reading <= hold;
  end

  // ACKNOWLEDGE BACK TO CLK_TEMP
  // The synchronizer's last stage drives temp_ack. Its reset includes rst_n,
  // which keeps temp_ack low while either side is in reset.
  sync_2ff u_sync_acknowledge (
    .clk   (clk_temp),
    .rst_n (rst_temp_side_n),
    .d     (acknowledge),
    .q     (temp_ack)
  );

endmodule

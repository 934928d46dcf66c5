// Reset synchronizer, with asynchronous or sampled assertion and a scan bypass.
module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  // Sampled assertion is for logic that drives macro pins: the reset then
  // reaches it at a clock edge, two edges after the input falls.
  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n)
        stages <= 2'b00;
      else
        stages <= {stages[0], 1'b1};
    end
  end else begin : g_sampled
    always_ff @(posedge clk) begin
      stages <= {stages[0], rst_in_n};
    end
  end

  assign rst_out_n = scan_mode ? rst_in_n : stages[1];

endmodule

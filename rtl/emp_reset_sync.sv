// ============================================================================
// emp_reset_sync.sv
// Reset synchronizer with clocked assertion
// ============================================================================

module emp_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic capture1;
  logic capture2;
  logic retime1;
  logic retime2;

  // Asynchronous capture, so that a pulse shorter than a clock period is kept
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      capture1 <= 1'b0;
      capture2 <= 1'b0;
    end else begin
      capture1 <= 1'b1;
      capture2 <= capture1;
    end
  end

  // Two plain stages, so that every synchronous reset asserts and releases on a clock edge
  always_ff @(posedge clk) begin
    retime1 <= capture2;
    retime2 <= retime1;
  end

  assign rst_sync_n = retime2;

endmodule

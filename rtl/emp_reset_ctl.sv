// ============================================================================
// emp_reset_ctl.sv
// Core reset synchronizer, stretch and slice reset
// ============================================================================

module emp_reset_ctl (
  input  logic clk,
  input  logic rst_n,
  output logic core_reset,
  output logic core_reset_next,
  output logic slice_rst_n
);

  // The slices leave reset 8 cycles after the synchronizer and two pipeline
  // stages later, and the top 16 cycles after it. Every slice is thereby
  // reset and empty, and its last result and credit have crossed the lanes,
  // before the top starts again.
  localparam int TOP_HOLD   = 16;
  localparam int SLICE_HOLD = 8;

  logic       rst_sync_n;
  logic [4:0] release_count;
  logic       slice_reset_stage1;
  logic       slice_reset_stage2;

  emp_reset_sync u_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  // ==========================================================================
  // Stretch
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      release_count <= '0;
    end else if (release_count != 5'(TOP_HOLD)) begin
      release_count <= release_count + 1'b1;
    end
  end

  // The stage ports also see the next value, so that their ready falls at
  // the edge at which the reset register rises
  assign core_reset_next = ~rst_sync_n | (release_count != 5'(TOP_HOLD));

  always_ff @(posedge clk) begin
    core_reset <= core_reset_next;
  end

  // ==========================================================================
  // Slice reset pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    slice_reset_stage1 <= ~rst_sync_n | (release_count < 5'(SLICE_HOLD));
    slice_reset_stage2 <= slice_reset_stage1;
  end

  assign slice_rst_n = ~slice_reset_stage2;

endmodule

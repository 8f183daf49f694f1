// ============================================================================
// emp_reset_ctl.sv
// Core reset synchronizer, stretch and slice reset
// ============================================================================

module emp_reset_ctl
  import emp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic [PORTS:0]    core_reset,
  output logic              core_reset_next,
  output logic [SLICES-1:0] slice_rst_n
);

  // The slices leave reset 8 cycles after the synchronizer and two pipeline
  // stages later, and the top 16 cycles after it. Every slice is thereby
  // reset and empty, and its last result and credit have crossed the lanes,
  // before the top starts again.
  localparam int TOP_HOLD   = 16;
  localparam int SLICE_HOLD = 8;

  logic       rst_sync_n;
  logic [4:0] release_count;
  logic              slice_reset_stage1;
  logic [SLICES-1:0] slice_reset_stage2;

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

  // One reset register for each port and one for core control, and one last
  // slice stage for each slice, so that each can be placed at its loads. The
  // copies are kept apart, since synthesis would merge equal registers.
  for (genvar copy = 0; copy <= PORTS; copy++) begin : g_core_reset
    (* keep *)
    always_ff @(posedge clk) begin
      core_reset[copy] <= core_reset_next;
    end
  end

  // ==========================================================================
  // Slice reset pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    slice_reset_stage1 <= ~rst_sync_n | (release_count < 5'(SLICE_HOLD));
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge clk) begin
      slice_reset_stage2[slice] <= slice_reset_stage1;
    end
  end

  assign slice_rst_n = ~slice_reset_stage2;

endmodule

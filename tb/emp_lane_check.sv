// ============================================================================
// emp_lane_check.sv
// Lane buffer occupancy check, bound into every lane
// ============================================================================

`timescale 1ns/1ps

// The count is kept from the buffer's own push and pop and held against the
// interface's eight entries, not the design's LANE_CREDITS, so that a wrong
// credit constant fails here too.
module emp_lane_occupancy
  import emp_tb_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic push,
  input logic pop
);

  int held;

  initial emp_tb.lane_buffers_watched++;

  always @(posedge clk) begin
    if (reset) begin
      held = 0;
    end else begin
      if (push && held >= LANE_ENTRIES)
        emp_tb.fail($sformatf("%m: lane buffer written while full (%0d requests held, pop %0d)", held, pop));

      // Peaks for the run's summary
      if (push && held > emp_tb.lane_write_peak) begin
        emp_tb.lane_write_peak = held;
        emp_tb.lane_write_where = $sformatf("%m");
      end
      held = held + int'(push) - int'(pop);
      if (held > emp_tb.lane_occupancy_peak) begin
        emp_tb.lane_occupancy_peak = held;
        emp_tb.lane_occupancy_where = $sformatf("%m");
      end
    end
  end

endmodule

bind emp_lane_fifo emp_lane_occupancy u_occupancy (
  .clk   (clk),
  .reset (reset),
  .push  (push),
  .pop   (pop)
);

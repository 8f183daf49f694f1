// ============================================================================
// emp_output_buffer.sv
// Three-entry result buffer of one stage port
// ============================================================================

module emp_output_buffer
  import emp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // Reorder read, data one cycle after the issue
  input  logic                     read_issue,
  input  logic [HANDLE_BITS-1:0]   read_handle,
  input  logic                     read_hit,
  input  logic [ACTION_BITS-1:0]   read_action,
  input  logic [LOCATION_BITS-1:0] read_location,
  input  logic                     read_ecc_corrected,
  input  logic                     read_ecc_error,
  output logic                     room,

  // Stage result
  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [HANDLE_BITS-1:0]   rsp_handle,
  output logic                     rsp_hit,
  output logic [ACTION_BITS-1:0]   rsp_action,
  output logic [LOCATION_BITS-1:0] rsp_location,
  output logic                     rsp_ecc_corrected,
  output logic                     rsp_ecc_error
);

  localparam int WIDTH = HANDLE_BITS + 1 + ACTION_BITS + LOCATION_BITS + 2;

  logic             in_flight;
  logic             pop;
  logic [WIDTH-1:0] arriving;
  logic [2:0]       held;
  logic [2:0]       held_next;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic [WIDTH-1:0] entry2;
  logic [WIDTH-1:0] entry0_if_pop;
  logic [WIDTH-1:0] entry0_if_hold;

  assign arriving = {read_handle, read_hit, read_action, read_location, read_ecc_corrected, read_ecc_error};

  // Held results as a thermometer code. The reorder read is issued only if
  // the results held and the one in flight leave a free entry.
  assign room = ~held[2] & ~(held[1] & in_flight);

  assign pop = held[0] & rsp_ready;

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  always_comb begin
    held_next = held;
    if (pop & ~in_flight) begin
      held_next = {1'b0, held[2:1]};
    end else if (~pop & in_flight) begin
      held_next = {held[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 1'b0;
      held      <= '0;
    end else begin
      in_flight <= read_issue;
      held      <= held_next;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Both choices for the output register are ready before rsp_ready
  // arrives, so the port input only drives the final select. An emptied
  // output register is cleared, because the result fields must read 0
  // while rsp_valid is low.
  always_comb begin
    if (held[1]) begin
      entry0_if_pop = entry1;
    end else if (in_flight) begin
      entry0_if_pop = arriving;
    end else begin
      entry0_if_pop = '0;
    end

    if (held[0]) begin
      entry0_if_hold = entry0;
    end else if (in_flight) begin
      entry0_if_hold = arriving;
    end else begin
      entry0_if_hold = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry0 <= '0;
    end else begin
      entry0 <= pop ? entry0_if_pop : entry0_if_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & held[2]) begin
      entry1 <= entry2;
    end else if (in_flight & (pop | ~held[1])) begin
      entry1 <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight & held[1]) begin
      entry2 <= arriving;
    end
  end

  assign rsp_valid = held[0];

  assign {rsp_handle, rsp_hit, rsp_action, rsp_location, rsp_ecc_corrected, rsp_ecc_error} = entry0;

endmodule

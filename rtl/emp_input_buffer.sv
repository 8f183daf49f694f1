// ============================================================================
// emp_input_buffer.sv
// Two-entry request buffer of one stage port
// ============================================================================

module emp_input_buffer
  import emp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_next,
  input  logic                   enable,

  // Stage request
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [BUCKET_BITS-1:0] in_bucket,
  input  logic [KEY_BITS-1:0]    in_key,
  input  logic [HANDLE_BITS-1:0] in_handle,

  // Head toward the launch
  input  logic                   pop,
  output logic                   head_valid,
  output logic [BUCKET_BITS-1:0] head_bucket,
  output logic [KEY_BITS-1:0]    head_key,
  output logic [HANDLE_BITS-1:0] head_handle
);

  localparam int WIDTH = BUCKET_BITS + KEY_BITS + HANDLE_BITS;

  logic             push;
  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             write_pointer;
  logic             read_pointer;
  logic             full;
  logic             head_valid_next;
  logic             full_next;

  assign push     = in_valid & in_ready;
  assign incoming = {in_bucket, in_key, in_handle};

  // ==========================================================================
  // Occupancy and ready
  // ==========================================================================

  always_comb begin
    head_valid_next = head_valid;
    full_next       = full;
    if (push & ~pop) begin
      head_valid_next = 1'b1;
      full_next       = head_valid;
    end else if (pop & ~push) begin
      head_valid_next = full;
      full_next       = 1'b0;
    end
  end

  // Ready falls at the same edge as the reset register rises, so that no
  // request transfers at an edge at which the buffer is held in reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid    <= 1'b0;
      full          <= 1'b0;
      in_ready      <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      head_valid    <= head_valid_next;
      full          <= full_next;
      in_ready      <= enable & ~full_next & ~reset_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // While the port is ready the entry under the write pointer is free
  // (ready implies not full), so it loads every ready cycle, and a cycle
  // without a request leaves the pointer on it. Only registers drive the data
  // enables: in_valid reaches the occupancy flops alone, and the late launch
  // decision only the read pointer.
  always_ff @(posedge clk) begin
    if (in_ready & ~write_pointer) begin
      entry0 <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready & write_pointer) begin
      entry1 <= incoming;
    end
  end

  assign {head_bucket, head_key, head_handle} = read_pointer ? entry1 : entry0;

endmodule

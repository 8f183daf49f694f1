// ============================================================================
// emp_lane_fifo.sv
// Eight-entry request buffer and credit of one lane
// ============================================================================

module emp_lane_fifo
  import emp_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // Lane input
  input  logic                push,
  input  logic [TAG_BITS-1:0] push_tag,
  input  logic [1:0]          push_bank,
  input  logic [ROW_BITS-1:0] push_row,
  input  logic [KEY_BITS-1:0] push_key,

  // Head, granted by one bank
  input  logic                pop,
  output logic [BANKS-1:0]    head_request,
  output logic [TAG_BITS-1:0] head_tag,
  output logic [ROW_BITS-1:0] head_row,
  output logic [KEY_BITS-1:0] head_key,

  output logic                credit
);

  // The head is a register of its own, so the arbiters never look through
  // a read multiplexer. The body holds the other seven entries.
  localparam int BODY_DEPTH   = LANE_CREDITS - 1;
  localparam int POINTER_BITS = $clog2(BODY_DEPTH);
  localparam int REQUEST_BITS = TAG_BITS + 2 + ROW_BITS + KEY_BITS;

  logic [REQUEST_BITS-1:0] incoming;
  logic [REQUEST_BITS-1:0] body [BODY_DEPTH];
  logic [REQUEST_BITS-1:0] body_head;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] body_count;

  logic                    head_valid;
  logic                    body_empty;
  logic                    load_incoming;
  logic                    load_body;
  logic                    body_push;

  logic [TAG_BITS-1:0]     body_tag;
  logic [1:0]              body_bank;
  logic [ROW_BITS-1:0]     body_row;
  logic [KEY_BITS-1:0]     body_key;

  assign incoming  = {push_tag, push_bank, push_row, push_key};
  assign body_head = body[read_pointer];
  assign {body_tag, body_bank, body_row, body_key} = body_head;

  // Head or body
  assign head_valid    = |head_request;
  assign body_empty    = body_count == '0;
  assign load_incoming = !head_valid || (pop && body_empty);
  assign load_body     = pop && !body_empty;
  assign body_push     = push && !load_incoming;

  // Head
  always_ff @(posedge clk) begin
    if (reset) begin
      head_request <= '0;
    end else if (load_body) begin
      head_request <= BANKS'(1) << body_bank;
    end else if (load_incoming) begin
      head_request <= push ? BANKS'(1) << push_bank : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_body) begin
      head_tag <= body_tag;
      head_row <= body_row;
      head_key <= body_key;
    end else if (load_incoming) begin
      head_tag <= push_tag;
      head_row <= push_row;
      head_key <= push_key;
    end
  end

  // Body
  // The incoming request is written at the write pointer even when it goes
  // to the head, which keeps the pop off the body's write enables. That slot
  // is free, because a lane never holds more than LANE_CREDITS requests.
  always_ff @(posedge clk) begin
    if (push) begin
      body[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      body_count    <= '0;
    end else begin
      if (body_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(BODY_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (load_body) begin
        read_pointer <= (read_pointer == POINTER_BITS'(BODY_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (body_push && !load_body) begin
        body_count <= body_count + 1'b1;
      end else if (load_body && !body_push) begin
        body_count <= body_count - 1'b1;
      end
    end
  end

  // Credit
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule

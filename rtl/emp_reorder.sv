// ============================================================================
// emp_reorder.sv
// Tag allocation and done bits of one port
// ============================================================================

module emp_reorder
  import emp_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  // Allocation at launch
  input  logic                             allocate,
  output logic [TAG_BITS-1:0]              tail,
  output logic                             tag_available,

  // Results written into the result macros
  input  logic [SLICES-1:0]                result_valid,
  input  logic [SLICES-1:0][TAG_BITS-1:0]  result_tag,

  // Read of the head tag
  input  logic                             room,
  output logic                             read_enable,
  output logic [TAG_BITS-1:0]              head
);

  logic [TAGS-1:0]   done;
  logic [TAGS-1:0]   done_set;
  logic [TAGS-1:0]   done_clear;
  logic [TAG_BITS:0] used;
  logic [TAG_BITS:0] used_next;
  logic              tag_available_next;

  assign read_enable = done[head] & room;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  always_comb begin
    used_next = used;
    if (allocate & ~read_enable) begin
      used_next = used + 1'b1;
    end else if (~allocate & read_enable) begin
      used_next = used - 1'b1;
    end
  end

  // Both outcomes of the flag are formed before the allocation is known,
  // because the allocation is the launch decision itself
  always_comb begin
    if (read_enable) begin
      tag_available_next = allocate ? tag_available : 1'b1;
    end else begin
      tag_available_next = allocate ? (used != (TAG_BITS + 1)'(TAGS - 1)) : tag_available;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail          <= '0;
      head          <= '0;
      used          <= '0;
      tag_available <= 1'b1;
    end else begin
      tail          <= tail + TAG_BITS'(allocate);
      head          <= head + TAG_BITS'(read_enable);
      used          <= used_next;
      tag_available <= tag_available_next;
    end
  end

  // ==========================================================================
  // Done bits
  // ==========================================================================

  always_comb begin
    done_set = '0;
    for (int s = 0; s < SLICES; s++) begin
      done_set = done_set | ({TAGS{result_valid[s]}} & (TAGS'(1) << result_tag[s]));
    end
    done_clear = {TAGS{read_enable}} & (TAGS'(1) << head);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= '0;
    end else begin
      done <= (done & ~done_clear) | done_set;
    end
  end

endmodule

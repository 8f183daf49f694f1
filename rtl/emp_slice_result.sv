// ============================================================================
// emp_slice_result.sv
// Lane result registers fed by the four banks
// ============================================================================

module emp_slice_result
  import emp_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,

  // Bank results
  input  logic [BANKS-1:0][PORTS-1:0]                  bank_lane,
  input  logic [BANKS-1:0][TAG_BITS-1:0]               bank_tag,
  input  logic [BANKS-1:0]                             bank_hit,
  input  logic [BANKS-1:0][ACTION_BITS-1:0]            bank_action,
  input  logic [BANKS-1:0][SLICE_LOC_BITS-1:0]         bank_location,
  input  logic [BANKS-1:0]                             bank_ecc_corrected,
  input  logic [BANKS-1:0]                             bank_ecc_error,

  // Lane results
  output logic [PORTS-1:0]                             rsp_valid,
  output logic [PORTS-1:0][TAG_BITS-1:0]               rsp_tag,
  output logic [PORTS-1:0]                             rsp_hit,
  output logic [PORTS-1:0][ACTION_BITS-1:0]            rsp_action,
  output logic [PORTS-1:0][SLICE_LOC_BITS-1:0]         rsp_location,
  output logic [PORTS-1:0]                             rsp_ecc_corrected,
  output logic [PORTS-1:0]                             rsp_ecc_error
);

  // A lane head is granted by one bank only, so at most one bank selects a
  // lane in a cycle. The select is cleared in reset, which also returns
  // every field to its idle value of zero.
  logic [PORTS-1:0][BANKS-1:0] select;
  logic [BANKS-1:0]            lane_select;

  for (genvar lane = 0; lane < PORTS; lane++) begin : g_lane
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign select[lane][bank] = bank_lane[bank][lane] && !reset;
    end
  end

  logic [PORTS-1:0][TAG_BITS-1:0]       next_tag;
  logic [PORTS-1:0]                     next_hit;
  logic [PORTS-1:0][ACTION_BITS-1:0]    next_action;
  logic [PORTS-1:0][SLICE_LOC_BITS-1:0] next_location;
  logic [PORTS-1:0]                     next_ecc_corrected;
  logic [PORTS-1:0]                     next_ecc_error;

  // One-hot AND-OR select
  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      lane_select              = select[lane];
      next_tag[lane]           = '0;
      next_hit[lane]           = 1'b0;
      next_action[lane]        = '0;
      next_location[lane]      = '0;
      next_ecc_corrected[lane] = 1'b0;
      next_ecc_error[lane]     = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        next_tag[lane]           = next_tag[lane] | (bank_tag[bank] & {TAG_BITS{lane_select[bank]}});
        next_hit[lane]           = next_hit[lane] | (bank_hit[bank] & lane_select[bank]);
        next_action[lane]        = next_action[lane] | (bank_action[bank] & {ACTION_BITS{lane_select[bank]}});
        next_location[lane]      = next_location[lane] | (bank_location[bank] & {SLICE_LOC_BITS{lane_select[bank]}});
        next_ecc_corrected[lane] = next_ecc_corrected[lane] | (bank_ecc_corrected[bank] & lane_select[bank]);
        next_ecc_error[lane]     = next_ecc_error[lane] | (bank_ecc_error[bank] & lane_select[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PORTS; lane++) begin
      rsp_valid[lane] <= |select[lane];
    end
    rsp_tag           <= next_tag;
    rsp_hit           <= next_hit;
    rsp_action        <= next_action;
    rsp_location      <= next_location;
    rsp_ecc_corrected <= next_ecc_corrected;
    rsp_ecc_error     <= next_ecc_error;
  end

endmodule

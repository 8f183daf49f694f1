// ============================================================================
// emp_slice.sv
// Slice of four banks with lane buffers and results
// ============================================================================

module emp_slice
  import emp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // Lane 0
  input  logic                    lane0_req_valid,
  input  logic [4:0]              lane0_req_tag,
  input  logic [1:0]              lane0_req_bank,
  input  logic [7:0]              lane0_req_row,
  input  logic [39:0]             lane0_req_key,
  output logic                    lane0_credit,
  output logic                    lane0_rsp_valid,
  output logic [4:0]              lane0_rsp_tag,
  output logic                    lane0_rsp_hit,
  output logic [14:0]             lane0_rsp_action,
  output logic [11:0]             lane0_rsp_location,
  output logic                    lane0_rsp_ecc_corrected,
  output logic                    lane0_rsp_ecc_error,

  // Lane 1
  input  logic                    lane1_req_valid,
  input  logic [4:0]              lane1_req_tag,
  input  logic [1:0]              lane1_req_bank,
  input  logic [7:0]              lane1_req_row,
  input  logic [39:0]             lane1_req_key,
  output logic                    lane1_credit,
  output logic                    lane1_rsp_valid,
  output logic [4:0]              lane1_rsp_tag,
  output logic                    lane1_rsp_hit,
  output logic [14:0]             lane1_rsp_action,
  output logic [11:0]             lane1_rsp_location,
  output logic                    lane1_rsp_ecc_corrected,
  output logic                    lane1_rsp_ecc_error,

  // Lane 2
  input  logic                    lane2_req_valid,
  input  logic [4:0]              lane2_req_tag,
  input  logic [1:0]              lane2_req_bank,
  input  logic [7:0]              lane2_req_row,
  input  logic [39:0]             lane2_req_key,
  output logic                    lane2_credit,
  output logic                    lane2_rsp_valid,
  output logic [4:0]              lane2_rsp_tag,
  output logic                    lane2_rsp_hit,
  output logic [14:0]             lane2_rsp_action,
  output logic [11:0]             lane2_rsp_location,
  output logic                    lane2_rsp_ecc_corrected,
  output logic                    lane2_rsp_ecc_error,

  // Lane 3
  input  logic                    lane3_req_valid,
  input  logic [4:0]              lane3_req_tag,
  input  logic [1:0]              lane3_req_bank,
  input  logic [7:0]              lane3_req_row,
  input  logic [39:0]             lane3_req_key,
  output logic                    lane3_credit,
  output logic                    lane3_rsp_valid,
  output logic [4:0]              lane3_rsp_tag,
  output logic                    lane3_rsp_hit,
  output logic [14:0]             lane3_rsp_action,
  output logic [11:0]             lane3_rsp_location,
  output logic                    lane3_rsp_ecc_corrected,
  output logic                    lane3_rsp_ecc_error,

  // Bucket write
  input  logic                    wr_valid,
  input  logic [1:0]              wr_bank,
  input  logic [7:0]              wr_row,
  input  logic [255:0]            wr_data
);

  logic reset;

  assign reset = !rst_n;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Bucket write register
  // ==========================================================================

  logic [BANKS-1:0]           write_pending;
  logic                       write_clk;
  logic [ROW_BITS-1:0]        write_row;
  logic [WAYS*ENTRY_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= '0;
    end else begin
      write_pending <= {BANKS{wr_valid}} & (BANKS'(1) << wr_bank);
    end
  end

  emp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wr_valid),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  // Ways that are not built are not stored
  always_ff @(posedge write_clk) begin
    write_row  <= wr_row;
    write_data <= wr_data[WAYS*ENTRY_BITS-1:0];
  end

  // ==========================================================================
  // Lane buffers
  // ==========================================================================

  logic [PORTS-1:0][BANKS-1:0]    head_request;
  logic [PORTS-1:0][TAG_BITS-1:0] head_tag;
  logic [PORTS-1:0][ROW_BITS-1:0] head_row;
  logic [PORTS-1:0][KEY_BITS-1:0] head_key;
  logic [PORTS-1:0]               pop;

  emp_lane_fifo u_lane0 (
    .clk          (clk),
    .reset        (reset),
    .push         (lane0_req_valid),
    .push_tag     (lane0_req_tag),
    .push_bank    (lane0_req_bank),
    .push_row     (lane0_req_row),
    .push_key     (lane0_req_key),
    .pop          (pop[0]),
    .head_request (head_request[0]),
    .head_tag     (head_tag[0]),
    .head_row     (head_row[0]),
    .head_key     (head_key[0]),
    .credit       (lane0_credit)
  );

  emp_lane_fifo u_lane1 (
    .clk          (clk),
    .reset        (reset),
    .push         (lane1_req_valid),
    .push_tag     (lane1_req_tag),
    .push_bank    (lane1_req_bank),
    .push_row     (lane1_req_row),
    .push_key     (lane1_req_key),
    .pop          (pop[1]),
    .head_request (head_request[1]),
    .head_tag     (head_tag[1]),
    .head_row     (head_row[1]),
    .head_key     (head_key[1]),
    .credit       (lane1_credit)
  );

  emp_lane_fifo u_lane2 (
    .clk          (clk),
    .reset        (reset),
    .push         (lane2_req_valid),
    .push_tag     (lane2_req_tag),
    .push_bank    (lane2_req_bank),
    .push_row     (lane2_req_row),
    .push_key     (lane2_req_key),
    .pop          (pop[2]),
    .head_request (head_request[2]),
    .head_tag     (head_tag[2]),
    .head_row     (head_row[2]),
    .head_key     (head_key[2]),
    .credit       (lane2_credit)
  );

  emp_lane_fifo u_lane3 (
    .clk          (clk),
    .reset        (reset),
    .push         (lane3_req_valid),
    .push_tag     (lane3_req_tag),
    .push_bank    (lane3_req_bank),
    .push_row     (lane3_req_row),
    .push_key     (lane3_req_key),
    .pop          (pop[3]),
    .head_request (head_request[3]),
    .head_tag     (head_tag[3]),
    .head_row     (head_row[3]),
    .head_key     (head_key[3]),
    .credit       (lane3_credit)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [BANKS-1:0][PORTS-1:0]          bank_request;
  logic [BANKS-1:0][PORTS-1:0]          bank_grant;
  logic [PORTS-1:0][BANKS-1:0]          lane_grant;
  logic [BANKS-1:0][PORTS-1:0]          bank_lane;
  logic [BANKS-1:0][TAG_BITS-1:0]       bank_tag;
  logic [BANKS-1:0]                     bank_hit;
  logic [BANKS-1:0][ACTION_BITS-1:0]    bank_action;
  logic [BANKS-1:0][SLICE_LOC_BITS-1:0] bank_location;
  logic [BANKS-1:0]                     bank_ecc_corrected;
  logic [BANKS-1:0]                     bank_ecc_error;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_lanes
    for (genvar lane = 0; lane < PORTS; lane++) begin : g_lane
      assign bank_request[bank][lane] = head_request[lane][bank];
      assign lane_grant[lane][bank]   = bank_grant[bank][lane];
    end
  end

  // A head waits for one bank, so at most one grant pops it
  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      pop[lane] = |lane_grant[lane];
    end
  end

  emp_bank #(
    .BANK (2'd0)
  ) u_bank0 (
    .clk                  (clk),
    .reset                (reset),
    .test_mode            (test_mode),
    .head_request         (bank_request[0]),
    .head_tag             (head_tag),
    .head_row             (head_row),
    .head_key             (head_key),
    .grant                (bank_grant[0]),
    .write_enable         (write_pending[0]),
    .write_row            (write_row),
    .write_data           (write_data),
    .result_lane          (bank_lane[0]),
    .result_tag           (bank_tag[0]),
    .result_hit           (bank_hit[0]),
    .result_action        (bank_action[0]),
    .result_location      (bank_location[0]),
    .result_ecc_corrected (bank_ecc_corrected[0]),
    .result_ecc_error     (bank_ecc_error[0])
  );

  emp_bank #(
    .BANK (2'd1)
  ) u_bank1 (
    .clk                  (clk),
    .reset                (reset),
    .test_mode            (test_mode),
    .head_request         (bank_request[1]),
    .head_tag             (head_tag),
    .head_row             (head_row),
    .head_key             (head_key),
    .grant                (bank_grant[1]),
    .write_enable         (write_pending[1]),
    .write_row            (write_row),
    .write_data           (write_data),
    .result_lane          (bank_lane[1]),
    .result_tag           (bank_tag[1]),
    .result_hit           (bank_hit[1]),
    .result_action        (bank_action[1]),
    .result_location      (bank_location[1]),
    .result_ecc_corrected (bank_ecc_corrected[1]),
    .result_ecc_error     (bank_ecc_error[1])
  );

  emp_bank #(
    .BANK (2'd2)
  ) u_bank2 (
    .clk                  (clk),
    .reset                (reset),
    .test_mode            (test_mode),
    .head_request         (bank_request[2]),
    .head_tag             (head_tag),
    .head_row             (head_row),
    .head_key             (head_key),
    .grant                (bank_grant[2]),
    .write_enable         (write_pending[2]),
    .write_row            (write_row),
    .write_data           (write_data),
    .result_lane          (bank_lane[2]),
    .result_tag           (bank_tag[2]),
    .result_hit           (bank_hit[2]),
    .result_action        (bank_action[2]),
    .result_location      (bank_location[2]),
    .result_ecc_corrected (bank_ecc_corrected[2]),
    .result_ecc_error     (bank_ecc_error[2])
  );

  emp_bank #(
    .BANK (2'd3)
  ) u_bank3 (
    .clk                  (clk),
    .reset                (reset),
    .test_mode            (test_mode),
    .head_request         (bank_request[3]),
    .head_tag             (head_tag),
    .head_row             (head_row),
    .head_key             (head_key),
    .grant                (bank_grant[3]),
    .write_enable         (write_pending[3]),
    .write_row            (write_row),
    .write_data           (write_data),
    .result_lane          (bank_lane[3]),
    .result_tag           (bank_tag[3]),
    .result_hit           (bank_hit[3]),
    .result_action        (bank_action[3]),
    .result_location      (bank_location[3]),
    .result_ecc_corrected (bank_ecc_corrected[3]),
    .result_ecc_error     (bank_ecc_error[3])
  );

  // ==========================================================================
  // Lane results
  // ==========================================================================

  logic [PORTS-1:0]                     rsp_valid;
  logic [PORTS-1:0][TAG_BITS-1:0]       rsp_tag;
  logic [PORTS-1:0]                     rsp_hit;
  logic [PORTS-1:0][ACTION_BITS-1:0]    rsp_action;
  logic [PORTS-1:0][SLICE_LOC_BITS-1:0] rsp_location;
  logic [PORTS-1:0]                     rsp_ecc_corrected;
  logic [PORTS-1:0]                     rsp_ecc_error;

  emp_slice_result u_result (
    .clk                (clk),
    .reset              (reset),
    .bank_lane          (bank_lane),
    .bank_tag           (bank_tag),
    .bank_hit           (bank_hit),
    .bank_action        (bank_action),
    .bank_location      (bank_location),
    .bank_ecc_corrected (bank_ecc_corrected),
    .bank_ecc_error     (bank_ecc_error),
    .rsp_valid          (rsp_valid),
    .rsp_tag            (rsp_tag),
    .rsp_hit            (rsp_hit),
    .rsp_action         (rsp_action),
    .rsp_location       (rsp_location),
    .rsp_ecc_corrected  (rsp_ecc_corrected),
    .rsp_ecc_error      (rsp_ecc_error)
  );

  assign lane0_rsp_valid         = rsp_valid[0];
  assign lane0_rsp_tag           = rsp_tag[0];
  assign lane0_rsp_hit           = rsp_hit[0];
  assign lane0_rsp_action        = rsp_action[0];
  assign lane0_rsp_location      = rsp_location[0];
  assign lane0_rsp_ecc_corrected = rsp_ecc_corrected[0];
  assign lane0_rsp_ecc_error     = rsp_ecc_error[0];

  assign lane1_rsp_valid         = rsp_valid[1];
  assign lane1_rsp_tag           = rsp_tag[1];
  assign lane1_rsp_hit           = rsp_hit[1];
  assign lane1_rsp_action        = rsp_action[1];
  assign lane1_rsp_location      = rsp_location[1];
  assign lane1_rsp_ecc_corrected = rsp_ecc_corrected[1];
  assign lane1_rsp_ecc_error     = rsp_ecc_error[1];

  assign lane2_rsp_valid         = rsp_valid[2];
  assign lane2_rsp_tag           = rsp_tag[2];
  assign lane2_rsp_hit           = rsp_hit[2];
  assign lane2_rsp_action        = rsp_action[2];
  assign lane2_rsp_location      = rsp_location[2];
  assign lane2_rsp_ecc_corrected = rsp_ecc_corrected[2];
  assign lane2_rsp_ecc_error     = rsp_ecc_error[2];

  assign lane3_rsp_valid         = rsp_valid[3];
  assign lane3_rsp_tag           = rsp_tag[3];
  assign lane3_rsp_hit           = rsp_hit[3];
  assign lane3_rsp_action        = rsp_action[3];
  assign lane3_rsp_location      = rsp_location[3];
  assign lane3_rsp_ecc_corrected = rsp_ecc_corrected[3];
  assign lane3_rsp_ecc_error     = rsp_ecc_error[3];

endmodule

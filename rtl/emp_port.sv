// ============================================================================
// emp_port.sv
// Front end and reorder buffer of one stage port
// ============================================================================

module emp_port
  import emp_pkg::*;
#(
  parameter int REQUEST_BITS = 55,
  parameter int RESULT_BITS  = 35
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                reset_next,

  // Bank group from PORT_CFG
  input  logic [3:0]                          cfg_base,
  input  logic [2:0]                          cfg_size,
  input  logic                                cfg_enable,

  // Stage request
  input  logic                                req_valid,
  output logic                                req_ready,
  input  logic [BUCKET_BITS-1:0]              req_bucket,
  input  logic [KEY_BITS-1:0]                 req_key,
  input  logic [HANDLE_BITS-1:0]              req_handle,

  // Stage result
  output logic                                rsp_valid,
  input  logic                                rsp_ready,
  output logic [HANDLE_BITS-1:0]              rsp_handle,
  output logic                                rsp_hit,
  output logic [ACTION_BITS-1:0]              rsp_action,
  output logic [LOCATION_BITS-1:0]            rsp_location,
  output logic                                rsp_ecc_corrected,
  output logic                                rsp_ecc_error,

  // Request lanes, one per slice
  output logic [SLICES-1:0]                   launch_valid,
  output logic [REQUEST_BITS-1:0]             launch_data,
  input  logic [SLICES-1:0]                   credit,

  // Result lanes, one per slice
  input  logic [SLICES-1:0]                   lane_rsp_valid,
  input  logic [SLICES-1:0][RESULT_BITS-1:0]  lane_rsp_data
);

  localparam int RF_BITS     = 46;
  localparam int RESULT_USED = 1 + ACTION_BITS + SLICE_LOC_BITS + 2;
  localparam int HANDLE_USED = 2 + HANDLE_BITS;
  localparam int CREDIT_BITS = $clog2(LANE_CREDITS + 1);

  // ==========================================================================
  // Local copy of the bank group
  // ==========================================================================

  // The map sits on the deepest path of the launch cycle, so the group is
  // copied next to the port and its size is kept one-hot.
  logic [3:0] base;
  logic [4:0] size_select;
  logic       enable;

  always_ff @(posedge clk) begin
    base        <= cfg_base;
    size_select <= {cfg_size >= 3'd4, cfg_size == 3'd3, cfg_size == 3'd2, cfg_size == 3'd1, cfg_size == 3'd0};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
    end else begin
      enable <= cfg_enable;
    end
  end

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  logic                   launch;
  logic                   head_valid;
  logic [BUCKET_BITS-1:0] head_bucket;
  logic [KEY_BITS-1:0]    head_key;
  logic [HANDLE_BITS-1:0] head_handle;

  emp_input_buffer u_input (
    .clk         (clk),
    .reset       (reset),
    .reset_next  (reset_next),
    .enable      (enable),
    .in_valid    (req_valid),
    .in_ready    (req_ready),
    .in_bucket   (req_bucket),
    .in_key      (req_key),
    .in_handle   (req_handle),
    .pop         (launch),
    .head_valid  (head_valid),
    .head_bucket (head_bucket),
    .head_key    (head_key),
    .head_handle (head_handle)
  );

  // ==========================================================================
  // Map and launch
  // ==========================================================================

  logic [SLICES-1:0]   slice_select;
  logic [1:0]          slice;
  logic [1:0]          bank;
  logic [ROW_BITS-1:0] row;
  logic [SLICES-1:0]   has_credit;
  logic                tag_available;
  logic [TAG_BITS-1:0] tail;
  logic [SLICES-1:0]   take;

  emp_interleave u_interleave (
    .bucket       (head_bucket),
    .base         (base),
    .size_select  (size_select),
    .slice_select (slice_select),
    .slice        (slice),
    .bank         (bank),
    .row          (row)
  );

  assign launch = head_valid & tag_available & |(slice_select & has_credit);
  assign take   = slice_select & {SLICES{launch}};

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= '0;
    end else begin
      launch_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    launch_data <= {tail, bank, row, head_key};
  end

  // ==========================================================================
  // Lane credits
  // ==========================================================================

  logic [SLICES-1:0][CREDIT_BITS-1:0] credit_count;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit_returned;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_returned[s] = credit_count[s] + CREDIT_BITS'(credit[s]);
    end
  end

  // The flags are formed from the count after the returned credit, so that
  // the launch only selects between two ready values
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= CREDIT_BITS'(LANE_CREDITS);
      end
      has_credit <= '1;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= credit_returned[s] - CREDIT_BITS'(take[s]);
        has_credit[s]   <= take[s] ? (credit_returned[s] > CREDIT_BITS'(1)) : (credit_returned[s] != '0);
      end
    end
  end

  // ==========================================================================
  // Tags
  // ==========================================================================

  logic                room;
  logic                read_enable;
  logic [TAG_BITS-1:0] read_tag;

  logic [SLICES-1:0]                     receive_valid;
  logic [SLICES-1:0][RESULT_BITS-1:0]    receive_data;
  logic [SLICES-1:0][TAG_BITS-1:0]       receive_tag;
  logic [SLICES-1:0][RESULT_USED-1:0]    receive_result;

  emp_reorder u_reorder (
    .clk           (clk),
    .reset         (reset),
    .allocate      (launch),
    .tail          (tail),
    .tag_available (tag_available),
    .result_valid  (receive_valid),
    .result_tag    (receive_tag),
    .room          (room),
    .read_enable   (read_enable),
    .head          (read_tag)
  );

  // ==========================================================================
  // Handle memory
  // ==========================================================================

  logic [RF_BITS-1:0] handle_rdata;

  // The free tail tag is written whenever a request waits, launched or not,
  // so that the macro's write enable stays off the credit check.
  emp_rf_32x46 u_handle_rf (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_tag),
    .rdata (handle_rdata),
    .wen   (head_valid & tag_available),
    .waddr (tail),
    .wdata ({(RF_BITS - HANDLE_USED)'(0), slice, head_handle})
  );

  // ==========================================================================
  // Result receive registers and result memories
  // ==========================================================================

  logic [SLICES-1:0][RF_BITS-1:0] result_rdata;
  logic [SLICES-1:0][RF_BITS-1:0] result_wdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      receive_valid <= '0;
    end else begin
      receive_valid <= lane_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    receive_data <= lane_rsp_data;
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      {receive_tag[s], receive_result[s]} = receive_data[s];
      result_wdata[s] = {(RF_BITS - RESULT_USED)'(0), receive_result[s]};
    end
  end

  emp_rf_32x46 u_result_rf0 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_tag),
    .rdata (result_rdata[0]),
    .wen   (receive_valid[0]),
    .waddr (receive_tag[0]),
    .wdata (result_wdata[0])
  );

  emp_rf_32x46 u_result_rf1 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_tag),
    .rdata (result_rdata[1]),
    .wen   (receive_valid[1]),
    .waddr (receive_tag[1]),
    .wdata (result_wdata[1])
  );

  emp_rf_32x46 u_result_rf2 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_tag),
    .rdata (result_rdata[2]),
    .wen   (receive_valid[2]),
    .waddr (receive_tag[2]),
    .wdata (result_wdata[2])
  );

  emp_rf_32x46 u_result_rf3 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_tag),
    .rdata (result_rdata[3]),
    .wen   (receive_valid[3]),
    .waddr (receive_tag[3]),
    .wdata (result_wdata[3])
  );

  // ==========================================================================
  // Reorder read and output buffer
  // ==========================================================================

  logic [1:0]                read_slice;
  logic [RF_BITS-1:0]        read_word;
  logic [RESULT_USED-1:0]    read_result;
  logic                      read_hit;
  logic [ACTION_BITS-1:0]    read_action;
  logic [SLICE_LOC_BITS-1:0] read_location;
  logic                      read_ecc_corrected;
  logic                      read_ecc_error;

  assign read_slice  = handle_rdata[HANDLE_BITS +: 2];
  assign read_word   = result_rdata[read_slice];
  assign read_result = read_word[RESULT_USED-1:0];

  assign {read_hit, read_action, read_location, read_ecc_corrected, read_ecc_error} = read_result;

  emp_output_buffer u_output (
    .clk                (clk),
    .reset              (reset),
    .read_issue         (read_enable),
    .read_handle        (handle_rdata[HANDLE_BITS-1:0]),
    .read_hit           (read_hit),
    .read_action        (read_action),
    .read_location      ({read_slice & {2{read_hit}}, read_location}),
    .read_ecc_corrected (read_ecc_corrected),
    .read_ecc_error     (read_ecc_error),
    .room               (room),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_handle         (rsp_handle),
    .rsp_hit            (rsp_hit),
    .rsp_action         (rsp_action),
    .rsp_location       (rsp_location),
    .rsp_ecc_corrected  (rsp_ecc_corrected),
    .rsp_ecc_error      (rsp_ecc_error)
  );

endmodule

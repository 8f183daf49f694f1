// ============================================================================
// emp_top.sv
// Exact-match lookup pool top level
// ============================================================================

module emp_top
  import emp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Stage port 0
  input  logic                     stage0_req_valid,
  output logic                     stage0_req_ready,
  input  logic [BUCKET_BITS-1:0]   stage0_req_bucket,
  input  logic [KEY_BITS-1:0]      stage0_req_key,
  input  logic [HANDLE_BITS-1:0]   stage0_req_handle,
  output logic                     stage0_rsp_valid,
  input  logic                     stage0_rsp_ready,
  output logic [HANDLE_BITS-1:0]   stage0_rsp_handle,
  output logic                     stage0_rsp_hit,
  output logic [ACTION_BITS-1:0]   stage0_rsp_action,
  output logic [LOCATION_BITS-1:0] stage0_rsp_location,
  output logic                     stage0_rsp_ecc_corrected,
  output logic                     stage0_rsp_ecc_error,

  // Stage port 1
  input  logic                     stage1_req_valid,
  output logic                     stage1_req_ready,
  input  logic [BUCKET_BITS-1:0]   stage1_req_bucket,
  input  logic [KEY_BITS-1:0]      stage1_req_key,
  input  logic [HANDLE_BITS-1:0]   stage1_req_handle,
  output logic                     stage1_rsp_valid,
  input  logic                     stage1_rsp_ready,
  output logic [HANDLE_BITS-1:0]   stage1_rsp_handle,
  output logic                     stage1_rsp_hit,
  output logic [ACTION_BITS-1:0]   stage1_rsp_action,
  output logic [LOCATION_BITS-1:0] stage1_rsp_location,
  output logic                     stage1_rsp_ecc_corrected,
  output logic                     stage1_rsp_ecc_error,

  // Stage port 2
  input  logic                     stage2_req_valid,
  output logic                     stage2_req_ready,
  input  logic [BUCKET_BITS-1:0]   stage2_req_bucket,
  input  logic [KEY_BITS-1:0]      stage2_req_key,
  input  logic [HANDLE_BITS-1:0]   stage2_req_handle,
  output logic                     stage2_rsp_valid,
  input  logic                     stage2_rsp_ready,
  output logic [HANDLE_BITS-1:0]   stage2_rsp_handle,
  output logic                     stage2_rsp_hit,
  output logic [ACTION_BITS-1:0]   stage2_rsp_action,
  output logic [LOCATION_BITS-1:0] stage2_rsp_location,
  output logic                     stage2_rsp_ecc_corrected,
  output logic                     stage2_rsp_ecc_error,

  // Stage port 3
  input  logic                     stage3_req_valid,
  output logic                     stage3_req_ready,
  input  logic [BUCKET_BITS-1:0]   stage3_req_bucket,
  input  logic [KEY_BITS-1:0]      stage3_req_key,
  input  logic [HANDLE_BITS-1:0]   stage3_req_handle,
  output logic                     stage3_rsp_valid,
  input  logic                     stage3_rsp_ready,
  output logic [HANDLE_BITS-1:0]   stage3_rsp_handle,
  output logic                     stage3_rsp_hit,
  output logic [ACTION_BITS-1:0]   stage3_rsp_action,
  output logic [LOCATION_BITS-1:0] stage3_rsp_location,
  output logic                     stage3_rsp_ecc_corrected,
  output logic                     stage3_rsp_ecc_error,

  // Control port
  input  logic                     mgmt_clk,
  input  logic                     mgmt_rst_n,
  input  logic                     ctl_req,
  input  logic                     ctl_write,
  input  logic [7:0]               ctl_addr,
  input  logic [31:0]              ctl_wdata,
  output logic                     ctl_ack,
  output logic [31:0]              ctl_rdata,

  // Test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [CHAINS-1:0]        scan_in,
  output logic [CHAINS-1:0]        scan_out
);

  localparam int REQUEST_BITS = TAG_BITS + 2 + ROW_BITS + KEY_BITS;
  localparam int RESULT_BITS  = TAG_BITS + 1 + ACTION_BITS + SLICE_LOC_BITS + 2;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [PORTS:0]    core_reset;
  logic              core_reset_next;
  logic [SLICES-1:0] slice_rst_n;

  emp_reset_ctl u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_reset      (core_reset),
    .core_reset_next (core_reset_next),
    .slice_rst_n     (slice_rst_n)
  );

  // Scan chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // ==========================================================================
  // Control port
  // ==========================================================================

  logic                           core_req;
  logic                           command_write;
  logic [7:0]                     command_addr;
  logic [7:0]                     command_config;
  logic [3:0][DATA_BITS-1:0]      entry_data;
  logic [ROW_BITS-1:0]            bucket_row;
  logic [3:0]                     bucket_bank;
  logic [CHECK_BITS-1:0]          override_check;
  logic [3:0]                     override_mask;
  logic                           core_ack;
  logic [31:0]                    core_rdata;
  logic [PORTS-1:0][3:0]          cfg_base;
  logic [PORTS-1:0][2:0]          cfg_size;
  logic [PORTS-1:0]               cfg_enable;
  logic [SLICES-1:0]              wr_valid;
  logic [1:0]                     wr_bank;
  logic [ROW_BITS-1:0]            wr_row;
  logic [BUCKET_DATA-1:0]         wr_data;

  emp_mgmt u_mgmt (
    .mgmt_clk       (mgmt_clk),
    .mgmt_rst_n     (mgmt_rst_n),
    .test_mode      (test_mode),
    .ctl_req        (ctl_req),
    .ctl_write      (ctl_write),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .ctl_ack        (ctl_ack),
    .ctl_rdata      (ctl_rdata),
    .core_req       (core_req),
    .command_write  (command_write),
    .command_addr   (command_addr),
    .command_config (command_config),
    .entry_data     (entry_data),
    .bucket_row     (bucket_row),
    .bucket_bank    (bucket_bank),
    .override_check (override_check),
    .override_mask  (override_mask),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata)
  );

  emp_core_ctl u_core_ctl (
    .clk            (clk),
    .reset          (core_reset[PORTS]),
    .test_mode      (test_mode),
    .core_req       (core_req),
    .command_write  (command_write),
    .command_addr   (command_addr),
    .command_config (command_config),
    .entry_data     (entry_data),
    .bucket_row     (bucket_row),
    .bucket_bank    (bucket_bank),
    .override_check (override_check),
    .override_mask  (override_mask),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .cfg_base       (cfg_base),
    .cfg_size       (cfg_size),
    .cfg_enable     (cfg_enable),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_row         (wr_row),
    .wr_data        (wr_data)
  );

  // ==========================================================================
  // Stage ports
  // ==========================================================================

  // Lane signals are indexed [port][slice]
  logic [PORTS-1:0][SLICES-1:0]                   launch_valid;
  logic [PORTS-1:0][REQUEST_BITS-1:0]             launch_data;
  logic [PORTS-1:0][SLICES-1:0]                   port_credit;
  logic [PORTS-1:0][SLICES-1:0]                   port_rsp_valid;
  logic [PORTS-1:0][SLICES-1:0][RESULT_BITS-1:0]  port_rsp_data;

  emp_port #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_port0 (
    .clk               (clk),
    .reset             (core_reset[0]),
    .reset_next        (core_reset_next),
    .cfg_base          (cfg_base[0]),
    .cfg_size          (cfg_size[0]),
    .cfg_enable        (cfg_enable[0]),
    .req_valid         (stage0_req_valid),
    .req_ready         (stage0_req_ready),
    .req_bucket        (stage0_req_bucket),
    .req_key           (stage0_req_key),
    .req_handle        (stage0_req_handle),
    .rsp_valid         (stage0_rsp_valid),
    .rsp_ready         (stage0_rsp_ready),
    .rsp_handle        (stage0_rsp_handle),
    .rsp_hit           (stage0_rsp_hit),
    .rsp_action        (stage0_rsp_action),
    .rsp_location      (stage0_rsp_location),
    .rsp_ecc_corrected (stage0_rsp_ecc_corrected),
    .rsp_ecc_error     (stage0_rsp_ecc_error),
    .launch_valid      (launch_valid[0]),
    .launch_data       (launch_data[0]),
    .credit            (port_credit[0]),
    .lane_rsp_valid    (port_rsp_valid[0]),
    .lane_rsp_data     (port_rsp_data[0])
  );

  emp_port #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_port1 (
    .clk               (clk),
    .reset             (core_reset[1]),
    .reset_next        (core_reset_next),
    .cfg_base          (cfg_base[1]),
    .cfg_size          (cfg_size[1]),
    .cfg_enable        (cfg_enable[1]),
    .req_valid         (stage1_req_valid),
    .req_ready         (stage1_req_ready),
    .req_bucket        (stage1_req_bucket),
    .req_key           (stage1_req_key),
    .req_handle        (stage1_req_handle),
    .rsp_valid         (stage1_rsp_valid),
    .rsp_ready         (stage1_rsp_ready),
    .rsp_handle        (stage1_rsp_handle),
    .rsp_hit           (stage1_rsp_hit),
    .rsp_action        (stage1_rsp_action),
    .rsp_location      (stage1_rsp_location),
    .rsp_ecc_corrected (stage1_rsp_ecc_corrected),
    .rsp_ecc_error     (stage1_rsp_ecc_error),
    .launch_valid      (launch_valid[1]),
    .launch_data       (launch_data[1]),
    .credit            (port_credit[1]),
    .lane_rsp_valid    (port_rsp_valid[1]),
    .lane_rsp_data     (port_rsp_data[1])
  );

  emp_port #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_port2 (
    .clk               (clk),
    .reset             (core_reset[2]),
    .reset_next        (core_reset_next),
    .cfg_base          (cfg_base[2]),
    .cfg_size          (cfg_size[2]),
    .cfg_enable        (cfg_enable[2]),
    .req_valid         (stage2_req_valid),
    .req_ready         (stage2_req_ready),
    .req_bucket        (stage2_req_bucket),
    .req_key           (stage2_req_key),
    .req_handle        (stage2_req_handle),
    .rsp_valid         (stage2_rsp_valid),
    .rsp_ready         (stage2_rsp_ready),
    .rsp_handle        (stage2_rsp_handle),
    .rsp_hit           (stage2_rsp_hit),
    .rsp_action        (stage2_rsp_action),
    .rsp_location      (stage2_rsp_location),
    .rsp_ecc_corrected (stage2_rsp_ecc_corrected),
    .rsp_ecc_error     (stage2_rsp_ecc_error),
    .launch_valid      (launch_valid[2]),
    .launch_data       (launch_data[2]),
    .credit            (port_credit[2]),
    .lane_rsp_valid    (port_rsp_valid[2]),
    .lane_rsp_data     (port_rsp_data[2])
  );

  emp_port #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_port3 (
    .clk               (clk),
    .reset             (core_reset[3]),
    .reset_next        (core_reset_next),
    .cfg_base          (cfg_base[3]),
    .cfg_size          (cfg_size[3]),
    .cfg_enable        (cfg_enable[3]),
    .req_valid         (stage3_req_valid),
    .req_ready         (stage3_req_ready),
    .req_bucket        (stage3_req_bucket),
    .req_key           (stage3_req_key),
    .req_handle        (stage3_req_handle),
    .rsp_valid         (stage3_rsp_valid),
    .rsp_ready         (stage3_rsp_ready),
    .rsp_handle        (stage3_rsp_handle),
    .rsp_hit           (stage3_rsp_hit),
    .rsp_action        (stage3_rsp_action),
    .rsp_location      (stage3_rsp_location),
    .rsp_ecc_corrected (stage3_rsp_ecc_corrected),
    .rsp_ecc_error     (stage3_rsp_ecc_error),
    .launch_valid      (launch_valid[3]),
    .launch_data       (launch_data[3]),
    .credit            (port_credit[3]),
    .lane_rsp_valid    (port_rsp_valid[3]),
    .lane_rsp_data     (port_rsp_data[3])
  );

  // ==========================================================================
  // Lane middle registers
  // ==========================================================================

  logic [PORTS-1:0][SLICES-1:0]                   lane_req_valid;
  logic [PORTS-1:0][SLICES-1:0][REQUEST_BITS-1:0] lane_req_data;
  logic [PORTS-1:0][SLICES-1:0]                   lane_rsp_valid;
  logic [PORTS-1:0][SLICES-1:0][RESULT_BITS-1:0]  lane_rsp_data;
  logic [PORTS-1:0][SLICES-1:0]                   lane_credit;

  emp_lane_middle #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_lane_p0_s0 (
    .clk           (clk),
    .reset         (core_reset[0]),
    .test_mode     (test_mode),
    .req_valid_in  (launch_valid[0][0]),
    .req_data_in   (launch_data[0]),
    .req_valid_out (lane_req_valid[0][0]),
    .req_data_out  (lane_req_data[0][0]),
    .rsp_valid_in  (lane_rsp_valid[0][0]),
    .rsp_data_in   (lane_rsp_data[0][0]),
    .rsp_valid_out (port_rsp_valid[0][0]),
    .rsp_data_out  (port_rsp_data[0][0]),
    .credit_in     (lane_credit[0][0]),
    .credit_out    (port_credit[0][0])
  );

  emp_lane_middle #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_lane_p0_s1 (
    .clk           (clk),
    .reset         (core_reset[0]),
    .test_mode     (test_mode),
    .req_valid_in  (launch_valid[0][1]),
    .req_data_in   (launch_data[0]),
    .req_valid_out (lane_req_valid[0][1]),
    .req_data_out  (lane_req_data[0][1]),
    .rsp_valid_in  (lane_rsp_valid[0][1]),
    .rsp_data_in   (lane_rsp_data[0][1]),
    .rsp_valid_out (port_rsp_valid[0][1]),
    .rsp_data_out  (port_rsp_data[0][1]),
    .credit_in     (lane_credit[0][1]),
    .credit_out    (port_credit[0][1])
  );

  emp_lane_middle #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_lane_p0_s2 (
    .clk           (clk),
    .reset         (core_reset[0]),
    .test_mode     (test_mode),
    .req_valid_in  (launch_valid[0][2]),
    .req_data_in   (launch_data[0]),
    .req_valid_out (lane_req_valid[0][2]),
    .req_data_out  (lane_req_data[0][2]),
    .rsp_valid_in  (lane_rsp_valid[0][2]),
    .rsp_data_in   (lane_rsp_data[0][2]),
    .rsp_valid_out (port_rsp_valid[0][2]),
    .rsp_data_out  (port_rsp_data[0][2]),
    .credit_in     (lane_credit[0][2]),
    .credit_out    (port_credit[0][2])
  );

  emp_lane_middle #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_lane_p0_s3 (
    .clk           (clk),
    .reset         (core_reset[0]),
    .test_mode     (test_mode),
    .req_valid_in  (launch_valid[0][3]),
    .req_data_in   (launch_data[0]),
    .req_valid_out (lane_req_valid[0][3]),
    .req_data_out  (lane_req_data[0][3]),
    .rsp_valid_in  (lane_rsp_valid[0][3]),
    .rsp_data_in   (lane_rsp_data[0][3]),
    .rsp_valid_out (port_rsp_valid[0][3]),
    .rsp_data_out  (port_rsp_data[0][3]),
    .credit_in     (lane_credit[0][3]),
    .credit_out    (port_credit[0][3])
  );

  emp_lane_middle #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_lane_p1_s0 (
    .clk           (clk),
    .reset         (core_reset[1]),
    .test_mode     (test_mode),
    .req_valid_in  (launch_valid[1][0]),
    .req_data_in   (launch_data[1]),
    .req_valid_out (lane_req_valid[1][0]),
    .req_data_out  (lane_req_data[1][0]),
    .rsp_valid_in  (lane_rsp_valid[1][0]),
    .rsp_data_in   (lane_rsp_data[1][0]),
    .rsp_valid_out (port_rsp_valid[1][0]),
    .rsp_data_out  (port_rsp_data[1][0]),
    .credit_in     (lane_credit[1][0]),
    .credit_out    (port_credit[1][0])
  );

  emp_lane_middle #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_lane_p1_s1 (
    .clk           (clk),
    .reset         (core_reset[1]),
    .test_mode     (test_mode),
    .req_valid_in  (launch_valid[1][1]),
    .req_data_in   (launch_data[1]),
    .req_valid_out (lane_req_valid[1][1]),
    .req_data_out  (lane_req_data[1][1]),
    .rsp_valid_in  (lane_rsp_valid[1][1]),
    .rsp_data_in   (lane_rsp_data[1][1]),
    .rsp_valid_out (port_rsp_valid[1][1]),
    .rsp_data_out  (port_rsp_data[1][1]),
    .credit_in     (lane_credit[1][1]),
    .credit_out    (port_credit[1][1])
  );

  emp_lane_middle #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_lane_p1_s2 (
    .clk           (clk),
    .reset         (core_reset[1]),
    .test_mode     (test_mode),
    .req_valid_in  (launch_valid[1][2]),
    .req_data_in   (launch_data[1]),
    .req_valid_out (lane_req_valid[1][2]),
    .req_data_out  (lane_req_data[1][2]),
    .rsp_valid_in  (lane_rsp_valid[1][2]),
    .rsp_data_in   (lane_rsp_data[1][2]),
    .rsp_valid_out (port_rsp_valid[1][2]),
    .rsp_data_out  (port_rsp_data[1][2]),
    .credit_in     (lane_credit[1][2]),
    .credit_out    (port_credit[1][2])
  );

  emp_lane_middle #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_lane_p1_s3 (
    .clk           (clk),
    .reset         (core_reset[1]),
    .test_mode     (test_mode),
    .req_valid_in  (launch_valid[1][3]),
    .req_data_in   (launch_data[1]),
    .req_valid_out (lane_req_valid[1][3]),
    .req_data_out  (lane_req_data[1][3]),
    .rsp_valid_in  (lane_rsp_valid[1][3]),
    .rsp_data_in   (lane_rsp_data[1][3]),
    .rsp_valid_out (port_rsp_valid[1][3]),
    .rsp_data_out  (port_rsp_data[1][3]),
    .credit_in     (lane_credit[1][3]),
    .credit_out    (port_credit[1][3])
  );

  emp_lane_middle #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_lane_p2_s0 (
    .clk           (clk),
    .reset         (core_reset[2]),
    .test_mode     (test_mode),
    .req_valid_in  (launch_valid[2][0]),
    .req_data_in   (launch_data[2]),
    .req_valid_out (lane_req_valid[2][0]),
    .req_data_out  (lane_req_data[2][0]),
    .rsp_valid_in  (lane_rsp_valid[2][0]),
    .rsp_data_in   (lane_rsp_data[2][0]),
    .rsp_valid_out (port_rsp_valid[2][0]),
    .rsp_data_out  (port_rsp_data[2][0]),
    .credit_in     (lane_credit[2][0]),
    .credit_out    (port_credit[2][0])
  );

  emp_lane_middle #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_lane_p2_s1 (
    .clk           (clk),
    .reset         (core_reset[2]),
    .test_mode     (test_mode),
    .req_valid_in  (launch_valid[2][1]),
    .req_data_in   (launch_data[2]),
    .req_valid_out (lane_req_valid[2][1]),
    .req_data_out  (lane_req_data[2][1]),
    .rsp_valid_in  (lane_rsp_valid[2][1]),
    .rsp_data_in   (lane_rsp_data[2][1]),
    .rsp_valid_out (port_rsp_valid[2][1]),
    .rsp_data_out  (port_rsp_data[2][1]),
    .credit_in     (lane_credit[2][1]),
    .credit_out    (port_credit[2][1])
  );

  emp_lane_middle #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_lane_p2_s2 (
    .clk           (clk),
    .reset         (core_reset[2]),
    .test_mode     (test_mode),
    .req_valid_in  (launch_valid[2][2]),
    .req_data_in   (launch_data[2]),
    .req_valid_out (lane_req_valid[2][2]),
    .req_data_out  (lane_req_data[2][2]),
    .rsp_valid_in  (lane_rsp_valid[2][2]),
    .rsp_data_in   (lane_rsp_data[2][2]),
    .rsp_valid_out (port_rsp_valid[2][2]),
    .rsp_data_out  (port_rsp_data[2][2]),
    .credit_in     (lane_credit[2][2]),
    .credit_out    (port_credit[2][2])
  );

  emp_lane_middle #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_lane_p2_s3 (
    .clk           (clk),
    .reset         (core_reset[2]),
    .test_mode     (test_mode),
    .req_valid_in  (launch_valid[2][3]),
    .req_data_in   (launch_data[2]),
    .req_valid_out (lane_req_valid[2][3]),
    .req_data_out  (lane_req_data[2][3]),
    .rsp_valid_in  (lane_rsp_valid[2][3]),
    .rsp_data_in   (lane_rsp_data[2][3]),
    .rsp_valid_out (port_rsp_valid[2][3]),
    .rsp_data_out  (port_rsp_data[2][3]),
    .credit_in     (lane_credit[2][3]),
    .credit_out    (port_credit[2][3])
  );

  emp_lane_middle #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_lane_p3_s0 (
    .clk           (clk),
    .reset         (core_reset[3]),
    .test_mode     (test_mode),
    .req_valid_in  (launch_valid[3][0]),
    .req_data_in   (launch_data[3]),
    .req_valid_out (lane_req_valid[3][0]),
    .req_data_out  (lane_req_data[3][0]),
    .rsp_valid_in  (lane_rsp_valid[3][0]),
    .rsp_data_in   (lane_rsp_data[3][0]),
    .rsp_valid_out (port_rsp_valid[3][0]),
    .rsp_data_out  (port_rsp_data[3][0]),
    .credit_in     (lane_credit[3][0]),
    .credit_out    (port_credit[3][0])
  );

  emp_lane_middle #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_lane_p3_s1 (
    .clk           (clk),
    .reset         (core_reset[3]),
    .test_mode     (test_mode),
    .req_valid_in  (launch_valid[3][1]),
    .req_data_in   (launch_data[3]),
    .req_valid_out (lane_req_valid[3][1]),
    .req_data_out  (lane_req_data[3][1]),
    .rsp_valid_in  (lane_rsp_valid[3][1]),
    .rsp_data_in   (lane_rsp_data[3][1]),
    .rsp_valid_out (port_rsp_valid[3][1]),
    .rsp_data_out  (port_rsp_data[3][1]),
    .credit_in     (lane_credit[3][1]),
    .credit_out    (port_credit[3][1])
  );

  emp_lane_middle #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_lane_p3_s2 (
    .clk           (clk),
    .reset         (core_reset[3]),
    .test_mode     (test_mode),
    .req_valid_in  (launch_valid[3][2]),
    .req_data_in   (launch_data[3]),
    .req_valid_out (lane_req_valid[3][2]),
    .req_data_out  (lane_req_data[3][2]),
    .rsp_valid_in  (lane_rsp_valid[3][2]),
    .rsp_data_in   (lane_rsp_data[3][2]),
    .rsp_valid_out (port_rsp_valid[3][2]),
    .rsp_data_out  (port_rsp_data[3][2]),
    .credit_in     (lane_credit[3][2]),
    .credit_out    (port_credit[3][2])
  );

  emp_lane_middle #(
    .REQUEST_BITS (REQUEST_BITS),
    .RESULT_BITS  (RESULT_BITS)
  ) u_lane_p3_s3 (
    .clk           (clk),
    .reset         (core_reset[3]),
    .test_mode     (test_mode),
    .req_valid_in  (launch_valid[3][3]),
    .req_data_in   (launch_data[3]),
    .req_valid_out (lane_req_valid[3][3]),
    .req_data_out  (lane_req_data[3][3]),
    .rsp_valid_in  (lane_rsp_valid[3][3]),
    .rsp_data_in   (lane_rsp_data[3][3]),
    .rsp_valid_out (port_rsp_valid[3][3]),
    .rsp_data_out  (port_rsp_data[3][3]),
    .credit_in     (lane_credit[3][3]),
    .credit_out    (port_credit[3][3])
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [PORTS-1:0][SLICES-1:0][TAG_BITS-1:0]       req_tag;
  logic [PORTS-1:0][SLICES-1:0][1:0]                req_bank;
  logic [PORTS-1:0][SLICES-1:0][ROW_BITS-1:0]       req_row;
  logic [PORTS-1:0][SLICES-1:0][KEY_BITS-1:0]       req_key;
  logic [PORTS-1:0][SLICES-1:0][TAG_BITS-1:0]       rsp_tag;
  logic [PORTS-1:0][SLICES-1:0]                     rsp_hit;
  logic [PORTS-1:0][SLICES-1:0][ACTION_BITS-1:0]    rsp_action;
  logic [PORTS-1:0][SLICES-1:0][SLICE_LOC_BITS-1:0] rsp_location;
  logic [PORTS-1:0][SLICES-1:0]                     rsp_ecc_corrected;
  logic [PORTS-1:0][SLICES-1:0]                     rsp_ecc_error;

  for (genvar p = 0; p < PORTS; p++) begin : gen_port_fields
    for (genvar s = 0; s < SLICES; s++) begin : gen_slice_fields
      assign {req_tag[p][s], req_bank[p][s], req_row[p][s], req_key[p][s]} = lane_req_data[p][s];
      assign lane_rsp_data[p][s] = {rsp_tag[p][s], rsp_hit[p][s], rsp_action[p][s], rsp_location[p][s], rsp_ecc_corrected[p][s], rsp_ecc_error[p][s]};
    end
  end

  emp_slice u_slice0 (
    .clk                      (clk),
    .rst_n                    (slice_rst_n[0]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in[TOP_CHAINS + 0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out                 (scan_out[TOP_CHAINS + 0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .lane0_req_valid          (lane_req_valid[0][0]),
    .lane0_req_tag            (req_tag[0][0]),
    .lane0_req_bank           (req_bank[0][0]),
    .lane0_req_row            (req_row[0][0]),
    .lane0_req_key            (req_key[0][0]),
    .lane0_credit             (lane_credit[0][0]),
    .lane0_rsp_valid          (lane_rsp_valid[0][0]),
    .lane0_rsp_tag            (rsp_tag[0][0]),
    .lane0_rsp_hit            (rsp_hit[0][0]),
    .lane0_rsp_action         (rsp_action[0][0]),
    .lane0_rsp_location       (rsp_location[0][0]),
    .lane0_rsp_ecc_corrected  (rsp_ecc_corrected[0][0]),
    .lane0_rsp_ecc_error      (rsp_ecc_error[0][0]),
    .lane1_req_valid          (lane_req_valid[1][0]),
    .lane1_req_tag            (req_tag[1][0]),
    .lane1_req_bank           (req_bank[1][0]),
    .lane1_req_row            (req_row[1][0]),
    .lane1_req_key            (req_key[1][0]),
    .lane1_credit             (lane_credit[1][0]),
    .lane1_rsp_valid          (lane_rsp_valid[1][0]),
    .lane1_rsp_tag            (rsp_tag[1][0]),
    .lane1_rsp_hit            (rsp_hit[1][0]),
    .lane1_rsp_action         (rsp_action[1][0]),
    .lane1_rsp_location       (rsp_location[1][0]),
    .lane1_rsp_ecc_corrected  (rsp_ecc_corrected[1][0]),
    .lane1_rsp_ecc_error      (rsp_ecc_error[1][0]),
    .lane2_req_valid          (lane_req_valid[2][0]),
    .lane2_req_tag            (req_tag[2][0]),
    .lane2_req_bank           (req_bank[2][0]),
    .lane2_req_row            (req_row[2][0]),
    .lane2_req_key            (req_key[2][0]),
    .lane2_credit             (lane_credit[2][0]),
    .lane2_rsp_valid          (lane_rsp_valid[2][0]),
    .lane2_rsp_tag            (rsp_tag[2][0]),
    .lane2_rsp_hit            (rsp_hit[2][0]),
    .lane2_rsp_action         (rsp_action[2][0]),
    .lane2_rsp_location       (rsp_location[2][0]),
    .lane2_rsp_ecc_corrected  (rsp_ecc_corrected[2][0]),
    .lane2_rsp_ecc_error      (rsp_ecc_error[2][0]),
    .lane3_req_valid          (lane_req_valid[3][0]),
    .lane3_req_tag            (req_tag[3][0]),
    .lane3_req_bank           (req_bank[3][0]),
    .lane3_req_row            (req_row[3][0]),
    .lane3_req_key            (req_key[3][0]),
    .lane3_credit             (lane_credit[3][0]),
    .lane3_rsp_valid          (lane_rsp_valid[3][0]),
    .lane3_rsp_tag            (rsp_tag[3][0]),
    .lane3_rsp_hit            (rsp_hit[3][0]),
    .lane3_rsp_action         (rsp_action[3][0]),
    .lane3_rsp_location       (rsp_location[3][0]),
    .lane3_rsp_ecc_corrected  (rsp_ecc_corrected[3][0]),
    .lane3_rsp_ecc_error      (rsp_ecc_error[3][0]),
    .wr_valid                 (wr_valid[0]),
    .wr_bank                  (wr_bank),
    .wr_row                   (wr_row),
    .wr_data                  (wr_data)
  );

  emp_slice u_slice1 (
    .clk                      (clk),
    .rst_n                    (slice_rst_n[1]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in[TOP_CHAINS + 1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out                 (scan_out[TOP_CHAINS + 1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .lane0_req_valid          (lane_req_valid[0][1]),
    .lane0_req_tag            (req_tag[0][1]),
    .lane0_req_bank           (req_bank[0][1]),
    .lane0_req_row            (req_row[0][1]),
    .lane0_req_key            (req_key[0][1]),
    .lane0_credit             (lane_credit[0][1]),
    .lane0_rsp_valid          (lane_rsp_valid[0][1]),
    .lane0_rsp_tag            (rsp_tag[0][1]),
    .lane0_rsp_hit            (rsp_hit[0][1]),
    .lane0_rsp_action         (rsp_action[0][1]),
    .lane0_rsp_location       (rsp_location[0][1]),
    .lane0_rsp_ecc_corrected  (rsp_ecc_corrected[0][1]),
    .lane0_rsp_ecc_error      (rsp_ecc_error[0][1]),
    .lane1_req_valid          (lane_req_valid[1][1]),
    .lane1_req_tag            (req_tag[1][1]),
    .lane1_req_bank           (req_bank[1][1]),
    .lane1_req_row            (req_row[1][1]),
    .lane1_req_key            (req_key[1][1]),
    .lane1_credit             (lane_credit[1][1]),
    .lane1_rsp_valid          (lane_rsp_valid[1][1]),
    .lane1_rsp_tag            (rsp_tag[1][1]),
    .lane1_rsp_hit            (rsp_hit[1][1]),
    .lane1_rsp_action         (rsp_action[1][1]),
    .lane1_rsp_location       (rsp_location[1][1]),
    .lane1_rsp_ecc_corrected  (rsp_ecc_corrected[1][1]),
    .lane1_rsp_ecc_error      (rsp_ecc_error[1][1]),
    .lane2_req_valid          (lane_req_valid[2][1]),
    .lane2_req_tag            (req_tag[2][1]),
    .lane2_req_bank           (req_bank[2][1]),
    .lane2_req_row            (req_row[2][1]),
    .lane2_req_key            (req_key[2][1]),
    .lane2_credit             (lane_credit[2][1]),
    .lane2_rsp_valid          (lane_rsp_valid[2][1]),
    .lane2_rsp_tag            (rsp_tag[2][1]),
    .lane2_rsp_hit            (rsp_hit[2][1]),
    .lane2_rsp_action         (rsp_action[2][1]),
    .lane2_rsp_location       (rsp_location[2][1]),
    .lane2_rsp_ecc_corrected  (rsp_ecc_corrected[2][1]),
    .lane2_rsp_ecc_error      (rsp_ecc_error[2][1]),
    .lane3_req_valid          (lane_req_valid[3][1]),
    .lane3_req_tag            (req_tag[3][1]),
    .lane3_req_bank           (req_bank[3][1]),
    .lane3_req_row            (req_row[3][1]),
    .lane3_req_key            (req_key[3][1]),
    .lane3_credit             (lane_credit[3][1]),
    .lane3_rsp_valid          (lane_rsp_valid[3][1]),
    .lane3_rsp_tag            (rsp_tag[3][1]),
    .lane3_rsp_hit            (rsp_hit[3][1]),
    .lane3_rsp_action         (rsp_action[3][1]),
    .lane3_rsp_location       (rsp_location[3][1]),
    .lane3_rsp_ecc_corrected  (rsp_ecc_corrected[3][1]),
    .lane3_rsp_ecc_error      (rsp_ecc_error[3][1]),
    .wr_valid                 (wr_valid[1]),
    .wr_bank                  (wr_bank),
    .wr_row                   (wr_row),
    .wr_data                  (wr_data)
  );

  emp_slice u_slice2 (
    .clk                      (clk),
    .rst_n                    (slice_rst_n[2]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in[TOP_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out                 (scan_out[TOP_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .lane0_req_valid          (lane_req_valid[0][2]),
    .lane0_req_tag            (req_tag[0][2]),
    .lane0_req_bank           (req_bank[0][2]),
    .lane0_req_row            (req_row[0][2]),
    .lane0_req_key            (req_key[0][2]),
    .lane0_credit             (lane_credit[0][2]),
    .lane0_rsp_valid          (lane_rsp_valid[0][2]),
    .lane0_rsp_tag            (rsp_tag[0][2]),
    .lane0_rsp_hit            (rsp_hit[0][2]),
    .lane0_rsp_action         (rsp_action[0][2]),
    .lane0_rsp_location       (rsp_location[0][2]),
    .lane0_rsp_ecc_corrected  (rsp_ecc_corrected[0][2]),
    .lane0_rsp_ecc_error      (rsp_ecc_error[0][2]),
    .lane1_req_valid          (lane_req_valid[1][2]),
    .lane1_req_tag            (req_tag[1][2]),
    .lane1_req_bank           (req_bank[1][2]),
    .lane1_req_row            (req_row[1][2]),
    .lane1_req_key            (req_key[1][2]),
    .lane1_credit             (lane_credit[1][2]),
    .lane1_rsp_valid          (lane_rsp_valid[1][2]),
    .lane1_rsp_tag            (rsp_tag[1][2]),
    .lane1_rsp_hit            (rsp_hit[1][2]),
    .lane1_rsp_action         (rsp_action[1][2]),
    .lane1_rsp_location       (rsp_location[1][2]),
    .lane1_rsp_ecc_corrected  (rsp_ecc_corrected[1][2]),
    .lane1_rsp_ecc_error      (rsp_ecc_error[1][2]),
    .lane2_req_valid          (lane_req_valid[2][2]),
    .lane2_req_tag            (req_tag[2][2]),
    .lane2_req_bank           (req_bank[2][2]),
    .lane2_req_row            (req_row[2][2]),
    .lane2_req_key            (req_key[2][2]),
    .lane2_credit             (lane_credit[2][2]),
    .lane2_rsp_valid          (lane_rsp_valid[2][2]),
    .lane2_rsp_tag            (rsp_tag[2][2]),
    .lane2_rsp_hit            (rsp_hit[2][2]),
    .lane2_rsp_action         (rsp_action[2][2]),
    .lane2_rsp_location       (rsp_location[2][2]),
    .lane2_rsp_ecc_corrected  (rsp_ecc_corrected[2][2]),
    .lane2_rsp_ecc_error      (rsp_ecc_error[2][2]),
    .lane3_req_valid          (lane_req_valid[3][2]),
    .lane3_req_tag            (req_tag[3][2]),
    .lane3_req_bank           (req_bank[3][2]),
    .lane3_req_row            (req_row[3][2]),
    .lane3_req_key            (req_key[3][2]),
    .lane3_credit             (lane_credit[3][2]),
    .lane3_rsp_valid          (lane_rsp_valid[3][2]),
    .lane3_rsp_tag            (rsp_tag[3][2]),
    .lane3_rsp_hit            (rsp_hit[3][2]),
    .lane3_rsp_action         (rsp_action[3][2]),
    .lane3_rsp_location       (rsp_location[3][2]),
    .lane3_rsp_ecc_corrected  (rsp_ecc_corrected[3][2]),
    .lane3_rsp_ecc_error      (rsp_ecc_error[3][2]),
    .wr_valid                 (wr_valid[2]),
    .wr_bank                  (wr_bank),
    .wr_row                   (wr_row),
    .wr_data                  (wr_data)
  );

  emp_slice u_slice3 (
    .clk                      (clk),
    .rst_n                    (slice_rst_n[3]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in[TOP_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out                 (scan_out[TOP_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .lane0_req_valid          (lane_req_valid[0][3]),
    .lane0_req_tag            (req_tag[0][3]),
    .lane0_req_bank           (req_bank[0][3]),
    .lane0_req_row            (req_row[0][3]),
    .lane0_req_key            (req_key[0][3]),
    .lane0_credit             (lane_credit[0][3]),
    .lane0_rsp_valid          (lane_rsp_valid[0][3]),
    .lane0_rsp_tag            (rsp_tag[0][3]),
    .lane0_rsp_hit            (rsp_hit[0][3]),
    .lane0_rsp_action         (rsp_action[0][3]),
    .lane0_rsp_location       (rsp_location[0][3]),
    .lane0_rsp_ecc_corrected  (rsp_ecc_corrected[0][3]),
    .lane0_rsp_ecc_error      (rsp_ecc_error[0][3]),
    .lane1_req_valid          (lane_req_valid[1][3]),
    .lane1_req_tag            (req_tag[1][3]),
    .lane1_req_bank           (req_bank[1][3]),
    .lane1_req_row            (req_row[1][3]),
    .lane1_req_key            (req_key[1][3]),
    .lane1_credit             (lane_credit[1][3]),
    .lane1_rsp_valid          (lane_rsp_valid[1][3]),
    .lane1_rsp_tag            (rsp_tag[1][3]),
    .lane1_rsp_hit            (rsp_hit[1][3]),
    .lane1_rsp_action         (rsp_action[1][3]),
    .lane1_rsp_location       (rsp_location[1][3]),
    .lane1_rsp_ecc_corrected  (rsp_ecc_corrected[1][3]),
    .lane1_rsp_ecc_error      (rsp_ecc_error[1][3]),
    .lane2_req_valid          (lane_req_valid[2][3]),
    .lane2_req_tag            (req_tag[2][3]),
    .lane2_req_bank           (req_bank[2][3]),
    .lane2_req_row            (req_row[2][3]),
    .lane2_req_key            (req_key[2][3]),
    .lane2_credit             (lane_credit[2][3]),
    .lane2_rsp_valid          (lane_rsp_valid[2][3]),
    .lane2_rsp_tag            (rsp_tag[2][3]),
    .lane2_rsp_hit            (rsp_hit[2][3]),
    .lane2_rsp_action         (rsp_action[2][3]),
    .lane2_rsp_location       (rsp_location[2][3]),
    .lane2_rsp_ecc_corrected  (rsp_ecc_corrected[2][3]),
    .lane2_rsp_ecc_error      (rsp_ecc_error[2][3]),
    .lane3_req_valid          (lane_req_valid[3][3]),
    .lane3_req_tag            (req_tag[3][3]),
    .lane3_req_bank           (req_bank[3][3]),
    .lane3_req_row            (req_row[3][3]),
    .lane3_req_key            (req_key[3][3]),
    .lane3_credit             (lane_credit[3][3]),
    .lane3_rsp_valid          (lane_rsp_valid[3][3]),
    .lane3_rsp_tag            (rsp_tag[3][3]),
    .lane3_rsp_hit            (rsp_hit[3][3]),
    .lane3_rsp_action         (rsp_action[3][3]),
    .lane3_rsp_location       (rsp_location[3][3]),
    .lane3_rsp_ecc_corrected  (rsp_ecc_corrected[3][3]),
    .lane3_rsp_ecc_error      (rsp_ecc_error[3][3]),
    .wr_valid                 (wr_valid[3]),
    .wr_bank                  (wr_bank),
    .wr_row                   (wr_row),
    .wr_data                  (wr_data)
  );

endmodule

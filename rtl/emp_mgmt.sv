// ============================================================================
// emp_mgmt.sv
// Control port, staging registers and core request
// ============================================================================

module emp_mgmt
  import emp_pkg::*;
(
  input  logic                           mgmt_clk,
  input  logic                           mgmt_rst_n,
  input  logic                           test_mode,

  // Control port
  input  logic                           ctl_req,
  input  logic                           ctl_write,
  input  logic [7:0]                     ctl_addr,
  input  logic [31:0]                    ctl_wdata,
  output logic                           ctl_ack,
  output logic [31:0]                    ctl_rdata,

  // Request toward the core
  output logic                           core_req,
  output logic                           command_write,
  output logic [7:0]                     command_addr,
  output logic [7:0]                     command_config,
  output logic [3:0][DATA_BITS-1:0]      entry_data,
  output logic [ROW_BITS-1:0]            bucket_row,
  output logic [3:0]                     bucket_bank,
  output logic [CHECK_BITS-1:0]          override_check,
  output logic [3:0]                     override_mask,
  input  logic                           core_ack,
  input  logic [31:0]                    core_rdata
);

  logic reset;
  logic rst_sync_n;
  logic core_ack_sync;

  emp_reset_sync u_reset_sync (
    .clk         (mgmt_clk),
    .rst_async_n (mgmt_rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  assign reset = ~rst_sync_n;

  emp_sync u_ack_sync (
    .clk (mgmt_clk),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic idle;
  logic core_address;
  logic local_access;
  logic local_write;
  logic core_start;
  logic core_done;
  logic core_abandon;

  assign idle         = ctl_req & ~ctl_ack & ~core_req & ~reset;
  assign core_address = (ctl_addr == REG_COMMIT) | (ctl_addr[7:2] == REG_PORT_CFG[7:2]);
  assign local_access = idle & ~core_address;
  assign local_write  = local_access & ctl_write;

  // A new core access waits for the acknowledge of the previous one to be
  // low. After a withdrawal (management reset, or ctl_req falling while the
  // core request is open) it also waits until holdoff is 0, so that an
  // acknowledge that the core raises for the withdrawn request has risen,
  // fallen and passed u_ack_sync before the next request rises. The timing
  // argument is in the specification, section 4.
  logic [1:0] holdoff;

  assign core_start = idle & core_address & ~core_ack_sync & (holdoff == 2'd0);

  // core_done completes the open access. core_abandon withdraws it when the
  // host drops ctl_req first, which happens together with a management
  // reset or after the pool took an acknowledged access again (interface,
  // section 5.1). The withdrawn access gets no acknowledge.
  assign core_done    = core_req & core_ack_sync & ctl_req;
  assign core_abandon = core_req & ~ctl_req;

  // Loaded at the edge that withdraws the request and at every edge in
  // reset; the request can rise again four edges after the last load
  always_ff @(posedge mgmt_clk) begin
    if (reset | core_abandon) begin
      holdoff <= 2'd3;
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  // ==========================================================================
  // Staging registers
  // ==========================================================================

  // No reset here. A management reset keeps the staged bucket.
  logic [3:0][KEY_BITS-1:0]    entry_key;
  logic [3:0][ACTION_BITS-1:0] entry_action;
  logic [3:0]                  entry_valid;
  logic                        bucket_clk;
  logic                        override_clk;
  logic                        command_clk;

  for (genvar w = 0; w < 4; w++) begin : gen_entry
    logic        low_clk;
    logic        high_clk;
    logic [31:0] low;
    logic [23:0] high;

    emp_clock_gate u_low_gate (
      .clk       (mgmt_clk),
      .enable    (local_write & (ctl_addr == REG_ENTRY_LO + 8'(2 * w))),
      .test_mode (test_mode),
      .gated_clk (low_clk)
    );

    emp_clock_gate u_high_gate (
      .clk       (mgmt_clk),
      .enable    (local_write & (ctl_addr == REG_ENTRY_HI + 8'(2 * w))),
      .test_mode (test_mode),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= ctl_wdata;
    end

    always_ff @(posedge high_clk) begin
      high <= {ctl_wdata[31], ctl_wdata[22:0]};
    end

    assign entry_key[w]    = {high[7:0], low};
    assign entry_action[w] = high[22:8];
    assign entry_valid[w]  = high[23];
  end

  emp_clock_gate u_bucket_gate (
    .clk       (mgmt_clk),
    .enable    (local_write & (ctl_addr == REG_BUCKET)),
    .test_mode (test_mode),
    .gated_clk (bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    bucket_row  <= ctl_wdata[7:0];
    bucket_bank <= ctl_wdata[11:8];
  end

  emp_clock_gate u_override_gate (
    .clk       (mgmt_clk),
    .enable    (local_write & (ctl_addr == REG_OVERRIDE)),
    .test_mode (test_mode),
    .gated_clk (override_clk)
  );

  always_ff @(posedge override_clk) begin
    override_check <= ctl_wdata[7:0];
    override_mask  <= ctl_wdata[19:16];
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      entry_data[w] = {entry_action[w], entry_key[w], entry_valid[w]};
    end
  end

  // ==========================================================================
  // Command toward the core
  // ==========================================================================

  emp_clock_gate u_command_gate (
    .clk       (mgmt_clk),
    .enable    (core_start),
    .test_mode (test_mode),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write  <= ctl_write;
    command_addr   <= ctl_addr;
    command_config <= {ctl_wdata[8], ctl_wdata[6:0]};
  end

  always_ff @(posedge mgmt_clk) begin
    if (reset) begin
      core_req <= 1'b0;
    end else if (core_start) begin
      core_req <= 1'b1;
    end else if (core_done | core_abandon) begin
      core_req <= 1'b0;
    end
  end

  // ==========================================================================
  // Read data and acknowledge
  // ==========================================================================

  logic [31:0]            local_rdata;
  logic [KEY_BITS-1:0]    read_key;
  logic [ACTION_BITS-1:0] read_action;
  logic                   read_valid;

  assign read_key    = entry_key[ctl_addr[2:1]];
  assign read_action = entry_action[ctl_addr[2:1]];
  assign read_valid  = entry_valid[ctl_addr[2:1]];

  always_comb begin
    case (ctl_addr)
      8'h00, 8'h02, 8'h04, 8'h06: local_rdata = read_key[31:0];
      8'h01, 8'h03, 8'h05, 8'h07: local_rdata = {read_valid, 8'h00, read_action, read_key[KEY_BITS-1:32]};
      REG_BUCKET:                 local_rdata = {20'h0, bucket_bank, bucket_row};
      REG_OVERRIDE:               local_rdata = {12'h0, override_mask, 8'h00, override_check};
      default:                    local_rdata = '0;
    endcase
  end

  always_ff @(posedge mgmt_clk) begin
    if (reset) begin
      ctl_ack   <= 1'b0;
      ctl_rdata <= '0;
    end else if (local_access) begin
      ctl_ack   <= 1'b1;
      ctl_rdata <= ctl_write ? '0 : local_rdata;
    end else if (core_done) begin
      ctl_ack   <= 1'b1;
      ctl_rdata <= command_write ? '0 : core_rdata;
    end else if (ctl_ack & ~ctl_req) begin
      ctl_ack   <= 1'b0;
      ctl_rdata <= '0;
    end
  end

endmodule

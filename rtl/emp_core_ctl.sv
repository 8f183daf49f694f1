// ============================================================================
// emp_core_ctl.sv
// Core side of the control port and bucket write
// ============================================================================

module emp_core_ctl
  import emp_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_mode,

  // Request from the management domain
  input  logic                           core_req,
  input  logic                           command_write,
  input  logic [7:0]                     command_addr,
  input  logic [7:0]                     command_config,
  input  logic [3:0][DATA_BITS-1:0]      entry_data,
  input  logic [ROW_BITS-1:0]            bucket_row,
  input  logic [3:0]                     bucket_bank,
  input  logic [CHECK_BITS-1:0]          override_check,
  input  logic [3:0]                     override_mask,
  output logic                           core_ack,
  output logic [31:0]                    core_rdata,

  // Bank groups
  output logic [PORTS-1:0][3:0]          cfg_base,
  output logic [PORTS-1:0][2:0]          cfg_size,
  output logic [PORTS-1:0]               cfg_enable,

  // Bucket write bus
  output logic [SLICES-1:0]              wr_valid,
  output logic [1:0]                     wr_bank,
  output logic [ROW_BITS-1:0]            wr_row,
  output logic [BUCKET_DATA-1:0]         wr_data
);

  // The slice registers wr_valid at the next edge and writes both macros of
  // the bank at the edge after, so the bucket is in place two edges after
  // wr_valid is launched.
  localparam int WRITE_SETTLE = 2;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    LAUNCH,
    SETTLE
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        accept;
  logic        finish;
  logic        abandoned;
  logic [1:0]  settle_count;
  logic [31:0] finish_rdata;

  emp_sync u_req_sync (
    .clk (clk),
    .d   (core_req),
    .q   (req_sync)
  );

  // A request is left pending while the core is in reset
  assign accept = (state == IDLE) & req_sync & ~core_ack & ~reset;

  // ==========================================================================
  // Command copy
  // ==========================================================================

  logic                        command_clk;
  logic                        copy_write;
  logic [7:0]                  copy_addr;
  logic [7:0]                  copy_config;
  logic [3:0][DATA_BITS-1:0]   copy_entry;
  logic [ROW_BITS-1:0]         copy_row;
  logic [3:0]                  copy_bank;
  logic [CHECK_BITS-1:0]       copy_check;
  logic [3:0]                  copy_mask;

  emp_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    copy_write  <= command_write;
    copy_addr   <= command_addr;
    copy_config <= command_config;
    copy_entry  <= entry_data;
    copy_row    <= bucket_row;
    copy_bank   <= bucket_bank;
    copy_check  <= override_check;
    copy_mask   <= override_mask;
  end

  logic           is_commit;
  logic           is_config;
  logic [1:0]     config_port;
  logic           commit_write;

  assign is_commit    = copy_addr == REG_COMMIT;
  assign is_config    = copy_addr[7:2] == REG_PORT_CFG[7:2];
  assign config_port  = copy_addr[1:0];
  assign commit_write = is_commit & copy_write;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= IDLE;
      settle_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (commit_write) begin
            state <= LAUNCH;
          end else begin
            state <= IDLE;
          end
        end
        LAUNCH: begin
          state        <= SETTLE;
          settle_count <= '0;
        end
        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == 2'(WRITE_SETTLE - 1)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign finish = ~reset & (((state == EXECUTE) & ~commit_write) | ((state == SETTLE) & (settle_count == 2'(WRITE_SETTLE - 1))));

  // A request that drops before its access ends was abandoned by a
  // management reset. It gets no acknowledge, so that a newer request that
  // is already waiting is not acknowledged in its place.
  always_ff @(posedge clk) begin
    if (accept) begin
      abandoned <= 1'b0;
    end else if (~req_sync) begin
      abandoned <= 1'b1;
    end
  end

  // ==========================================================================
  // Acknowledge and read data
  // ==========================================================================

  always_comb begin
    finish_rdata = '0;
    if (is_config & ~copy_write) begin
      finish_rdata = {23'h0, cfg_enable[config_port], 1'b0, cfg_size[config_port], cfg_base[config_port]};
    end
  end

  // These registers ignore the core reset while the request is high, so a
  // handshake that is open across a reset still returns its own data.
  always_ff @(posedge clk) begin
    if (~req_sync) begin
      core_ack   <= 1'b0;
      core_rdata <= '0;
    end else if (finish & ~abandoned) begin
      core_ack   <= 1'b1;
      core_rdata <= finish_rdata;
    end
  end

  // ==========================================================================
  // Port configuration
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < PORTS; p++) begin
        cfg_base[p]   <= 4'(4 * p);
        cfg_size[p]   <= CFG_RESET_SIZE;
        cfg_enable[p] <= 1'b0;
      end
    end else if ((state == EXECUTE) & is_config & copy_write) begin
      cfg_base[config_port]   <= copy_config[3:0];
      cfg_size[config_port]   <= copy_config[6:4];
      cfg_enable[config_port] <= copy_config[7];
    end
  end

  // ==========================================================================
  // Check bits and write bus
  // ==========================================================================

  logic [3:0][CHECK_BITS-1:0] encoded;
  logic [BUCKET_DATA-1:0]     bucket_word;
  logic                       bus_clk;

  emp_ecc_encode u_encode0 (
    .data  (copy_entry[0]),
    .check (encoded[0])
  );

  emp_ecc_encode u_encode1 (
    .data  (copy_entry[1]),
    .check (encoded[1])
  );

  emp_ecc_encode u_encode2 (
    .data  (copy_entry[2]),
    .check (encoded[2])
  );

  emp_ecc_encode u_encode3 (
    .data  (copy_entry[3]),
    .check (encoded[3])
  );

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      bucket_word[w * ENTRY_BITS +: ENTRY_BITS] = {copy_mask[w] ? copy_check : encoded[w], copy_entry[w]};
    end
  end

  // The bus is loaded a cycle before wr_valid and then held, so the data
  // has two cycles to reach the farthest slice.
  emp_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    ((state == EXECUTE) & commit_write),
    .test_mode (test_mode),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    wr_bank <= copy_bank[1:0];
    wr_row  <= copy_row;
    wr_data <= bucket_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= {SLICES{state == LAUNCH}} & (SLICES'(1) << copy_bank[3:2]);
    end
  end

endmodule

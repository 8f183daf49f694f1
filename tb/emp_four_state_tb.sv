// ============================================================================
// emp_four_state_tb.sv
// Unknown-value check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module emp_four_state_tb;

  import emp_pkg::*;

  localparam int CHECK_CYCLES = 200;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic clk        = 1'b0;
  logic mgmt_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic mgmt_rst_n = 1'b0;

  logic [PORTS-1:0]       req_valid = '0;
  logic [PORTS-1:0]       req_ready;
  logic [PORTS-1:0]       rsp_valid;
  logic [PORTS-1:0]       rsp_ready = '1;
  logic [PORTS-1:0][55:0] rsp_fields;

  logic        ctl_ack;
  logic [31:0] ctl_rdata;
  logic [CHAINS-1:0] scan_out;

  always #0.4165 clk = ~clk;
  always #2.0 mgmt_clk = ~mgmt_clk;

  emp_top dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .stage0_req_valid         (req_valid[0]),
    .stage0_req_ready         (req_ready[0]),
    .stage0_req_bucket        ('0),
    .stage0_req_key           ('0),
    .stage0_req_handle        ('0),
    .stage0_rsp_valid         (rsp_valid[0]),
    .stage0_rsp_ready         (rsp_ready[0]),
    .stage0_rsp_handle        (rsp_fields[0][55:32]),
    .stage0_rsp_hit           (rsp_fields[0][31]),
    .stage0_rsp_action        (rsp_fields[0][30:16]),
    .stage0_rsp_location      (rsp_fields[0][15:2]),
    .stage0_rsp_ecc_corrected (rsp_fields[0][1]),
    .stage0_rsp_ecc_error     (rsp_fields[0][0]),
    .stage1_req_valid         (req_valid[1]),
    .stage1_req_ready         (req_ready[1]),
    .stage1_req_bucket        ('0),
    .stage1_req_key           ('0),
    .stage1_req_handle        ('0),
    .stage1_rsp_valid         (rsp_valid[1]),
    .stage1_rsp_ready         (rsp_ready[1]),
    .stage1_rsp_handle        (rsp_fields[1][55:32]),
    .stage1_rsp_hit           (rsp_fields[1][31]),
    .stage1_rsp_action        (rsp_fields[1][30:16]),
    .stage1_rsp_location      (rsp_fields[1][15:2]),
    .stage1_rsp_ecc_corrected (rsp_fields[1][1]),
    .stage1_rsp_ecc_error     (rsp_fields[1][0]),
    .stage2_req_valid         (req_valid[2]),
    .stage2_req_ready         (req_ready[2]),
    .stage2_req_bucket        ('0),
    .stage2_req_key           ('0),
    .stage2_req_handle        ('0),
    .stage2_rsp_valid         (rsp_valid[2]),
    .stage2_rsp_ready         (rsp_ready[2]),
    .stage2_rsp_handle        (rsp_fields[2][55:32]),
    .stage2_rsp_hit           (rsp_fields[2][31]),
    .stage2_rsp_action        (rsp_fields[2][30:16]),
    .stage2_rsp_location      (rsp_fields[2][15:2]),
    .stage2_rsp_ecc_corrected (rsp_fields[2][1]),
    .stage2_rsp_ecc_error     (rsp_fields[2][0]),
    .stage3_req_valid         (req_valid[3]),
    .stage3_req_ready         (req_ready[3]),
    .stage3_req_bucket        ('0),
    .stage3_req_key           ('0),
    .stage3_req_handle        ('0),
    .stage3_rsp_valid         (rsp_valid[3]),
    .stage3_rsp_ready         (rsp_ready[3]),
    .stage3_rsp_handle        (rsp_fields[3][55:32]),
    .stage3_rsp_hit           (rsp_fields[3][31]),
    .stage3_rsp_action        (rsp_fields[3][30:16]),
    .stage3_rsp_location      (rsp_fields[3][15:2]),
    .stage3_rsp_ecc_corrected (rsp_fields[3][1]),
    .stage3_rsp_ecc_error     (rsp_fields[3][0]),
    .mgmt_clk                 (mgmt_clk),
    .mgmt_rst_n               (mgmt_rst_n),
    .ctl_req                  (1'b0),
    .ctl_write                (1'b0),
    .ctl_addr                 (8'h00),
    .ctl_wdata                (32'h0),
    .ctl_ack                  (ctl_ack),
    .ctl_rdata                (ctl_rdata),
    .scan_en                  (1'b0),
    .test_mode                (1'b0),
    .scan_in                  ('0),
    .scan_out                 (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int unknown = 0;

  task automatic check_outputs(string phase);
    if ($isunknown({req_ready, rsp_valid, ctl_ack})) begin
      unknown++;
      $display("FOUR-STATE %s %0t: control output unknown: req_ready %b rsp_valid %b ctl_ack %b", phase, $time,
               req_ready, rsp_valid, ctl_ack);
    end
    if ($isunknown({rsp_fields, ctl_rdata, scan_out})) begin
      unknown++;
      $display("FOUR-STATE %s %0t: idle output unknown", phase, $time);
    end
  endtask

  // Both resets held over many edges of their clocks, as the specification
  // requires, then released apart. Outputs are judged from the fourth edge of
  // each reset on, while in reset and after it.
  initial begin
    repeat (8) @(posedge mgmt_clk);
    repeat (2) @(negedge clk);
    check_outputs("in reset");
    mgmt_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_outputs("after reset");
    end
    if (unknown == 0)
      $display("FOUR-STATE PASS: outputs known for %0d cycles after reset", CHECK_CYCLES);
    else
      $display("FOUR-STATE FAIL: %0d cycles with unknown outputs", unknown);
    $finish;
  end

endmodule

// ============================================================================
// emp_lane_middle.sv
// Middle registers of one port-to-slice lane
// ============================================================================

module emp_lane_middle #(
  parameter int REQUEST_BITS = 55,
  parameter int RESULT_BITS  = 35
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,

  // Request, port to slice
  input  logic                    req_valid_in,
  input  logic [REQUEST_BITS-1:0] req_data_in,
  output logic                    req_valid_out,
  output logic [REQUEST_BITS-1:0] req_data_out,

  // Result, slice to port
  input  logic                    rsp_valid_in,
  input  logic [RESULT_BITS-1:0]  rsp_data_in,
  output logic                    rsp_valid_out,
  output logic [RESULT_BITS-1:0]  rsp_data_out,

  // Credit, slice to port
  input  logic                    credit_in,
  output logic                    credit_out
);

  logic request_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid_out <= 1'b0;
      rsp_valid_out <= 1'b0;
      credit_out    <= 1'b0;
    end else begin
      req_valid_out <= req_valid_in;
      rsp_valid_out <= rsp_valid_in;
      credit_out    <= credit_in;
    end
  end

  // Request data is shared by the port's four lanes, so only this lane's
  // launches are let through
  emp_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (req_valid_in),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_data_out <= req_data_in;
  end

  // Result fields are 0 from the slice while its valid is low
  always_ff @(posedge clk) begin
    rsp_data_out <= rsp_data_in;
  end

endmodule

// ============================================================================
// emp_ecc_encode.sv
// Check bits of the (64,56) entry code
// ============================================================================

module emp_ecc_encode
  import emp_pkg::*;
(
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  logic [DATA_BITS-1:0][CHECK_BITS-1:0] covered;

  for (genvar i = 0; i < DATA_BITS; i++) begin : g_bit
    localparam logic [CHECK_BITS-1:0] COLUMN = ecc_column(i);
    assign covered[i] = COLUMN & {CHECK_BITS{data[i]}};
  end

  always_comb begin
    check = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      check = check ^ covered[i];
    end
  end

endmodule

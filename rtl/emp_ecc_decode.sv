// ============================================================================
// emp_ecc_decode.sv
// Single correction, double detection of one entry
// ============================================================================

module emp_ecc_decode
  import emp_pkg::*;
(
  input  logic [ENTRY_BITS-1:0] entry,
  output logic [DATA_BITS-1:0]  data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  logic [CHECK_BITS-1:0] recomputed;
  logic [CHECK_BITS-1:0] syndrome;
  logic [3:0]            weight;

  // Syndrome
  emp_ecc_encode u_encode (
    .data  (entry[DATA_BITS-1:0]),
    .check (recomputed)
  );

  assign syndrome = entry[ENTRY_BITS-1:DATA_BITS] ^ recomputed;

  // Data correction
  for (genvar i = 0; i < DATA_BITS; i++) begin : g_bit
    localparam logic [CHECK_BITS-1:0] COLUMN = ecc_column(i);
    assign data[i] = entry[i] ^ (syndrome == COLUMN);
  end

  // Every weight-3 syndrome names one data bit, and weight 1 is a flipped
  // check bit with the data intact.
  assign weight        = 4'($countones(syndrome));
  assign corrected     = (weight == 4'd1) || (weight == 4'd3);
  assign uncorrectable = (weight != 4'd0) && !corrected;

endmodule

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

  // Data bit i is covered by the i-th three-element subset of the check
  // bits, taken in lexicographic order. The 56 subsets are all distinct and
  // of odd weight, which gives single correction and double detection.
  function automatic logic [DATA_BITS-1:0][CHECK_BITS-1:0] columns();
    logic [DATA_BITS-1:0][CHECK_BITS-1:0] column;
    int index;
    column = '0;
    index = 0;
    for (int a = 0; a < CHECK_BITS; a++) begin
      for (int b = a + 1; b < CHECK_BITS; b++) begin
        for (int c = b + 1; c < CHECK_BITS; c++) begin
          column[index][a] = 1'b1;
          column[index][b] = 1'b1;
          column[index][c] = 1'b1;
          index++;
        end
      end
    end
    return column;
  endfunction

  localparam logic [DATA_BITS-1:0][CHECK_BITS-1:0] COLUMN = columns();

  always_comb begin
    check = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      check = check ^ (COLUMN[i] & {CHECK_BITS{data[i]}});
    end
  end

endmodule

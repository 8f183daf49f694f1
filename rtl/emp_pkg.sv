// ============================================================================
// emp_pkg.sv
// Sizes, field widths and register map
// ============================================================================

package emp_pkg;

  // Pool sizes
  localparam int PORTS          = 4;
  localparam int SLICES         = 4;
  localparam int BANKS          = 4;
  localparam int WAYS           = 4;
  localparam int ROWS           = 256;
  localparam int TAGS           = 32;
  localparam int LANE_CREDITS   = 8;

  // Request and result fields
  localparam int BUCKET_BITS    = 12;
  localparam int KEY_BITS       = 40;
  localparam int HANDLE_BITS    = 24;
  localparam int ACTION_BITS    = 15;
  localparam int LOCATION_BITS  = 14;
  localparam int SLICE_LOC_BITS = 12;
  localparam int TAG_BITS       = 5;
  localparam int ROW_BITS       = 8;

  // Entry layout: valid in bit 0, key in 40:1, action in 55:41, check bits in 63:56
  localparam int DATA_BITS      = 56;
  localparam int CHECK_BITS     = 8;
  localparam int ENTRY_BITS     = 64;
  localparam int BUCKET_DATA    = 256;

  // Scan chains
  localparam int SLICE_CHAINS   = 12;
  localparam int TOP_CHAINS     = 11;
  localparam int CHAINS         = TOP_CHAINS + SLICES * SLICE_CHAINS;

  // Control port register map (word addresses)
  localparam logic [7:0] REG_ENTRY_LO   = 8'h00;  // 8'h00 + 2*way
  localparam logic [7:0] REG_ENTRY_HI   = 8'h01;  // 8'h01 + 2*way
  localparam logic [7:0] REG_BUCKET     = 8'h08;
  localparam logic [7:0] REG_OVERRIDE   = 8'h09;
  localparam logic [7:0] REG_COMMIT     = 8'h0A;
  localparam logic [7:0] REG_PORT_CFG   = 8'h10;  // 8'h10 + port

  // Port configuration reset value: port P owns the four banks of slice P
  localparam logic [2:0] CFG_RESET_SIZE = 3'd2;

  // Check bits covering data bit `index`, the index-th three-element subset
  // of the check bits in lexicographic order. The 56 subsets are distinct
  // and of odd weight, which gives single correction and double detection.
  function automatic logic [CHECK_BITS-1:0] ecc_column(input int index);
    int count;
    ecc_column = '0;
    count = 0;
    for (int a = 0; a < CHECK_BITS; a++) begin
      for (int b = a + 1; b < CHECK_BITS; b++) begin
        for (int c = b + 1; c < CHECK_BITS; c++) begin
          if (count == index) begin
            ecc_column = CHECK_BITS'((1 << a) | (1 << b) | (1 << c));
          end
          count++;
        end
      end
    end
  endfunction

endpackage

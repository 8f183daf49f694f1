// ============================================================================
// emp_tb_pkg.sv
// Reference functions for the lookup pool testbench
// ============================================================================

package emp_tb_pkg;

  import emp_pkg::*;

  // Staging always holds four ways, whatever WAYS builds
  localparam int STAGED_WAYS = 4;

  typedef struct packed {
    logic                     hit;
    logic [ACTION_BITS-1:0]   action;
    logic [LOCATION_BITS-1:0] location;
    logic                     corrected;
    logic                     error;
  } result_t;

  typedef struct packed {
    logic [3:0] base;
    logic [2:0] size;
    logic       enable;
  } port_cfg_t;

  typedef logic [STAGED_WAYS-1:0][DATA_BITS-1:0] entries_t;

  // ==========================================================================
  // SEC-DED code
  // ==========================================================================

  function automatic logic [DATA_BITS-1:0][7:0] make_columns();
    logic [DATA_BITS-1:0][7:0] columns;
    int index;
    index = 0;
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++)
        for (int c = b + 1; c < 8; c++) begin
          columns[index] = 8'((1 << a) | (1 << b) | (1 << c));
          index++;
        end
    return columns;
  endfunction

  localparam logic [DATA_BITS-1:0][7:0] COLUMNS = make_columns();

  function automatic logic [7:0] ecc_encode(logic [DATA_BITS-1:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < DATA_BITS; i++)
      if (data[i])
        check ^= COLUMNS[i];
    return check;
  endfunction

  // Returns 0 for a clean word, 1 for a corrected one and 2 for an uncorrectable one
  function automatic int ecc_decode(logic [ENTRY_BITS-1:0] entry, output logic [DATA_BITS-1:0] data);
    logic [7:0] syndrome;
    data = entry[DATA_BITS-1:0];
    syndrome = entry[ENTRY_BITS-1:DATA_BITS] ^ ecc_encode(data);
    case ($countones(syndrome))
      0: return 0;
      1: return 1;
      3: begin
        for (int i = 0; i < DATA_BITS; i++)
          if (COLUMNS[i] == syndrome)
            data[i] = ~data[i];
        return 1;
      end
      default: return 2;
    endcase
  endfunction

  // ==========================================================================
  // Bucket compare
  // ==========================================================================

  function automatic result_t bucket_lookup(logic [BUCKET_DATA-1:0] bucket, logic [KEY_BITS-1:0] key,
                                            logic [3:0] bank, logic [ROW_BITS-1:0] row);
    result_t result;
    logic [DATA_BITS-1:0] data;
    int state;
    result = '0;
    for (int w = 0; w < WAYS; w++) begin
      state = ecc_decode(bucket[ENTRY_BITS*w +: ENTRY_BITS], data);
      if (state == 1)
        result.corrected = 1'b1;
      if (state == 2)
        result.error = 1'b1;
      if (state != 2 && !result.hit && data[0] && data[KEY_BITS:1] == key) begin
        result.hit = 1'b1;
        result.action = data[DATA_BITS-1:KEY_BITS+1];
        result.location = {bank, row, 2'(w)};
      end
    end
    return result;
  endfunction

  function automatic logic [BUCKET_DATA-1:0] bucket_image(entries_t entries, logic [7:0] override_check,
                                                         logic [3:0] override_mask);
    logic [BUCKET_DATA-1:0] image;
    for (int w = 0; w < STAGED_WAYS; w++)
      image[ENTRY_BITS*w +: ENTRY_BITS] = {override_mask[w] ? override_check : ecc_encode(entries[w]),
                                           entries[w]};
    return image;
  endfunction

  // ==========================================================================
  // PRIM interleave
  // ==========================================================================

  localparam logic [4:0] PRIM_POLY [5] = '{5'b00001, 5'b00011, 5'b00111, 5'b01011, 5'b10011};

  function automatic int group_size(logic [2:0] size);
    return (size > 3'd4) ? 4 : int'(size);
  endfunction

  // {bank_in_group[3:0], row[7:0]} for group size k
  function automatic logic [11:0] prim_map(int k, logic [BUCKET_BITS-1:0] address);
    logic [11:0] residue;
    logic [3:0]  low;
    logic [7:0]  upper;
    if (k == 0)
      return {4'h0, address[7:0]};
    low = 4'(address & 12'((1 << k) - 1));
    upper = 8'(address >> k);
    residue = 12'(upper) << k;
    for (int b = k + 7; b >= k; b--)
      if (residue[b])
        residue ^= 12'(PRIM_POLY[k]) << (b - k);
    return {low ^ residue[3:0], upper};
  endfunction

  // {global bank[3:0], row[7:0]} of a bucket address under a port configuration
  function automatic logic [11:0] group_map(port_cfg_t cfg, logic [BUCKET_BITS-1:0] address);
    logic [11:0] inner;
    logic [3:0]  mask;
    int k;
    k = group_size(cfg.size);
    inner = prim_map(k, address);
    mask = 4'((1 << k) - 1);
    return {(cfg.base & ~mask) | inner[11:8], inner[7:0]};
  endfunction

  // Bucket address that reaches a given bank and row of the group
  function automatic logic [BUCKET_BITS-1:0] group_address(port_cfg_t cfg, logic [3:0] bank, logic [7:0] row);
    logic [11:0] inner;
    logic [3:0]  mask;
    int k;
    k = group_size(cfg.size);
    if (k == 0)
      return {4'h0, row};
    mask = 4'((1 << k) - 1);
    inner = prim_map(k, 12'(row) << k);
    return (12'(row) << k) | 12'((bank & mask) ^ inner[11:8]);
  endfunction

  function automatic bit in_group(port_cfg_t cfg, logic [3:0] bank);
    logic [3:0] mask;
    mask = 4'((1 << group_size(cfg.size)) - 1);
    return (bank & ~mask) == (cfg.base & ~mask);
  endfunction

endpackage

// ============================================================================
// emp_tb_pkg.sv
// Reference functions for the lookup pool testbench
// ============================================================================

package emp_tb_pkg;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  // Taken from the interface document, not from the design package, so that a wrong constant in
  // the design shows up as a failure
  localparam int PORTS         = 4;
  localparam int SLICES        = 4;
  localparam int BANKS         = 4;
  localparam int GLOBAL_BANKS  = SLICES * BANKS;
  localparam int ROWS          = 256;
  localparam int BUCKETS       = GLOBAL_BANKS * ROWS;
  localparam int WAYS          = 4;
  localparam int STAGED_WAYS   = 4;
  localparam int BUCKET_BITS   = 12;
  localparam int KEY_BITS      = 40;
  localparam int HANDLE_BITS   = 24;
  localparam int ACTION_BITS   = 15;
  localparam int LOCATION_BITS = 14;
  localparam int DATA_BITS     = 56;
  localparam int ENTRY_BITS    = 64;
  localparam int BUCKET_DATA   = STAGED_WAYS * ENTRY_BITS;
  localparam int LANE_ENTRIES  = 8;

  localparam logic [7:0] REG_BUCKET    = 8'h08;
  localparam logic [7:0] REG_OVERRIDE  = 8'h09;
  localparam logic [7:0] REG_COMMIT    = 8'h0A;
  localparam logic [7:0] REG_PORT_CFG  = 8'h10;
  localparam int         RESET_SIZE    = 2;

  localparam logic [31:0] ENTRY_HI_MASK = 32'h807F_FFFF;
  localparam logic [31:0] BUCKET_MASK   = 32'h0000_0FFF;
  localparam logic [31:0] OVERRIDE_MASK = 32'h000F_00FF;
  localparam logic [31:0] PORT_CFG_MASK = 32'h0000_017F;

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

  // Column of each data bit: the i-th 3-subset of the check bits in lexicographic order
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

  // Data bits covered by each check bit
  function automatic logic [7:0][DATA_BITS-1:0] make_cover();
    logic [7:0][DATA_BITS-1:0] coverage;
    coverage = '0;
    for (int i = 0; i < DATA_BITS; i++)
      for (int j = 0; j < 8; j++)
        if (COLUMNS[i][j])
          coverage[j][i] = 1'b1;
    return coverage;
  endfunction

  localparam logic [7:0][DATA_BITS-1:0] COVER = make_cover();

  // ==========================================================================
  // PRIM interleave
  // ==========================================================================

  localparam logic [4:0] PRIM_POLY [5] = '{5'b00001, 5'b00011, 5'b00111, 5'b01011, 5'b10011};

  function automatic int group_size(logic [2:0] size);
    return (size > 3'd4) ? 4 : int'(size);
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Static methods of a class are compiled once rather than expanded at every call, which keeps the
  // testbench small. The package functions below them are the names that the testbench uses.
  class reference;

    static function logic [7:0] ecc_encode(logic [DATA_BITS-1:0] data);
      logic [7:0] check;
      for (int j = 0; j < 8; j++)
        check[j] = ^(data & COVER[j]);
      return check;
    endfunction

    // Returns 0 for a clean word, 1 for a corrected one and 2 for an uncorrectable one
    static function int ecc_decode(logic [ENTRY_BITS-1:0] entry, output logic [DATA_BITS-1:0] data);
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

    static function result_t bucket_lookup(logic [BUCKET_DATA-1:0] bucket, logic [KEY_BITS-1:0] key,
                                           logic [3:0] bank, logic [7:0] row);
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

    static function logic [BUCKET_DATA-1:0] bucket_image(entries_t entries, logic [7:0] override_check,
                                                        logic [3:0] override_mask);
      logic [BUCKET_DATA-1:0] image;
      for (int w = 0; w < STAGED_WAYS; w++)
        image[ENTRY_BITS*w +: ENTRY_BITS] = {override_mask[w] ? override_check : ecc_encode(entries[w]),
                                             entries[w]};
      return image;
    endfunction

    // {bank_in_group[3:0], row[7:0]} for group size k
    static function logic [11:0] prim_map(int k, logic [BUCKET_BITS-1:0] address);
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
    static function logic [11:0] group_map(port_cfg_t cfg, logic [BUCKET_BITS-1:0] address);
      logic [11:0] inner;
      logic [3:0]  mask;
      int k;
      k = group_size(cfg.size);
      inner = prim_map(k, address);
      mask = 4'((1 << k) - 1);
      return {(cfg.base & ~mask) | inner[11:8], inner[7:0]};
    endfunction

    // Bucket address that reaches a given bank and row of the group
    static function logic [BUCKET_BITS-1:0] group_address(port_cfg_t cfg, logic [3:0] bank, logic [7:0] row);
      logic [11:0] inner;
      logic [3:0]  mask;
      int k;
      k = group_size(cfg.size);
      if (k == 0)
        return {4'h0, row};
      mask = 4'((1 << k) - 1);
      inner = prim_map(k, 12'(row) << k);
      return (12'(row) << k) | 12'(4'(bank & mask) ^ inner[11:8]);
    endfunction

    static function bit in_group(port_cfg_t cfg, logic [3:0] bank);
      logic [3:0] mask;
      mask = 4'((1 << group_size(cfg.size)) - 1);
      return (bank & ~mask) == (cfg.base & ~mask);
    endfunction

    static function logic [15:0] group_banks(port_cfg_t cfg);
      logic [15:0] banks;
      banks = '0;
      for (int g = 0; g < GLOBAL_BANKS; g++)
        if (in_group(cfg, 4'(g)))
          banks[g] = 1'b1;
      return banks;
    endfunction

    static function logic [KEY_BITS-1:0] random_key();
      return KEY_BITS'({$urandom, $urandom});
    endfunction

    static function logic [DATA_BITS-1:0] random_entry(int valid_pct);
      if ($urandom_range(19) == 0)
        return '0;
      return {ACTION_BITS'($urandom), random_key(), 1'($urandom_range(99) < valid_pct)};
    endfunction

    static function entries_t fresh_entries();
      entries_t entries;
      for (int w = 0; w < STAGED_WAYS; w++)
        entries[w] = {ACTION_BITS'($urandom), random_key(), 1'b1};
      return entries;
    endfunction

    static function logic [7:0] flip_checks(int weight);
      logic [7:0] bits;
      bits = '0;
      while ($countones(bits) < weight)
        bits[$urandom_range(7)] = 1'b1;
      return bits;
    endfunction

    // A bucket with a chosen fault in one way. The check bits are those of the intended way, with
    // the chosen bits inverted, and the stored way may differ from the intended one in data bits.
    static function void fault_bucket(int kind, int way_choice, output entries_t intended,
                                      output entries_t stored, output logic [7:0] check,
                                      output logic [3:0] mask);
      int weight;
      int way;
      int other;
      int position;
      intended = fresh_entries();
      way = way_choice < 0 ? $urandom_range(WAYS - 1) : way_choice;
      weight = 0;
      position = -1;
      other = -1;
      case (kind)
        // Single check-bit error
        0: weight = 1;
        // Single data-bit errors in the key, the valid bit and the action
        1: position = $urandom_range(1, KEY_BITS);
        2: position = 0;
        3: begin
          intended[way][0] = 1'b0;
          position = 0;
        end
        4: position = $urandom_range(KEY_BITS + 1, DATA_BITS - 1);
        // Double error in way 0 with its key repeated in a later way
        5: begin
          way = 0;
          weight = 2;
          intended[$urandom_range(1, WAYS - 1)][KEY_BITS:1] = intended[0][KEY_BITS:1];
        end
        // Even and odd syndromes that cannot be corrected
        6: weight = 2 * $urandom_range(1, 4);
        7: weight = $urandom_range(0, 1) ? 5 : 7;
        8: begin
          position = $urandom_range(DATA_BITS - 1);
          other = (position + $urandom_range(1, DATA_BITS - 1)) % DATA_BITS;
        end
        // Corrected key that then equals the key of the next way
        9: begin
          intended[(way + 1) % WAYS][KEY_BITS:1] = intended[way][KEY_BITS:1];
          position = $urandom_range(1, KEY_BITS);
        end
        default: ;
      endcase
      stored = intended;
      if (position >= 0)
        stored[way][position] = ~stored[way][position];
      if (other >= 0)
        stored[way][other] = ~stored[way][other];
      check = ecc_encode(intended[way]) ^ flip_checks(weight);
      mask = 4'(1 << way);
      if (kind > 9) begin
        check = 8'($urandom);
        mask = 4'($urandom);
      end
    endfunction

    // Key bits whose columns add up to a syndrome, by elimination over the columns of the key
    static function logic [DATA_BITS-1:0] key_bits_for(logic [7:0] syndrome);
      logic [7:0]           pivot_column [8];
      logic [DATA_BITS-1:0] pivot_bits   [8];
      logic [7:0]           column;
      logic [DATA_BITS-1:0] bits;
      for (int j = 0; j < 8; j++) begin
        pivot_column[j] = '0;
        pivot_bits[j] = '0;
      end
      for (int i = 1; i <= KEY_BITS; i++) begin
        column = COLUMNS[i];
        bits = DATA_BITS'(1) << i;
        for (int j = 7; j >= 0; j--) begin
          if (!column[j])
            continue;
          if (pivot_column[j] == '0) begin
            pivot_column[j] = column;
            pivot_bits[j] = bits;
            break;
          end
          column ^= pivot_column[j];
          bits ^= pivot_bits[j];
        end
      end
      bits = '0;
      for (int j = 7; j >= 0; j--)
        if (syndrome[j]) begin
          syndrome ^= pivot_column[j];
          bits ^= pivot_bits[j];
        end
      return bits;
    endfunction

    // Fresh entries that all have the returned check bits. A bucket write carries one check byte for
    // the ways that it overrides, so the keys are altered until every way shares it.
    static function void common_check(output entries_t entries, output logic [7:0] check);
      entries = fresh_entries();
      check = 8'($urandom);
      for (int w = 0; w < WAYS; w++)
        entries[w] ^= key_bits_for(ecc_encode(entries[w]) ^ check);
    endfunction

    // Data bit offset + 14w inverted in each way w of faulted
    static function entries_t data_faults(entries_t entries, logic [3:0] faulted, int offset);
      int position;
      for (int w = 0; w < WAYS; w++)
        if (faulted[w]) begin
          position = (offset + w * DATA_BITS / WAYS) % DATA_BITS;
          entries[w][position] = ~entries[w][position];
        end
      return entries;
    endfunction

  endclass

  // ==========================================================================
  // Package functions
  // ==========================================================================

  function automatic logic [7:0] ecc_encode(logic [DATA_BITS-1:0] data);
    return reference::ecc_encode(data);
  endfunction

  function automatic int ecc_decode(logic [ENTRY_BITS-1:0] entry, output logic [DATA_BITS-1:0] data);
    return reference::ecc_decode(entry, data);
  endfunction

  function automatic result_t bucket_lookup(logic [BUCKET_DATA-1:0] bucket, logic [KEY_BITS-1:0] key,
                                            logic [3:0] bank, logic [7:0] row);
    return reference::bucket_lookup(bucket, key, bank, row);
  endfunction

  function automatic logic [BUCKET_DATA-1:0] bucket_image(entries_t entries, logic [7:0] override_check,
                                                         logic [3:0] override_mask);
    return reference::bucket_image(entries, override_check, override_mask);
  endfunction

  function automatic logic [11:0] prim_map(int k, logic [BUCKET_BITS-1:0] address);
    return reference::prim_map(k, address);
  endfunction

  function automatic logic [11:0] group_map(port_cfg_t cfg, logic [BUCKET_BITS-1:0] address);
    return reference::group_map(cfg, address);
  endfunction

  function automatic logic [BUCKET_BITS-1:0] group_address(port_cfg_t cfg, logic [3:0] bank, logic [7:0] row);
    return reference::group_address(cfg, bank, row);
  endfunction

  function automatic bit in_group(port_cfg_t cfg, logic [3:0] bank);
    return reference::in_group(cfg, bank);
  endfunction

  function automatic logic [15:0] group_banks(port_cfg_t cfg);
    return reference::group_banks(cfg);
  endfunction

  function automatic logic [KEY_BITS-1:0] random_key();
    return reference::random_key();
  endfunction

  function automatic logic [DATA_BITS-1:0] random_entry(int valid_pct);
    return reference::random_entry(valid_pct);
  endfunction

  function automatic entries_t fresh_entries();
    return reference::fresh_entries();
  endfunction

  // Entry registers of one way: {ENTRY_w_HI, ENTRY_w_LO}
  function automatic logic [63:0] entry_words(logic [DATA_BITS-1:0] entry);
    return {entry[0], 8'h00, entry[55:41], entry[40:33], entry[32:1]};
  endfunction

  function automatic logic [DATA_BITS-1:0] entry_from_words(logic [31:0] low, logic [31:0] high);
    return {high[22:8], high[7:0], low, high[31]};
  endfunction

endpackage

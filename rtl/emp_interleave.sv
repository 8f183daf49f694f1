// ============================================================================
// emp_interleave.sv
// PRIM bucket-to-bank map of one port
// ============================================================================

module emp_interleave
  import emp_pkg::*;
(
  input  logic [BUCKET_BITS-1:0] bucket,
  input  logic [3:0]             base,
  input  logic [4:0]             size_select,
  output logic [SLICES-1:0]      slice_select,
  output logic [1:0]             slice,
  output logic [1:0]             bank,
  output logic [ROW_BITS-1:0]    row
);

  // Bit j of U(x) x^k mod P_k(x), as a mask over the eight bits of U
  localparam logic [7:0] FOLD1_0 = 8'hFF;
  localparam logic [7:0] FOLD2_0 = 8'hDB;
  localparam logic [7:0] FOLD2_1 = 8'h6D;
  localparam logic [7:0] FOLD3_0 = 8'h9D;
  localparam logic [7:0] FOLD3_1 = 8'hA7;
  localparam logic [7:0] FOLD3_2 = 8'h4E;
  localparam logic [7:0] FOLD4_0 = 8'h59;
  localparam logic [7:0] FOLD4_1 = 8'hEB;
  localparam logic [7:0] FOLD4_2 = 8'hD6;
  localparam logic [7:0] FOLD4_3 = 8'hAC;

  logic [4:0][7:0] upper;
  logic [4:0][3:0] group_bank;
  logic [3:0]      global_bank;

  // ==========================================================================
  // Bank within the group, one result per size
  // ==========================================================================

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      upper[k] = bucket[k +: 8];
    end
  end

  assign group_bank[0] = base;

  assign group_bank[1][3:1] = base[3:1];
  assign group_bank[1][0]   = bucket[0] ^ ^(upper[1] & FOLD1_0);

  assign group_bank[2][3:2] = base[3:2];
  assign group_bank[2][0]   = bucket[0] ^ ^(upper[2] & FOLD2_0);
  assign group_bank[2][1]   = bucket[1] ^ ^(upper[2] & FOLD2_1);

  assign group_bank[3][3]   = base[3];
  assign group_bank[3][0]   = bucket[0] ^ ^(upper[3] & FOLD3_0);
  assign group_bank[3][1]   = bucket[1] ^ ^(upper[3] & FOLD3_1);
  assign group_bank[3][2]   = bucket[2] ^ ^(upper[3] & FOLD3_2);

  assign group_bank[4][0]   = bucket[0] ^ ^(upper[4] & FOLD4_0);
  assign group_bank[4][1]   = bucket[1] ^ ^(upper[4] & FOLD4_1);
  assign group_bank[4][2]   = bucket[2] ^ ^(upper[4] & FOLD4_2);
  assign group_bank[4][3]   = bucket[3] ^ ^(upper[4] & FOLD4_3);

  // ==========================================================================
  // One-hot size select
  // ==========================================================================

  always_comb begin
    global_bank = '0;
    row         = '0;
    for (int k = 0; k < 5; k++) begin
      global_bank = global_bank | (group_bank[k] & {4{size_select[k]}});
      row         = row | (upper[k] & {8{size_select[k]}});
    end
  end

  assign slice = global_bank[3:2];
  assign bank  = global_bank[1:0];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_select[s] = global_bank[3:2] == 2'(s);
    end
  end

endmodule

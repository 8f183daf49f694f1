// ============================================================================
// emp_bank.sv
// One bank: grant, macros, correction and compare
// ============================================================================

module emp_bank
  import emp_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                test_mode,

  // Lane heads
  input  logic [PORTS-1:0]                    head_request,
  input  logic [PORTS-1:0][TAG_BITS-1:0]      head_tag,
  input  logic [PORTS-1:0][ROW_BITS-1:0]      head_row,
  input  logic [PORTS-1:0][KEY_BITS-1:0]      head_key,
  output logic [PORTS-1:0]                    grant,

  // Bucket write
  input  logic                                write_enable,
  input  logic [ROW_BITS-1:0]                 write_row,
  input  logic [WAYS*ENTRY_BITS-1:0]          write_data,

  // Result, one lane at a time
  output logic [PORTS-1:0]                    result_lane,
  output logic [TAG_BITS-1:0]                 result_tag,
  output logic                                result_hit,
  output logic [ACTION_BITS-1:0]              result_action,
  output logic [SLICE_LOC_BITS-1:0]           result_location,
  output logic                                result_ecc_corrected,
  output logic                                result_ecc_error
);

  localparam int HALF_BITS = BUCKET_DATA / 2;
  localparam int WAY_BITS  = 2;

  // ==========================================================================
  // Grant and macro access (edge 4)
  // ==========================================================================

  logic                       access;
  logic [ROW_BITS-1:0]        address;
  logic [TAG_BITS-1:0]        granted_tag;
  logic [ROW_BITS-1:0]        granted_row;
  logic [KEY_BITS-1:0]        granted_key;
  logic [BUCKET_DATA-1:0]     bucket_write;
  logic [BUCKET_DATA-1:0]     bucket_read;

  emp_bank_arbiter u_arbiter (
    .clk          (clk),
    .reset        (reset),
    .request      (head_request),
    .write_enable (write_enable),
    .grant        (grant)
  );

  always_comb begin
    granted_tag = '0;
    granted_row = '0;
    granted_key = '0;
    for (int lane = 0; lane < PORTS; lane++) begin
      granted_tag = granted_tag | (head_tag[lane] & {TAG_BITS{grant[lane]}});
      granted_row = granted_row | (head_row[lane] & {ROW_BITS{grant[lane]}});
      granted_key = granted_key | (head_key[lane] & {KEY_BITS{grant[lane]}});
    end
  end

  // A waiting lane always wins a grant unless the write goes first, so the
  // enable does not wait for the arbiter.
  assign access       = write_enable || |head_request;
  assign address      = write_enable ? write_row : granted_row;
  assign bucket_write = BUCKET_DATA'(write_data);

  emp_sram_256x128 u_sram_lo (
    .clk   (clk),
    .ce    (access),
    .we    (write_enable),
    .addr  (address),
    .wdata (bucket_write[HALF_BITS-1:0]),
    .rdata (bucket_read[HALF_BITS-1:0])
  );

  // With two ways the high macro holds no way and stays idle
  if (WAYS > 2) begin : g_hi_used
    emp_sram_256x128 u_sram_hi (
      .clk   (clk),
      .ce    (access),
      .we    (write_enable),
      .addr  (address),
      .wdata (bucket_write[BUCKET_DATA-1:HALF_BITS]),
      .rdata (bucket_read[BUCKET_DATA-1:HALF_BITS])
    );
  end else begin : g_hi_idle
    emp_sram_256x128 u_sram_hi (
      .clk   (clk),
      .ce    (1'b0),
      .we    (1'b0),
      .addr  ('0),
      .wdata ('0),
      .rdata (bucket_read[BUCKET_DATA-1:HALF_BITS])
    );
  end

  // Issue register
  logic [PORTS-1:0]    issue_lane;
  logic [TAG_BITS-1:0] issue_tag;
  logic [ROW_BITS-1:0] issue_row;
  logic [KEY_BITS-1:0] issue_key;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_lane <= '0;
    end else begin
      issue_lane <= grant;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag <= granted_tag;
    issue_row <= granted_row;
    issue_key <= granted_key;
  end

  // ==========================================================================
  // Raw read data (edge 5)
  // ==========================================================================

  // The raw register loads only after an enabled read, because the macro
  // output is unknown in every other cycle.
  logic                        raw_clk;
  logic [PORTS-1:0]            raw_lane;
  logic [TAG_BITS-1:0]         raw_tag;
  logic [ROW_BITS-1:0]         raw_row;
  logic [KEY_BITS-1:0]         raw_key;
  logic [WAYS*ENTRY_BITS-1:0]  raw_bucket;

  emp_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (|issue_lane),
    .test_mode (test_mode),
    .gated_clk (raw_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_lane <= '0;
    end else begin
      raw_lane <= issue_lane;
    end
  end

  always_ff @(posedge raw_clk) begin
    raw_tag    <= issue_tag;
    raw_row    <= issue_row;
    raw_key    <= issue_key;
    raw_bucket <= bucket_read[WAYS*ENTRY_BITS-1:0];
  end

  // ==========================================================================
  // Corrected entries (edge 6)
  // ==========================================================================

  logic [WAYS-1:0][DATA_BITS-1:0]   decoded;
  logic [WAYS-1:0]                  way_corrected;
  logic [WAYS-1:0]                  way_uncorrectable;
  logic [WAYS-1:0]                  way_usable;
  logic [WAYS-1:0][KEY_BITS-1:0]    way_key;
  logic [WAYS-1:0][ACTION_BITS-1:0] way_action;

  // An uncorrectable way is stored as not valid, so it never matches
  for (genvar way = 0; way < WAYS; way++) begin : g_decode
    emp_ecc_decode u_decode (
      .entry         (raw_bucket[way*ENTRY_BITS +: ENTRY_BITS]),
      .data          (decoded[way]),
      .corrected     (way_corrected[way]),
      .uncorrectable (way_uncorrectable[way])
    );

    assign way_usable[way] = decoded[way][0] && !way_uncorrectable[way];
    assign way_key[way]    = decoded[way][KEY_BITS:1];
    assign way_action[way] = decoded[way][DATA_BITS-1:KEY_BITS+1];
  end

  logic                              entry_clk;
  logic [PORTS-1:0]                  entry_lane;
  logic [TAG_BITS-1:0]               entry_tag;
  logic [ROW_BITS-1:0]               entry_row;
  logic [KEY_BITS-1:0]               entry_request_key;
  logic [WAYS-1:0]                   entry_usable;
  logic [WAYS-1:0][KEY_BITS-1:0]     entry_key;
  logic [WAYS-1:0][ACTION_BITS-1:0]  entry_action;
  logic                              entry_corrected;
  logic                              entry_error;

  emp_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (|raw_lane),
    .test_mode (test_mode),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_lane <= '0;
    end else begin
      entry_lane <= raw_lane;
    end
  end

  always_ff @(posedge entry_clk) begin
    entry_tag         <= raw_tag;
    entry_row         <= raw_row;
    entry_request_key <= raw_key;
    entry_usable      <= way_usable;
    entry_key         <= way_key;
    entry_action      <= way_action;
    entry_corrected   <= |way_corrected;
    entry_error       <= |way_uncorrectable;
  end

  // ==========================================================================
  // Compare and way select (edge 7, registered in the lane results)
  // ==========================================================================

  logic [WAYS-1:0]           way_hit;
  logic [WAYS-1:0]           way_first;
  logic [WAY_BITS-1:0]       hit_way;
  logic [ACTION_BITS-1:0]    hit_action;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_hit[way] = entry_usable[way] && (entry_key[way] == entry_request_key);
    end
  end

  // Lowest matching way, one-hot
  always_comb begin
    hit_way    = '0;
    hit_action = '0;
    for (int way = 0; way < WAYS; way++) begin
      way_first[way] = way_hit[way];
      for (int lower = 0; lower < way; lower++) begin
        if (way_hit[lower]) begin
          way_first[way] = 1'b0;
        end
      end
      hit_way    = hit_way | (WAY_BITS'(way) & {WAY_BITS{way_first[way]}});
      hit_action = hit_action | (entry_action[way] & {ACTION_BITS{way_first[way]}});
    end
  end

  assign result_lane          = entry_lane;
  assign result_tag           = entry_tag;
  assign result_hit           = |way_hit;
  assign result_action        = hit_action;
  assign result_location      = {BANK & {2{result_hit}}, entry_row & {ROW_BITS{result_hit}}, hit_way};
  assign result_ecc_corrected = entry_corrected;
  assign result_ecc_error     = entry_error;

endmodule

// ============================================================================
// emp_tb.sv
// Self-checking top-level testbench of the lookup pool
// ============================================================================

`timescale 1ns/1ps

module emp_tb;

  import emp_pkg::*;
  import emp_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam longint NEVER               = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int     MGMT_PERIOD_PS      = 4000;
  localparam real    CORE_DRIVE_NS       = 0.10;
  localparam real    CORE_SAMPLE_NS      = 0.08;
  localparam real    TEST_STEP_NS        = 0.05;
  localparam real    MGMT_DRIVE_NS       = 0.30;
  localparam real    MGMT_SAMPLE_NS      = 0.20;

  localparam int     RESET_ACT_EDGES     = 4;
  localparam int     CORE_RELEASE_MIN    = 16;
  localparam int     CORE_RELEASE_MAX    = 24;
  localparam int     MGMT_RELEASE_MAX    = 5;
  localparam int     PORT_CAPACITY       = 37;
  localparam int     PIPE_LATENCY        = 12;
  localparam int     LATENCY_LIMIT       = 13;
  localparam int     STAGING_ACK_SAMPLES = 4;
  localparam int     CORE_ACK_SAMPLES    = 18;
  localparam int     ACK_TIMEOUT         = 400;
  localparam int     BUCKETS             = SLICES * BANKS * ROWS;

  localparam logic [31:0] ENTRY_HI_MASK  = 32'h807F_FFFF;
  localparam logic [31:0] BUCKET_MASK    = 32'h0000_0FFF;
  localparam logic [31:0] OVERRIDE_MASK  = 32'h000F_00FF;
  localparam logic [31:0] PORT_CFG_MASK  = 32'h0000_017F;

  localparam int TRAFFIC_OFF    = 0;
  localparam int TRAFFIC_FULL   = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int READY_HIGH     = 0;
  localparam int READY_LOW      = 1;
  localparam int READY_RANDOM   = 2;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic clk        = 1'b0;
  logic rst_n      = 1'b0;
  logic mgmt_clk   = 1'b0;
  logic mgmt_rst_n = 1'b0;

  logic                     req_valid    [PORTS];
  logic                     req_ready    [PORTS];
  logic [BUCKET_BITS-1:0]   req_bucket   [PORTS];
  logic [KEY_BITS-1:0]      req_key      [PORTS];
  logic [HANDLE_BITS-1:0]   req_handle   [PORTS];
  logic                     rsp_valid    [PORTS];
  logic                     rsp_ready    [PORTS];
  logic [HANDLE_BITS-1:0]   rsp_handle   [PORTS];
  logic                     rsp_hit      [PORTS];
  logic [ACTION_BITS-1:0]   rsp_action   [PORTS];
  logic [LOCATION_BITS-1:0] rsp_location [PORTS];
  logic                     rsp_corrected[PORTS];
  logic                     rsp_error    [PORTS];

  logic              ctl_req   = 1'b0;
  logic              ctl_write = 1'b0;
  logic [7:0]        ctl_addr  = '0;
  logic [31:0]       ctl_wdata = '0;
  logic              ctl_ack;
  logic [31:0]       ctl_rdata;

  logic              scan_en   = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  emp_top dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .stage0_req_valid         (req_valid[0]),
    .stage0_req_ready         (req_ready[0]),
    .stage0_req_bucket        (req_bucket[0]),
    .stage0_req_key           (req_key[0]),
    .stage0_req_handle        (req_handle[0]),
    .stage0_rsp_valid         (rsp_valid[0]),
    .stage0_rsp_ready         (rsp_ready[0]),
    .stage0_rsp_handle        (rsp_handle[0]),
    .stage0_rsp_hit           (rsp_hit[0]),
    .stage0_rsp_action        (rsp_action[0]),
    .stage0_rsp_location      (rsp_location[0]),
    .stage0_rsp_ecc_corrected (rsp_corrected[0]),
    .stage0_rsp_ecc_error     (rsp_error[0]),
    .stage1_req_valid         (req_valid[1]),
    .stage1_req_ready         (req_ready[1]),
    .stage1_req_bucket        (req_bucket[1]),
    .stage1_req_key           (req_key[1]),
    .stage1_req_handle        (req_handle[1]),
    .stage1_rsp_valid         (rsp_valid[1]),
    .stage1_rsp_ready         (rsp_ready[1]),
    .stage1_rsp_handle        (rsp_handle[1]),
    .stage1_rsp_hit           (rsp_hit[1]),
    .stage1_rsp_action        (rsp_action[1]),
    .stage1_rsp_location      (rsp_location[1]),
    .stage1_rsp_ecc_corrected (rsp_corrected[1]),
    .stage1_rsp_ecc_error     (rsp_error[1]),
    .stage2_req_valid         (req_valid[2]),
    .stage2_req_ready         (req_ready[2]),
    .stage2_req_bucket        (req_bucket[2]),
    .stage2_req_key           (req_key[2]),
    .stage2_req_handle        (req_handle[2]),
    .stage2_rsp_valid         (rsp_valid[2]),
    .stage2_rsp_ready         (rsp_ready[2]),
    .stage2_rsp_handle        (rsp_handle[2]),
    .stage2_rsp_hit           (rsp_hit[2]),
    .stage2_rsp_action        (rsp_action[2]),
    .stage2_rsp_location      (rsp_location[2]),
    .stage2_rsp_ecc_corrected (rsp_corrected[2]),
    .stage2_rsp_ecc_error     (rsp_error[2]),
    .stage3_req_valid         (req_valid[3]),
    .stage3_req_ready         (req_ready[3]),
    .stage3_req_bucket        (req_bucket[3]),
    .stage3_req_key           (req_key[3]),
    .stage3_req_handle        (req_handle[3]),
    .stage3_rsp_valid         (rsp_valid[3]),
    .stage3_rsp_ready         (rsp_ready[3]),
    .stage3_rsp_handle        (rsp_handle[3]),
    .stage3_rsp_hit           (rsp_hit[3]),
    .stage3_rsp_action        (rsp_action[3]),
    .stage3_rsp_location      (rsp_location[3]),
    .stage3_rsp_ecc_corrected (rsp_corrected[3]),
    .stage3_rsp_ecc_error     (rsp_error[3]),
    .mgmt_clk                 (mgmt_clk),
    .mgmt_rst_n               (mgmt_rst_n),
    .ctl_req                  (ctl_req),
    .ctl_write                (ctl_write),
    .ctl_addr                 (ctl_addr),
    .ctl_wdata                (ctl_wdata),
    .ctl_ack                  (ctl_ack),
    .ctl_rdata                (ctl_rdata),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test_name;
  int     seed;
  int     errors;
  longint stop_cycle;
  real    period_ns;
  int     period_ps;

  // Core timeline
  longint cycle;
  bit     core_in_reset;
  bit     core_flush_pending;
  longint core_fall_cycle;
  longint core_fall_ps;
  longint core_rise_ps;

  // Management timeline
  longint mgmt_cycle;
  bit     mgmt_in_reset;
  longint mgmt_fall_cycle;
  longint mgmt_release_cycle;
  longint mgmt_rise_ps;
  int     mgmt_reset_count;
  bit     core_access_abandoned;
  event   mgmt_sampled;

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct packed {
    logic [BUCKET_BITS-1:0] bucket;
    logic [KEY_BITS-1:0]    key;
    logic [HANDLE_BITS-1:0] handle;
    longint                 accept_ps;
    longint                 accept_cycle;
  } request_t;

  typedef struct packed {
    port_cfg_t cfg;
    longint    start_ps;
    longint    ack_ps;
    int        serial;
  } cfg_version_t;

  typedef struct packed {
    logic [BUCKET_DATA-1:0] image;
    longint                 start_ps;
    longint                 ack_ps;
    int                     serial;
  } bucket_version_t;

  request_t        pending     [PORTS][$];
  cfg_version_t    cfg_hist    [PORTS][$];
  bucket_version_t bucket_hist [BUCKETS][$];
  bit              bucket_known[BUCKETS];
  logic [KEY_BITS-1:0] bucket_keys [BUCKETS][$];
  int              serial_count;
  int              min_cfg_serial    [PORTS];
  int              min_bucket_serial [PORTS][BUCKETS];

  // Votes on which version a result matched, to settle an abandoned access
  bit              voting;
  longint          vote_from_ps;
  int              votes [int];

  // Staging registers as software wrote them
  logic [31:0]     staged       [10];
  bit              staged_known [10];

  // Stage port traffic
  int              traffic        [PORTS];
  int              valid_pct      [PORTS];
  int              ready_mode     [PORTS];
  int              ready_pct      [PORTS];
  int              special_key_pct;
  logic [BUCKET_BITS-1:0] pool_address [PORTS][$];
  int              pool_bucket    [PORTS][$];
  logic [BUCKET_BITS-1:0] pool_free_mask [PORTS];

  // Port checks
  bit              head_seen          [PORTS];
  bit              held               [PORTS];
  logic [55:0]     held_fields        [PORTS];
  bit              ready_forbidden    [PORTS];
  longint          expect_ready_cycle [PORTS];
  bit              await_first        [PORTS];
  longint          accepted           [PORTS];
  longint          returned           [PORTS];
  bit              strict_latency;
  int              latency_max;
  int              corrected_seen [2];
  int              error_seen     [2];

  // ==========================================================================
  // Failure report and watchdog
  // ==========================================================================

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("[%0t] ERROR %s", $realtime, message);
    if (stop_cycle == 0)
      stop_cycle = cycle + 200;
  endfunction

  initial begin : watchdog
    #(400_000.0);
    fail("watchdog: run did not finish");
    $finish;
  end

  final begin
    if (errors != 0) begin
      $error("%0d check(s) failed in %s", errors, test_name);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8333;
    period_ps = int'($rtoi(period_ns * 1000.0 + 0.5));
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // The management clock starts at an odd phase to the core clock
  initial begin : management_clock
    #(1.37);
    forever begin
      mgmt_clk = 1'b1;
      #(MGMT_PERIOD_PS / 2000.0);
      mgmt_clk = 1'b0;
      #(MGMT_PERIOD_PS / 2000.0);
    end
  end

  task automatic wait_core(int count);
    repeat (count) @(posedge clk);
    #(TEST_STEP_NS);
  endtask

  task automatic wait_mgmt(int count);
    repeat (count) @(posedge mgmt_clk);
    #(TEST_STEP_NS);
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic logic [31:0] cfg_word(port_cfg_t cfg);
    return {23'h0, cfg.enable, 1'b0, cfg.size, cfg.base};
  endfunction

  function automatic port_cfg_t make_cfg(int base, int size, bit enable);
    port_cfg_t cfg;
    cfg.base = 4'(base);
    cfg.size = 3'(size);
    cfg.enable = enable;
    return cfg;
  endfunction

  function automatic port_cfg_t reset_cfg(int p);
    return make_cfg(4 * p, int'(CFG_RESET_SIZE), 1'b0);
  endfunction

  function automatic port_cfg_t current_cfg(int p);
    return cfg_hist[p][cfg_hist[p].size() - 1].cfg;
  endfunction

  function automatic logic [BUCKET_DATA-1:0] latest_image(int b);
    return bucket_hist[b][bucket_hist[b].size() - 1].image;
  endfunction

  function automatic bit cfg_visible(int p, int index, longint from_ps, longint to_ps);
    if (cfg_hist[p][index].start_ps > to_ps)
      return 1'b0;
    for (int j = index + 1; j < cfg_hist[p].size(); j++)
      if (cfg_hist[p][j].ack_ps < from_ps)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit bucket_visible(int b, int index, longint from_ps, longint to_ps);
    if (bucket_hist[b][index].start_ps > to_ps)
      return 1'b0;
    for (int j = index + 1; j < bucket_hist[b].size(); j++)
      if (bucket_hist[b][j].ack_ps < from_ps)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void push_bucket(int b, logic [BUCKET_DATA-1:0] image, longint start_ps, longint ack_ps);
    bucket_version_t version;
    version.image = image;
    version.start_ps = start_ps;
    version.ack_ps = ack_ps;
    serial_count++;
    version.serial = serial_count;
    bucket_hist[b].push_back(version);
    if (bucket_hist[b].size() > 5)
      void'(bucket_hist[b].pop_front());
  endfunction

  function automatic void push_cfg(int p, port_cfg_t cfg, longint start_ps, longint ack_ps);
    cfg_version_t version;
    version.cfg = cfg;
    version.start_ps = start_ps;
    version.ack_ps = ack_ps;
    serial_count++;
    version.serial = serial_count;
    cfg_hist[p].push_back(version);
    if (cfg_hist[p].size() > 5)
      void'(cfg_hist[p].pop_front());
  endfunction

  function automatic int find_bucket_version(int b, int serial);
    for (int i = 0; i < bucket_hist[b].size(); i++)
      if (bucket_hist[b][i].serial == serial)
        return i;
    return -1;
  endfunction

  function automatic int find_cfg_version(int p, int serial);
    for (int i = 0; i < cfg_hist[p].size(); i++)
      if (cfg_hist[p][i].serial == serial)
        return i;
    return -1;
  endfunction

  // Every result is matched against each bank group and bucket version that the request could
  // have seen between its acceptance and now. Per port, a later result may never see an older
  // version than an earlier one did.
  function automatic bit match_result(int p, request_t request, result_t got, output result_t expected,
                                      output int alternatives);
    longint  to_ps;
    bit      found;
    int      low_cfg;
    int      low_bucket;
    int      match_bucket;
    bit      one_bucket;
    int      vote_serial;
    logic [11:0] place;
    int      b;
    result_t candidate;
    to_ps = now_ps();
    found = 1'b0;
    alternatives = 0;
    expected = '0;
    low_cfg = 32'h7FFF_FFFF;
    low_bucket = 32'h7FFF_FFFF;
    match_bucket = -1;
    one_bucket = 1'b1;
    vote_serial = -1;
    for (int ci = 0; ci < cfg_hist[p].size(); ci++) begin
      if (!cfg_hist[p][ci].cfg.enable || cfg_hist[p][ci].serial < min_cfg_serial[p])
        continue;
      if (!cfg_visible(p, ci, request.accept_ps, to_ps))
        continue;
      place = group_map(cfg_hist[p][ci].cfg, request.bucket);
      b = int'(place);
      for (int vi = 0; vi < bucket_hist[b].size(); vi++) begin
        if (bucket_hist[b][vi].serial < min_bucket_serial[p][b])
          continue;
        if (!bucket_visible(b, vi, request.accept_ps, to_ps))
          continue;
        candidate = bucket_lookup(bucket_hist[b][vi].image, request.key, place[11:8], place[7:0]);
        if (alternatives == 0)
          expected = candidate;
        alternatives++;
        if (candidate == got) begin
          if (!found)
            vote_serial = bucket_hist[b][vi].serial;
          else if (vote_serial != bucket_hist[b][vi].serial)
            vote_serial = -1;
          found = 1'b1;
          if (cfg_hist[p][ci].serial < low_cfg)
            low_cfg = cfg_hist[p][ci].serial;
          if (bucket_hist[b][vi].serial < low_bucket)
            low_bucket = bucket_hist[b][vi].serial;
          if (match_bucket < 0)
            match_bucket = b;
          else if (match_bucket != b)
            one_bucket = 1'b0;
        end
      end
    end
    if (found) begin
      if (low_cfg > min_cfg_serial[p])
        min_cfg_serial[p] = low_cfg;
      if (one_bucket && low_bucket > min_bucket_serial[p][match_bucket])
        min_bucket_serial[p][match_bucket] = low_bucket;
      if (voting && vote_serial >= 0 && request.accept_ps >= vote_from_ps) begin
        if (votes.exists(vote_serial))
          votes[vote_serial]++;
        else
          votes[vote_serial] = 1;
      end
    end
    return found;
  endfunction

  function automatic void reset_port_model(int p);
    pending[p].delete();
    head_seen[p] = 1'b0;
    held[p] = 1'b0;
    ready_forbidden[p] = 1'b1;
    expect_ready_cycle[p] = 0;
    min_cfg_serial[p] = 0;
    for (int b = 0; b < BUCKETS; b++)
      min_bucket_serial[p][b] = 0;
  endfunction

  // A core reset returns every port to its reset group with the enable clear. A configuration
  // write still open may land after the reset, so it is kept as a later version.
  function automatic void flush_core_model();
    cfg_version_t open_write;
    bit has_open;
    for (int p = 0; p < PORTS; p++) begin
      has_open = 1'b0;
      if (cfg_hist[p].size() != 0 && cfg_hist[p][cfg_hist[p].size() - 1].ack_ps == NEVER) begin
        open_write = cfg_hist[p][cfg_hist[p].size() - 1];
        has_open = 1'b1;
      end
      reset_port_model(p);
      cfg_hist[p].delete();
      push_cfg(p, reset_cfg(p), 0, 0);
      if (has_open)
        cfg_hist[p].push_back(open_write);
    end
  endfunction

  // ==========================================================================
  // Request pools
  // ==========================================================================

  function automatic void build_pool(int p, port_cfg_t first, port_cfg_t second);
    logic [BUCKET_BITS-1:0] address;
    logic [11:0] other;
    int k;
    pool_address[p].delete();
    pool_bucket[p].delete();
    k = group_size(first.size);
    if (group_size(second.size) > k)
      k = group_size(second.size);
    pool_free_mask[p] = (k + 8 >= BUCKET_BITS) ? '0 : BUCKET_BITS'(12'hFFF << (k + 8));
    for (int b = 0; b < BUCKETS; b++) begin
      if (!bucket_known[b] || !in_group(first, 4'(b >> 8)))
        continue;
      address = group_address(first, 4'(b >> 8), 8'(b));
      if (int'(group_map(first, address)) != b)
        fail($sformatf("bench map inverse broken for bucket %03h", b));
      other = group_map(second, address);
      if (!bucket_known[int'(other)])
        continue;
      pool_address[p].push_back(address);
      pool_bucket[p].push_back(b);
    end
  endfunction

  function automatic void use_pool(int p);
    build_pool(p, current_cfg(p), current_cfg(p));
  endfunction

  function automatic logic [KEY_BITS-1:0] random_key();
    return KEY_BITS'({$urandom, $urandom});
  endfunction

  function automatic bit pick_request(int p, output logic [BUCKET_BITS-1:0] bucket, output logic [KEY_BITS-1:0] key);
    int index;
    int b;
    int roll;
    int version;
    logic [BUCKET_DATA-1:0] image;
    bucket = '0;
    key = '0;
    if (pool_address[p].size() == 0)
      return 1'b0;
    index = $urandom_range(pool_address[p].size() - 1);
    bucket = pool_address[p][index] | (BUCKET_BITS'($urandom) & pool_free_mask[p]);
    b = pool_bucket[p][index];
    roll = $urandom_range(99);
    if (roll < special_key_pct && bucket_keys[b].size() != 0)
      key = bucket_keys[b][$urandom_range(bucket_keys[b].size() - 1)];
    else if (roll < special_key_pct + 60) begin
      version = bucket_hist[b].size() - 1;
      if (version > 0 && $urandom_range(3) == 0)
        version--;
      image = bucket_hist[b][version].image;
      key = image[ENTRY_BITS * $urandom_range(STAGED_WAYS - 1) + 1 +: KEY_BITS];
      if ($urandom_range(9) == 0)
        key[$urandom_range(KEY_BITS - 1)] ^= 1'b1;
    end else
      key = random_key();
    return 1'b1;
  endfunction

  // ==========================================================================
  // Stage ports
  // ==========================================================================

  function automatic void drive_ports();
    logic [BUCKET_BITS-1:0] bucket;
    logic [KEY_BITS-1:0] key;
    bit valid;
    for (int p = 0; p < PORTS; p++) begin
      valid = 1'b0;
      if (traffic[p] == TRAFFIC_FULL)
        valid = 1'b1;
      else if (traffic[p] == TRAFFIC_RANDOM)
        valid = $urandom_range(99) < valid_pct[p];
      if (valid)
        valid = pick_request(p, bucket, key);
      if (!valid) begin
        bucket = BUCKET_BITS'($urandom);
        key = random_key();
      end
      req_valid[p] = valid;
      req_bucket[p] = bucket;
      req_key[p] = key;
      req_handle[p] = HANDLE_BITS'($urandom);
      case (ready_mode[p])
        READY_HIGH: rsp_ready[p] = 1'b1;
        READY_LOW:  rsp_ready[p] = 1'b0;
        default:    rsp_ready[p] = $urandom_range(99) < ready_pct[p];
      endcase
    end
  endfunction

  function automatic void check_result(int p, logic [55:0] fields);
    request_t request;
    result_t  got;
    result_t  expected;
    int       alternatives;
    int       latency;
    if (pending[p].size() == 0) begin
      fail($sformatf("port %0d: result with no request outstanding (handle %06h)", p, fields[55:32]));
      return;
    end
    if (head_seen[p])
      return;
    head_seen[p] = 1'b1;
    request = pending[p][0];
    latency = int'(cycle - request.accept_cycle);
    if (latency > latency_max)
      latency_max = latency;
    if (strict_latency && latency != PIPE_LATENCY)
      fail($sformatf("port %0d: latency %0d cycles, expected %0d (handle %06h)", p, latency, PIPE_LATENCY,
                     request.handle));
    got = result_t'(fields[31:0]);
    if (fields[55:32] != request.handle)
      fail($sformatf("port %0d: handle %06h, expected %06h (bucket %03h key %010h)", p, fields[55:32],
                     request.handle, request.bucket, request.key));
    else if (!match_result(p, request, got, expected, alternatives)) begin
      if (alternatives == 0)
        fail($sformatf("port %0d: bench looked up a bucket it never wrote (address %03h)", p, request.bucket));
      else
        fail($sformatf("port %0d handle %06h address %03h key %010h: got hit %0d action %04h location %04h flags %0d%0d, expected hit %0d action %04h location %04h flags %0d%0d (%0d choices)",
                       p, request.handle, request.bucket, request.key, got.hit, got.action, got.location,
                       got.corrected, got.error, expected.hit, expected.action, expected.location,
                       expected.corrected, expected.error, alternatives));
    end
    if (got.corrected)
      corrected_seen[got.hit]++;
    if (got.error)
      error_seen[got.hit]++;
  endfunction

  function automatic void sample_ports();
    logic [55:0] fields;
    bit quiet;
    request_t request;
    if (core_flush_pending && cycle >= core_fall_cycle + RESET_ACT_EDGES) begin
      core_flush_pending = 1'b0;
      flush_core_model();
    end
    if (cycle < RESET_ACT_EDGES)
      return;
    quiet = core_in_reset && cycle >= core_fall_cycle + RESET_ACT_EDGES;
    for (int p = 0; p < PORTS; p++) begin
      fields = {rsp_handle[p], rsp_hit[p], rsp_action[p], rsp_location[p], rsp_corrected[p], rsp_error[p]};
      if (!rsp_valid[p] && fields != '0)
        fail($sformatf("port %0d: result fields %014h while rsp_valid is low", p, fields));
      if (quiet && (req_ready[p] || rsp_valid[p]))
        fail($sformatf("port %0d: req_ready %0d rsp_valid %0d while the core is in reset", p, req_ready[p],
                       rsp_valid[p]));
      if (ready_forbidden[p] && req_ready[p])
        fail($sformatf("port %0d: req_ready high before the port was enabled", p));
      if (expect_ready_cycle[p] != 0 && cycle >= expect_ready_cycle[p]) begin
        if (!req_ready[p])
          fail($sformatf("port %0d: req_ready still low after the enable was acknowledged", p));
        expect_ready_cycle[p] = 0;
      end
      if (await_first[p] && req_ready[p]) begin
        if (!req_valid[p])
          fail($sformatf("port %0d: bench had no request ready in the first cycle", p));
        await_first[p] = 1'b0;
      end
      if (held[p]) begin
        if (!rsp_valid[p])
          fail($sformatf("port %0d: rsp_valid fell before the result transferred", p));
        else if (fields != held_fields[p])
          fail($sformatf("port %0d: result changed while stalled (%014h to %014h)", p, held_fields[p], fields));
      end
      if (rsp_valid[p])
        check_result(p, fields);
      held[p] = 1'b0;
      if (rsp_valid[p] && rsp_ready[p]) begin
        if (pending[p].size() != 0)
          void'(pending[p].pop_front());
        head_seen[p] = 1'b0;
        returned[p]++;
      end else if (rsp_valid[p]) begin
        held[p] = 1'b1;
        held_fields[p] = fields;
      end
      if (req_valid[p] && req_ready[p]) begin
        request.bucket = req_bucket[p];
        request.key = req_key[p];
        request.handle = req_handle[p];
        request.accept_ps = now_ps() + longint'(CORE_SAMPLE_NS * 1000.0);
        request.accept_cycle = cycle + 1;
        pending[p].push_back(request);
        accepted[p]++;
        if (pending[p].size() > PORT_CAPACITY && ready_mode[p] == READY_LOW && returned[p] == 0)
          fail($sformatf("port %0d: accepted more than %0d requests with its result port stalled", p,
                         PORT_CAPACITY));
      end
    end
  endfunction

  initial begin : core_cycle
    forever begin
      @(posedge clk);
      cycle++;
      if (stop_cycle != 0 && cycle >= stop_cycle)
        $finish;
      #(CORE_DRIVE_NS);
      drive_ports();
      #(real'(period_ps) / 1000.0 - CORE_DRIVE_NS - CORE_SAMPLE_NS);
      sample_ports();
    end
  end

  // ==========================================================================
  // Control port
  // ==========================================================================

  function automatic bit is_core_register(logic [7:0] addr);
    return addr == REG_COMMIT || (addr >= REG_PORT_CFG && addr < REG_PORT_CFG + 8'(PORTS));
  endfunction

  function automatic bit is_staging_register(logic [7:0] addr);
    return addr <= REG_OVERRIDE;
  endfunction

  function automatic logic [31:0] staging_mask(int index);
    if (index == 8)
      return BUCKET_MASK;
    if (index == 9)
      return OVERRIDE_MASK;
    return index[0] ? ENTRY_HI_MASK : 32'hFFFF_FFFF;
  endfunction

  function automatic entries_t staged_entries();
    entries_t entries;
    for (int w = 0; w < STAGED_WAYS; w++)
      entries[w] = {staged[2*w+1][22:8], staged[2*w+1][7:0], staged[2*w], staged[2*w+1][31]};
    return entries;
  endfunction

  function automatic logic [BUCKET_DATA-1:0] staged_image();
    return bucket_image(staged_entries(), staged[9][7:0], staged[9][19:16]);
  endfunction

  function automatic int staged_bucket();
    return int'(staged[8][11:0]);
  endfunction

  // Read value that the register map gives, or X where software cannot know it
  function automatic logic [31:0] expected_read(logic [7:0] addr);
    if (is_staging_register(addr))
      return staged_known[addr] ? staged[addr] : 'x;
    if (addr >= REG_PORT_CFG && addr < REG_PORT_CFG + 8'(PORTS))
      return cfg_word(current_cfg(int'(addr - REG_PORT_CFG)));
    return '0;
  endfunction

  initial begin : mgmt_monitor
    bit last_ack;
    bit last_req;
    bit exempt;
    last_ack = 1'b0;
    last_req = 1'b0;
    forever begin
      @(posedge mgmt_clk);
      mgmt_cycle++;
      #(MGMT_PERIOD_PS / 1000.0 - MGMT_SAMPLE_NS);
      if (mgmt_cycle >= RESET_ACT_EDGES) begin
        if (!ctl_ack && ctl_rdata != '0)
          fail($sformatf("ctl_rdata %08h while ctl_ack is low", ctl_rdata));
        if (mgmt_in_reset && mgmt_cycle >= mgmt_fall_cycle + RESET_ACT_EDGES && ctl_ack)
          fail("ctl_ack high while the management logic is in reset");
        exempt = mgmt_in_reset || mgmt_cycle <= mgmt_release_cycle + MGMT_RELEASE_MAX + 1;
        if (!exempt && ctl_ack && !last_ack && !last_req)
          fail("ctl_ack rose without a request");
        if (!exempt && !ctl_ack && last_ack && last_req)
          fail("ctl_ack fell while ctl_req was high");
      end
      last_ack = ctl_ack;
      last_req = ctl_req;
      -> mgmt_sampled;
    end
  end

  // Scoreboard effects of an access, at its request and at its acknowledge
  function automatic int access_begin(bit write, logic [7:0] addr, logic [31:0] wdata, longint raise_ps);
    int p;
    port_cfg_t cfg;
    if (!write)
      return -1;
    if (addr == REG_COMMIT) begin
      push_bucket(staged_bucket(), staged_image(), raise_ps, NEVER);
      return serial_count;
    end
    if (addr >= REG_PORT_CFG && addr < REG_PORT_CFG + 8'(PORTS)) begin
      p = int'(addr - REG_PORT_CFG);
      cfg = port_cfg_t'({wdata[3:0], wdata[6:4], wdata[8]});
      push_cfg(p, cfg, raise_ps, NEVER);
      if (cfg.enable)
        ready_forbidden[p] = 1'b0;
      return serial_count;
    end
    if (is_staging_register(addr))
      staged_known[addr] = 1'b0;
    return -1;
  endfunction

  function automatic void access_end(bit write, logic [7:0] addr, logic [31:0] wdata, longint ack_ps, int serial);
    int p;
    int b;
    int index;
    if (!write)
      return;
    if (addr == REG_COMMIT) begin
      b = staged_bucket();
      index = find_bucket_version(b, serial);
      if (index >= 0)
        bucket_hist[b][index].ack_ps = ack_ps;
      bucket_known[b] = 1'b1;
    end else if (addr >= REG_PORT_CFG && addr < REG_PORT_CFG + 8'(PORTS)) begin
      p = int'(addr - REG_PORT_CFG);
      index = find_cfg_version(p, serial);
      if (index >= 0) begin
        cfg_hist[p][index].ack_ps = ack_ps;
        if (!cfg_hist[p][index].cfg.enable)
          ready_forbidden[p] = 1'b1;
      end
    end else if (is_staging_register(addr)) begin
      staged[addr] = wdata & staging_mask(int'(addr));
      staged_known[addr] = 1'b1;
    end
  endfunction

  // One four-phase access. It returns done = 0 when a management reset abandons it.
  task automatic ctl_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, output int serial,
                            output longint raise_ps, output longint ack_ps);
    int     samples;
    int     resets_at_start;
    int     bound;
    bit     core_reg;
    bit     settled;
    done = 1'b0;
    rdata = '0;
    ack_ps = NEVER;
    core_reg = is_core_register(addr);
    resets_at_start = mgmt_reset_count;

    @(posedge mgmt_clk);
    #(MGMT_DRIVE_NS);
    ctl_req = 1'b1;
    ctl_write = write;
    ctl_addr = addr;
    ctl_wdata = wdata;
    raise_ps = now_ps();
    serial = access_begin(write, addr, wdata, raise_ps);
    settled = !core_in_reset && raise_ps >= core_rise_ps + longint'(CORE_RELEASE_MAX + 4) * period_ps
              && !core_access_abandoned
              && raise_ps >= mgmt_rise_ps + longint'(MGMT_RELEASE_MAX + 1) * MGMT_PERIOD_PS;

    // Wait for the acknowledge
    samples = 0;
    forever begin
      @(mgmt_sampled);
      samples++;
      if (mgmt_reset_count != resets_at_start) begin
        if (core_reg)
          core_access_abandoned = 1'b1;
        if (write && is_staging_register(addr))
          staged_known[addr] = 1'b0;
        return;
      end
      if (ctl_ack)
        break;
      if (samples > ACK_TIMEOUT) begin
        fail($sformatf("control access to %02h: no ctl_ack", addr));
        ctl_req = 1'b0;
        return;
      end
    end
    ack_ps = now_ps() - longint'(MGMT_PERIOD_PS) + longint'(MGMT_SAMPLE_NS * 1000.0);
    rdata = ctl_rdata;
    bound = core_reg ? CORE_ACK_SAMPLES : STAGING_ACK_SAMPLES;
    if ((!core_reg || (settled && core_fall_ps < raise_ps)) && samples > bound)
      fail($sformatf("control access to %02h: ctl_ack after %0d cycles", addr, samples - 1));
    if (core_reg && core_fall_ps >= 0 && raise_ps > core_fall_ps + longint'(RESET_ACT_EDGES + 1) * period_ps
        && (core_in_reset || ack_ps < core_rise_ps + longint'(CORE_RELEASE_MIN) * period_ps))
      fail($sformatf("control access to %02h completed while the core was in reset", addr));
    if (core_reg)
      core_access_abandoned = 1'b0;
    access_end(write, addr, wdata, ack_ps, serial);

    // Release the request
    @(posedge mgmt_clk);
    #(MGMT_DRIVE_NS);
    ctl_req = 1'b0;
    ctl_write = 1'($urandom);
    ctl_addr = 8'($urandom);
    ctl_wdata = $urandom;
    samples = 0;
    forever begin
      @(mgmt_sampled);
      samples++;
      if (mgmt_reset_count != resets_at_start || !ctl_ack)
        break;
      if (!write && ctl_rdata != rdata)
        fail($sformatf("ctl_rdata changed from %08h to %08h while ctl_ack was high", rdata, ctl_rdata));
      if (samples > ACK_TIMEOUT) begin
        fail($sformatf("control access to %02h: ctl_ack stuck high", addr));
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          done;
    int          serial;
    longint      raise_ps;
    longint      ack_ps;
    ctl_access(1'b1, addr, data, rdata, done, serial, raise_ps, ack_ps);
    if (!done)
      fail($sformatf("write to %02h did not complete", addr));
  endtask

  task automatic read_register(logic [7:0] addr, output logic [31:0] data);
    bit          done;
    int          serial;
    longint      raise_ps;
    longint      ack_ps;
    ctl_access(1'b0, addr, 32'h0, data, done, serial, raise_ps, ack_ps);
    if (!done)
      fail($sformatf("read of %02h did not complete", addr));
  endtask

  task automatic read_check(logic [7:0] addr);
    logic [31:0] data;
    logic [31:0] expected;
    read_register(addr, data);
    expected = expected_read(addr);
    if (!$isunknown(expected) && data !== expected)
      fail($sformatf("read of %02h returned %08h, expected %08h", addr, data, expected));
  endtask

  // Unlisted bits carry noise, because the register map makes them ignore writes
  task automatic stage(int index, logic [31:0] value);
    logic [31:0] mask;
    mask = staging_mask(index);
    if (staged_known[index] && staged[index] == (value & mask))
      return;
    write_register(8'(index), (value & mask) | ($urandom & ~mask));
  endtask

  task automatic set_port(int p, port_cfg_t cfg);
    write_register(REG_PORT_CFG + 8'(p), cfg_word(cfg) | ($urandom & ~PORT_CFG_MASK));
  endtask

  task automatic commit();
    write_register(REG_COMMIT, $urandom);
  endtask

  task automatic write_bucket(int bank, int row, entries_t entries, logic [7:0] check, logic [3:0] mask);
    for (int w = 0; w < STAGED_WAYS; w++) begin
      stage(2 * w, entries[w][32:1]);
      stage(2 * w + 1, {entries[w][0], 8'h00, entries[w][55:41], entries[w][40:33]});
    end
    stage(8, {20'h0, 4'(bank), 8'(row)});
    stage(9, {12'h0, mask, 8'h00, check});
    commit();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse(int length);
    @(posedge clk);
    #(CORE_DRIVE_NS);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_fall_cycle = cycle;
    core_fall_ps = now_ps();
    core_flush_pending = 1'b1;
    repeat (length) @(posedge clk);
    #(CORE_DRIVE_NS);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_rise_ps = now_ps();
  endtask

  // The host is reset with the pool, so its request drops too
  task automatic mgmt_reset_pulse(int length);
    @(posedge mgmt_clk);
    #(MGMT_DRIVE_NS);
    mgmt_rst_n = 1'b0;
    ctl_req = 1'b0;
    mgmt_in_reset = 1'b1;
    mgmt_fall_cycle = mgmt_cycle;
    mgmt_reset_count++;
    repeat (length) @(posedge mgmt_clk);
    #(MGMT_DRIVE_NS);
    mgmt_rst_n = 1'b1;
    mgmt_in_reset = 1'b0;
    mgmt_release_cycle = mgmt_cycle;
    mgmt_rise_ps = now_ps();
  endtask

  // ==========================================================================
  // Setup helpers
  // ==========================================================================

  task automatic bring_up();
    wait_mgmt(8);
    if ($urandom_range(1)) begin
      @(posedge mgmt_clk);
      #(MGMT_DRIVE_NS);
      mgmt_rst_n = 1'b1;
      mgmt_in_reset = 1'b0;
      mgmt_rise_ps = now_ps();
      mgmt_release_cycle = mgmt_cycle;
      wait_core(7);
      @(posedge clk);
      #(CORE_DRIVE_NS);
      rst_n = 1'b1;
      core_in_reset = 1'b0;
      core_rise_ps = now_ps();
    end else begin
      @(posedge clk);
      #(CORE_DRIVE_NS);
      rst_n = 1'b1;
      core_in_reset = 1'b0;
      core_rise_ps = now_ps();
      wait_mgmt(2);
      @(posedge mgmt_clk);
      #(MGMT_DRIVE_NS);
      mgmt_rst_n = 1'b1;
      mgmt_in_reset = 1'b0;
      mgmt_rise_ps = now_ps();
      mgmt_release_cycle = mgmt_cycle;
    end
    wait_core(CORE_RELEASE_MAX + 4);
    wait_mgmt(MGMT_RELEASE_MAX + 1);

    // Staging
    for (int index = 0; index < 10; index++)
      stage(index, index == 9 ? 32'h0 : $urandom);
  endtask

  function automatic logic [DATA_BITS-1:0] random_entry(int valid_pct);
    if ($urandom_range(19) == 0)
      return '0;
    return {ACTION_BITS'($urandom), random_key(), 1'($urandom_range(99) < valid_pct)};
  endfunction

  // Writes rows of the given banks, changing only a few staging registers from one bucket to the
  // next to keep setup short
  task automatic write_tables(logic [15:0] banks, int rows, int valid_pct, int duplicate_pct);
    entries_t entries;
    int row;
    int way;
    int other;
    for (int g = 0; g < SLICES * BANKS; g++) begin
      if (!banks[g])
        continue;
      for (int r = 0; r < rows; r++) begin
        row = $urandom_range(ROWS - 1);
        for (int tries = 0; tries < 8 && bucket_known[g * ROWS + row]; tries++)
          row = $urandom_range(ROWS - 1);
        entries = staged_entries();
        way = $urandom_range(STAGED_WAYS - 1);
        entries[way] = random_entry(valid_pct);
        other = $urandom_range(STAGED_WAYS - 1);
        entries[other][32:1] = $urandom;
        if ($urandom_range(99) < duplicate_pct) begin
          other = $urandom_range(STAGED_WAYS - 1);
          entries[other][KEY_BITS:1] = entries[way][KEY_BITS:1];
          entries[other][0] = 1'($urandom);
        end
        write_bucket(g, row, entries, 8'h00, 4'h0);
      end
    end
  endtask

  task automatic enable_port(int p, port_cfg_t cfg);
    set_port(p, cfg);
    use_pool(p);
  endtask

  task automatic drain(int timeout = 3000);
    int waited;
    bit busy;
    for (int p = 0; p < PORTS; p++) begin
      traffic[p] = TRAFFIC_OFF;
      ready_mode[p] = READY_HIGH;
    end
    waited = 0;
    do begin
      wait_core(1);
      waited++;
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (pending[p].size() != 0)
          busy = 1'b1;
    end while (busy && waited < timeout);
    if (busy)
      fail("results still missing after the drain time");
    wait_core(4);
  endtask

  task automatic set_traffic(int mode, int valid, int ready, int ready_percent);
    for (int p = 0; p < PORTS; p++) begin
      traffic[p] = mode;
      valid_pct[p] = valid;
      ready_mode[p] = ready;
      ready_pct[p] = ready_percent;
    end
  endtask

  task automatic count_window(int length, output longint counts [PORTS]);
    longint start [PORTS];
    for (int p = 0; p < PORTS; p++)
      start[p] = accepted[p];
    wait_core(length);
    for (int p = 0; p < PORTS; p++)
      counts[p] = accepted[p] - start[p];
  endtask

  // ==========================================================================
  // Reference tables
  // ==========================================================================

  logic [15:0] interleave_table [5 * 4096];
  logic [63:0] ecc_table        [4096];

  task automatic check_reference_tables();
    logic [11:0] place;
    logic [DATA_BITS-1:0] data;
    logic [DATA_BITS-1:0] corrected;
    logic [ENTRY_BITS-1:0] word;
    int lines;
    int mismatches;

    // Interleave
    for (int i = 0; i < 5 * 4096; i++)
      interleave_table[i] = 16'hF000;
    $readmemh("tests/cases/interleave.memh", interleave_table);
    mismatches = 0;
    for (int k = 0; k < 5; k++)
      for (int a = 0; a < 4096; a++) begin
        place = prim_map(k, 12'(a));
        if (interleave_table[k * 4096 + a] !== {4'h0, place}) begin
          if (mismatches < 4)
            fail($sformatf("interleave k=%0d A=%03h: reference %03h, bench %03h", k, a,
                           interleave_table[k * 4096 + a], place));
          mismatches++;
        end
      end

    // Worked examples of the register map
    if (group_map(make_cfg(4, 2, 1), 12'hABC) != 12'h4AF || group_map(make_cfg(8, 3, 1), 12'h5A3) != 12'hCB4
        || group_map(make_cfg(0, 4, 1), 12'hFFF) != 12'hBFF || group_map(make_cfg(13, 0, 1), 12'h123) != 12'hD23
        || group_map(make_cfg(2, 1, 1), 12'h7E1) != 12'h3F0)
      fail("bench interleave disagrees with the worked examples");

    // SEC-DED
    for (int i = 0; i < 4096; i++)
      ecc_table[i] = 64'h0000_0000_0000_0001;
    $readmemh("tests/cases/ecc.memh", ecc_table);
    lines = 0;
    mismatches = 0;
    while (lines < 4096 && ecc_table[lines] !== 64'h0000_0000_0000_0001) begin
      word = ecc_table[lines];
      data = word[DATA_BITS-1:0];
      if (ecc_encode(data) !== word[ENTRY_BITS-1:DATA_BITS]) begin
        if (mismatches < 4)
          fail($sformatf("ECC line %0d: reference %016h, bench check bits %02h", lines, word, ecc_encode(data)));
        mismatches++;
      end
      for (int b = 0; b < ENTRY_BITS; b++)
        if (ecc_decode(word ^ (64'h1 << b), corrected) != 1 || corrected != data)
          mismatches++;
      if (ecc_decode(word ^ (64'h1 << (lines % 64)) ^ (64'h1 << ((lines + 7) % 64)), corrected) != 2)
        mismatches++;
      lines++;
    end
    if (lines < 64)
      fail($sformatf("ECC reference has %0d codewords, expected at least 64", lines));
    if (mismatches != 0)
      fail($sformatf("%0d disagreements with the ECC reference", mismatches));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    longint counts [PORTS];
    longint total;
    real start_ns;
    real end_ns;
    int window;
    window = 2400;

    bring_up();
    write_tables(16'hFFFF, 4, 85, 10);
    special_key_pct = 0;
    strict_latency = 1'b1;
    set_traffic(TRAFFIC_FULL, 100, READY_HIGH, 100);
    for (int p = 0; p < PORTS; p++)
      enable_port(p, make_cfg(4 * (3 - p), 2, 1'b1));
    wait_core(40);

    // Steady window
    start_ns = $realtime;
    count_window(window, counts);
    end_ns = $realtime;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += counts[p];
      if (counts[p] != window)
        fail($sformatf("port %0d accepted %0d lookups in %0d cycles", p, counts[p], window));
    end

    // Every port against every other slice
    for (int shift = 1; shift < SLICES; shift++) begin
      drain();
      set_traffic(TRAFFIC_FULL, 100, READY_HIGH, 100);
      for (int p = 0; p < PORTS; p++)
        enable_port(p, make_cfg(4 * ((3 - p + shift) % SLICES), 2, 1'b1));
      wait_core(120);
    end
    drain();

    $display("FIGURE lookups_per_cycle %0.3f", real'(total) / real'(window));
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", end_ns);
  endtask

  // ==========================================================================
  // Run: shared banks, misses and duplicate keys
  // ==========================================================================

  task automatic check_share(int ports, int window);
    longint counts [PORTS];
    longint total;
    longint share;
    count_window(window, counts);
    total = 0;
    for (int p = 0; p < ports; p++)
      total += counts[p];
    if (total < window - 8)
      fail($sformatf("%0d ports on one bank took %0d lookups in %0d cycles", ports, total, window));
    share = window / ports;
    for (int p = 0; p < ports; p++)
      if (counts[p] < share - 12 || counts[p] > share + 12)
        fail($sformatf("port %0d took %0d of %0d bank cycles shared by %0d ports", p, counts[p], window, ports));
  endtask

  task automatic register_check();
    logic [7:0] addr;
    for (int index = 0; index < 10; index++)
      read_check(8'(index));
    read_check(REG_COMMIT);
    for (int p = 0; p < PORTS; p++)
      read_check(REG_PORT_CFG + 8'(p));
    for (int i = 0; i < 4; i++) begin
      addr = 8'($urandom_range(8'h14, 8'hFF));
      write_register(addr, $urandom);
      read_check(addr);
      addr = 8'($urandom_range(8'h0B, 8'h0F));
      write_register(addr, $urandom);
      read_check(addr);
    end
  endtask

  task automatic test_sharing();
    bring_up();
    write_tables(16'hFFFF, 3, 75, 40);
    write_tables(16'h0020, 3, 90, 60);
    special_key_pct = 0;

    // Two ports on bank 5
    set_traffic(TRAFFIC_OFF, 100, READY_HIGH, 100);
    enable_port(0, make_cfg(5, 0, 1'b1));
    enable_port(1, make_cfg(5, 0, 1'b1));
    traffic[0] = TRAFFIC_FULL;
    traffic[1] = TRAFFIC_FULL;
    wait_core(60);
    check_share(2, 600);
    drain();

    // Four ports on bank 5
    enable_port(2, make_cfg(5, 0, 1'b1));
    enable_port(3, make_cfg(5, 0, 1'b1));
    set_traffic(TRAFFIC_FULL, 100, READY_HIGH, 100);
    wait_core(60);
    check_share(4, 800);
    drain();

    // Overlapping groups of every size
    enable_port(0, make_cfg(3, 4, 1'b1));
    enable_port(1, make_cfg(9, 3, 1'b1));
    enable_port(2, make_cfg(7, 1, 1'b1));
    enable_port(3, make_cfg(0, 6, 1'b1));
    set_traffic(TRAFFIC_RANDOM, 75, READY_RANDOM, 85);
    register_check();
    wait_core(1200);
    enable_port(1, make_cfg(14, 7, 1'b1));
    enable_port(2, make_cfg(12, 0, 1'b1));
    wait_core(600);
    drain();
    register_check();
  endtask

  // ==========================================================================
  // Run: ECC
  // ==========================================================================

  function automatic logic [7:0] flip_checks(int weight);
    logic [7:0] bits;
    bits = '0;
    while ($countones(bits) < weight)
      bits[$urandom_range(7)] = 1'b1;
    return bits;
  endfunction

  function automatic entries_t fresh_entries();
    entries_t entries;
    for (int w = 0; w < STAGED_WAYS; w++)
      entries[w] = {ACTION_BITS'($urandom), random_key(), 1'b1};
    return entries;
  endfunction

  // One bucket with a chosen fault; the keys worth looking up are kept with the bucket
  task automatic write_fault(int kind, int bank, int row);
    entries_t   intended;
    entries_t   stored;
    logic [7:0] check;
    logic [3:0] mask;
    int         way;
    int         other;
    int         position;
    int         b;
    intended = fresh_entries();
    stored = intended;
    way = $urandom_range(WAYS - 1);
    check = '0;
    mask = '0;
    case (kind)
      0: begin
        check = ecc_encode(intended[way]) ^ flip_checks(1);
        mask = 4'(1 << way);
      end
      1: begin
        position = $urandom_range(1, KEY_BITS);
        stored[way][position] ^= 1'b1;
        check = ecc_encode(intended[way]);
        mask = 4'(1 << way);
      end
      2: begin
        stored[way][0] = 1'b0;
        check = ecc_encode(intended[way]);
        mask = 4'(1 << way);
      end
      3: begin
        intended[way][0] = 1'b0;
        stored[way][0] = 1'b1;
        check = ecc_encode(intended[way]);
        mask = 4'(1 << way);
      end
      4: begin
        position = $urandom_range(KEY_BITS + 1, DATA_BITS - 1);
        stored[way][position] ^= 1'b1;
        check = ecc_encode(intended[way]);
        mask = 4'(1 << way);
      end
      5: begin
        way = 0;
        other = $urandom_range(1, WAYS - 1);
        stored[other][KEY_BITS:1] = stored[0][KEY_BITS:1];
        check = ecc_encode(stored[0]) ^ flip_checks(2);
        mask = 4'b0001;
      end
      6: begin
        check = ecc_encode(stored[way]) ^ flip_checks(2 * $urandom_range(1, 4));
        mask = 4'(1 << way);
      end
      7: begin
        check = ecc_encode(stored[way]) ^ flip_checks($urandom_range(0, 1) ? 5 : 7);
        mask = 4'(1 << way);
      end
      8: begin
        position = $urandom_range(DATA_BITS - 1);
        other = (position + $urandom_range(1, DATA_BITS - 1)) % DATA_BITS;
        stored[way][position] ^= 1'b1;
        stored[way][other] ^= 1'b1;
        check = ecc_encode(intended[way]);
        mask = 4'(1 << way);
      end
      9: begin
        other = (way + 1) % WAYS;
        stored[other][KEY_BITS:1] = stored[way][KEY_BITS:1];
        stored[way][$urandom_range(1, KEY_BITS)] ^= 1'b1;
        check = ecc_encode(intended[way]);
        mask = 4'(1 << way);
      end
      default: begin
        check = 8'($urandom);
        mask = 4'($urandom);
      end
    endcase
    write_bucket(bank, row, stored, check, mask);
    b = bank * ROWS + row;
    bucket_keys[b].delete();
    for (int w = 0; w < STAGED_WAYS; w++) begin
      bucket_keys[b].push_back(intended[w][KEY_BITS:1]);
      bucket_keys[b].push_back(stored[w][KEY_BITS:1]);
    end
  endtask

  task automatic test_ecc();
    int bank;
    int row;
    bring_up();
    write_tables(16'hFFFF, 1, 80, 20);
    for (int i = 0; i < 28; i++) begin
      bank = i % (SLICES * BANKS);
      row = $urandom_range(ROWS - 1);
      write_fault(i % 12, bank, row);
    end
    special_key_pct = 60;
    set_traffic(TRAFFIC_RANDOM, 85, READY_RANDOM, 90);
    for (int p = 0; p < PORTS; p++)
      enable_port(p, make_cfg(4 * p, 2, 1'b1));
    wait_core(1000);

    // Faults written while the same buckets are looked up
    for (int i = 0; i < 8; i++) begin
      bank = $urandom_range(SLICES * BANKS - 1);
      row = pool_bucket[bank / BANKS][$urandom_range(pool_bucket[bank / BANKS].size() - 1)] % ROWS;
      write_fault($urandom_range(11), bank, row);
    end
    wait_core(400);
    drain();
    if (corrected_seen[0] == 0 || corrected_seen[1] == 0 || error_seen[0] == 0 || error_seen[1] == 0)
      fail($sformatf("ECC cases not reached: corrected miss %0d, corrected hit %0d, error miss %0d, error hit %0d",
                     corrected_seen[0], corrected_seen[1], error_seen[0], error_seen[1]));
  endtask

  // ==========================================================================
  // Run: bucket writes and group changes in traffic
  // ==========================================================================

  task automatic rewrite_bucket(int b);
    logic [BUCKET_DATA-1:0] image;
    entries_t entries;
    int way;
    image = latest_image(b);
    for (int w = 0; w < STAGED_WAYS; w++)
      entries[w] = image[ENTRY_BITS * w +: DATA_BITS];
    for (int w = 0; w < STAGED_WAYS; w++)
      entries[w][DATA_BITS-1:KEY_BITS+1] = ACTION_BITS'($urandom);
    way = $urandom_range(STAGED_WAYS - 1);
    entries[way][KEY_BITS:1] = random_key();
    way = $urandom_range(STAGED_WAYS - 1);
    entries[way][0] = ~entries[way][0];
    write_bucket(b / ROWS, b % ROWS, entries, 8'h00, 4'h0);
  endtask

  task automatic test_update();
    port_cfg_t first  [PORTS];
    port_cfg_t second [PORTS];
    logic [11:0] address;
    int hot [PORTS][$];
    int b;

    bring_up();
    write_tables(16'hFFFF, 3, 80, 20);

    // Bucket writes while the same buckets are looked up
    first[0] = make_cfg(0, 2, 1'b1);
    first[1] = make_cfg(4, 2, 1'b1);
    first[2] = make_cfg(9, 0, 1'b1);
    first[3] = make_cfg(9, 0, 1'b1);
    for (int p = 0; p < PORTS; p++)
      enable_port(p, first[p]);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 2; i++)
        hot[p].push_back(pool_bucket[p][$urandom_range(pool_bucket[p].size() - 1)]);
      pool_address[p].delete();
      pool_bucket[p].delete();
      foreach (hot[p][i]) begin
        pool_address[p].push_back(group_address(first[p], 4'(hot[p][i] >> 8), 8'(hot[p][i])));
        pool_bucket[p].push_back(hot[p][i]);
      end
      pool_free_mask[p] = '0;
    end
    special_key_pct = 0;
    set_traffic(TRAFFIC_RANDOM, 90, READY_RANDOM, 90);
    wait_core(50);
    for (int i = 0; i < 16; i++) begin
      b = hot[i % PORTS][(i / PORTS) % 2];
      rewrite_bucket(b);
      wait_core($urandom_range(30));
    end
    wait_core(100);
    drain();

    // Group changes while the port runs
    second[0] = make_cfg(8, 2, 1'b1);
    second[1] = make_cfg(8, 3, 1'b1);
    second[2] = make_cfg(12, 2, 1'b1);
    second[3] = make_cfg(0, 1, 1'b1);
    first[2] = make_cfg(0, 4, 1'b1);
    first[3] = make_cfg(4, 2, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 6; i++) begin
        address = 12'($urandom);
        for (int side = 0; side < 2; side++) begin
          b = int'(group_map(side == 0 ? first[p] : second[p], address));
          if (!bucket_known[b])
            write_bucket(b / ROWS, b % ROWS, fresh_entries(), 8'h00, 4'h0);
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      set_port(p, first[p]);
      build_pool(p, first[p], second[p]);
    end
    set_traffic(TRAFFIC_FULL, 100, READY_RANDOM, 95);
    wait_core(60);
    for (int round = 0; round < 4; round++)
      for (int p = 0; p < PORTS; p++) begin
        set_port(p, round % 2 == 0 ? second[p] : first[p]);
        wait_core($urandom_range(40));
      end
    wait_core(100);
    drain();
  endtask

  // ==========================================================================
  // Run: result port back-pressure
  // ==========================================================================

  task automatic test_backpressure();
    longint counts [PORTS];

    bring_up();
    write_tables(16'hFFFF, 3, 80, 20);

    // Random ready on groups that cross slices, so that results arrive out of order
    enable_port(0, make_cfg(0, 4, 1'b1));
    enable_port(1, make_cfg(0, 3, 1'b1));
    enable_port(2, make_cfg(8, 3, 1'b1));
    enable_port(3, make_cfg(5, 5, 1'b1));
    special_key_pct = 0;
    set_traffic(TRAFFIC_FULL, 100, READY_RANDOM, 50);
    wait_core(600);
    set_traffic(TRAFFIC_FULL, 100, READY_RANDOM, 15);
    wait_core(400);
    set_traffic(TRAFFIC_RANDOM, 70, READY_RANDOM, 90);
    wait_core(400);
    drain();

    // Long stall from empty ports, so that each one fills exactly
    for (int p = 0; p < PORTS; p++)
      enable_port(p, make_cfg(4 * p, 2, 1'b1));
    for (int p = 0; p < PORTS; p++)
      returned[p] = 0;
    set_traffic(TRAFFIC_FULL, 100, READY_LOW, 0);
    wait_core(150);
    for (int p = 0; p < PORTS; p++) begin
      if (pending[p].size() != PORT_CAPACITY)
        fail($sformatf("port %0d holds %0d requests with its result port stalled, expected %0d", p,
                       pending[p].size(), PORT_CAPACITY));
      if (req_ready[p])
        fail($sformatf("port %0d: req_ready high with %0d requests held", p, pending[p].size()));
    end

    // Recovery at full rate
    set_traffic(TRAFFIC_FULL, 100, READY_HIGH, 100);
    wait_core(60);
    count_window(300, counts);
    for (int p = 0; p < PORTS; p++)
      if (counts[p] != 300)
        fail($sformatf("port %0d took %0d lookups in 300 cycles after a stall", p, counts[p]));

    // One port stalled while the others run
    ready_mode[2] = READY_LOW;
    wait_core(300);
    ready_mode[2] = READY_RANDOM;
    ready_pct[2] = 60;
    wait_core(200);
    drain();
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================

  task automatic reenable_ports(port_cfg_t cfgs [PORTS]);
    for (int p = 0; p < PORTS; p++)
      read_check(REG_PORT_CFG + 8'(p));
    for (int p = 0; p < PORTS; p++) begin
      await_first[p] = traffic[p] == TRAFFIC_FULL;
      set_port(p, cfgs[p]);
      expect_ready_cycle[p] = cycle + 2;
      use_pool(p);
    end
  endtask

  task automatic core_reset_in_traffic(int length, port_cfg_t cfgs [PORTS]);
    longint counts [PORTS];
    set_traffic(TRAFFIC_FULL, 100, READY_RANDOM, 85);
    wait_core(150 + $urandom_range(40));
    core_reset_pulse(length);
    wait_core($urandom_range(40));
    ready_mode[0] = READY_HIGH;
    for (int p = 0; p < PORTS; p++)
      ready_mode[p] = READY_HIGH;
    reenable_ports(cfgs);
    wait_core(60);
    count_window(300, counts);
    for (int p = 0; p < PORTS; p++)
      if (counts[p] != 300)
        fail($sformatf("port %0d took %0d lookups in 300 cycles after a core reset", p, counts[p]));
  endtask

  task automatic test_core_reset();
    port_cfg_t cfgs [PORTS];
    logic [31:0] data;

    bring_up();
    write_tables(16'hFFFF, 3, 80, 20);
    for (int p = 0; p < PORTS; p++) begin
      cfgs[p] = make_cfg(4 * (3 - p), 2, 1'b1);
      enable_port(p, cfgs[p]);
    end
    special_key_pct = 0;

    // Short and long pulses in traffic
    core_reset_in_traffic(1, cfgs);
    core_reset_in_traffic(60, cfgs);
    for (int index = 0; index < 10; index++)
      read_check(8'(index));

    // Reset between a group written without its enable and the next write
    set_port(0, make_cfg(12, 2, 1'b0));
    read_check(REG_PORT_CFG);
    core_reset_pulse(3);
    wait_core(CORE_RELEASE_MAX + 2);
    cfgs[0] = make_cfg(8, 3, 1'b1);
    cfgs[1] = make_cfg(0, 1, 1'b1);
    cfgs[2] = make_cfg(0, 4, 1'b1);
    reenable_ports(cfgs);
    set_traffic(TRAFFIC_RANDOM, 80, READY_RANDOM, 80);
    wait_core(600);

    // Reset with results held in stalled ports
    set_traffic(TRAFFIC_FULL, 100, READY_LOW, 0);
    wait_core(80);
    core_reset_pulse(2);
    wait_core(10);
    set_traffic(TRAFFIC_FULL, 100, READY_HIGH, 100);
    reenable_ports(cfgs);
    wait_core(200);
    drain();
    read_register(REG_PORT_CFG, data);
  endtask

  // ==========================================================================
  // Run: core reset during control accesses
  // ==========================================================================

  // A read or write that the core took before the reset finishes on the old state, one that reached
  // it during the reset on the reset state, and one in between may do either.
  task automatic control_under_core_reset(int kind, int offset, int length);
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] written;
    logic [31:0] new_word;
    bit          done;
    int          serial;
    longint      raise_ps;
    longint      ack_ps;
    longint      fall_ps;
    bit          took_before;
    bit          reached_in_reset;
    int          p;
    p = 1 + kind % 2;
    old_word = cfg_word(current_cfg(p));
    written = cfg_word(make_cfg($urandom_range(15), $urandom_range(7), 1'b0));
    if (kind == 2) begin
      entries_t entries;
      entries = fresh_entries();
      for (int w = 0; w < STAGED_WAYS; w++) begin
        stage(2 * w, entries[w][32:1]);
        stage(2 * w + 1, {entries[w][0], 8'h00, entries[w][55:41], entries[w][40:33]});
      end
      stage(8, {20'h0, 4'($urandom_range(4, 7)), 8'($urandom_range(ROWS - 1))});
    end
    fork
      begin
        case (kind)
          0: ctl_access(1'b0, REG_PORT_CFG + 8'(p), 32'h0, data, done, serial, raise_ps, ack_ps);
          1: ctl_access(1'b1, REG_PORT_CFG + 8'(p), written, data, done, serial, raise_ps, ack_ps);
          default: ctl_access(1'b1, REG_COMMIT, $urandom, data, done, serial, raise_ps, ack_ps);
        endcase
      end
      begin
        wait_core(offset);
        core_reset_pulse(length);
      end
    join
    fall_ps = core_fall_ps;
    wait_core(CORE_RELEASE_MAX + 4);
    if (!done) begin
      fail("control access did not complete across a core reset");
      return;
    end
    took_before = ack_ps < fall_ps;
    reached_in_reset = raise_ps > fall_ps + longint'(RESET_ACT_EDGES + 1) * period_ps;
    case (kind)
      0: begin
        if (took_before && data != old_word)
          fail($sformatf("read before a core reset returned %08h, expected %08h", data, old_word));
        if (reached_in_reset && data != cfg_word(reset_cfg(p)))
          fail($sformatf("read during a core reset returned %08h, expected the reset value", data));
        if (data != old_word && data != cfg_word(reset_cfg(p)))
          fail($sformatf("read across a core reset returned %08h, neither %08h nor the reset value", data, old_word));
      end
      1: begin
        read_register(REG_PORT_CFG + 8'(p), new_word);
        if (took_before && new_word != cfg_word(reset_cfg(p)))
          fail($sformatf("write before a core reset left %08h, expected the reset value", new_word));
        if (reached_in_reset && new_word != written)
          fail($sformatf("write during a core reset left %08h, expected %08h", new_word, written));
        if (new_word != written && new_word != cfg_word(reset_cfg(p)))
          fail($sformatf("write across a core reset left %08h", new_word));
        cfg_hist[p].delete();
        push_cfg(p, port_cfg_t'({new_word[3:0], new_word[6:4], new_word[8]}), 0, 0);
      end
      default: ;
    endcase
  endtask

  task automatic test_core_reset_control();
    int offsets [] = '{0, 3, 6, 9, 12, 15, 20, 30, 45, 70};
    int lengths [] = '{1, 2, 4, 8, 30};
    port_cfg_t cfgs [PORTS];
    longint rise_ps;

    bring_up();
    write_tables(16'h00F0, 2, 80, 20);
    set_port(1, make_cfg(5, 1, 1'b0));
    set_port(2, make_cfg(11, 6, 1'b0));
    for (int i = 0; i < 30; i++)
      control_under_core_reset(i % 3, offsets[i % 10], lengths[i % 5]);

    // Accesses in the first cycle after a reset ends
    core_reset_pulse(20);
    read_check(REG_PORT_CFG + 8'd3);
    core_reset_pulse(6);
    read_check(REG_BUCKET);
    read_check(REG_PORT_CFG + 8'd1);
    core_reset_pulse(4);
    rewrite_bucket(staged_bucket());
    core_reset_pulse(9);
    stage(9, 32'h0);
    commit();

    // Buckets written around resets, looked up
    for (int p = 0; p < PORTS; p++)
      cfgs[p] = make_cfg(4, 2, 1'b1);
    special_key_pct = 0;
    set_traffic(TRAFFIC_FULL, 100, READY_HIGH, 100);
    reenable_ports(cfgs);
    wait_core(400);
    drain();
  endtask

  // ==========================================================================
  // Run: management reset
  // ==========================================================================

  // An abandoned commit is carried out once or not at all, so lookups after it settle on one whole
  // version of the bucket.
  task automatic settle_bucket(int b, int serial);
    int index;
    bit saw_new;
    bit saw_old;
    longint start;
    index = find_bucket_version(b, serial);
    if (index < 0 || bucket_hist[b][index].ack_ps != NEVER)
      return;
    build_pool(3, current_cfg(3), current_cfg(3));
    pool_address[3].delete();
    pool_bucket[3].delete();
    pool_address[3].push_back(group_address(current_cfg(3), 4'(b >> 8), 8'(b)));
    pool_bucket[3].push_back(b);
    bucket_keys[b].delete();
    for (int i = 0; i < bucket_hist[b].size(); i++)
      for (int w = 0; w < STAGED_WAYS; w++)
        bucket_keys[b].push_back(bucket_hist[b][i].image[ENTRY_BITS * w + 1 +: KEY_BITS]);
    special_key_pct = 100;
    votes.delete();
    vote_from_ps = now_ps();
    voting = 1'b1;
    start = returned[3];
    traffic[3] = TRAFFIC_FULL;
    ready_mode[3] = READY_HIGH;
    wait_core(80);
    voting = 1'b0;
    special_key_pct = 10;
    saw_new = votes.exists(serial);
    saw_old = index > 0 && votes.exists(bucket_hist[b][index - 1].serial);
    if (saw_new && saw_old)
      fail($sformatf("bucket %03h shows a mix of the old and the new contents after an abandoned commit", b));
    else if (!saw_new && !saw_old)
      fail($sformatf("bucket %03h could not be settled after an abandoned commit", b));
    else if (saw_new)
      bucket_hist[b][index].ack_ps = vote_from_ps;
    else
      bucket_hist[b].delete(index);
    use_pool(3);
  endtask

  task automatic settle_cfg(int p, int serial);
    logic [31:0] data;
    int index;
    index = find_cfg_version(p, serial);
    if (index < 0 || cfg_hist[p][index].ack_ps != NEVER)
      return;
    read_register(REG_PORT_CFG + 8'(p), data);
    if (data == cfg_word(cfg_hist[p][index].cfg))
      cfg_hist[p][index].ack_ps = now_ps();
    else if (index > 0 && data == cfg_word(cfg_hist[p][index - 1].cfg))
      cfg_hist[p].delete(index);
    else
      fail($sformatf("PORT_CFG_%0d reads %08h after an abandoned write", p, data));
    use_pool(p);
  endtask

  task automatic test_mgmt_reset();
    port_cfg_t cfgs  [PORTS];
    port_cfg_t other;
    logic [31:0] data;
    bit          done;
    int          serial;
    longint      raise_ps;
    longint      ack_ps;
    int          kind;
    int          b;

    bring_up();
    write_tables(16'hFFFF, 2, 80, 20);
    for (int p = 0; p < PORTS; p++) begin
      cfgs[p] = make_cfg(4 * (3 - p), 2, 1'b1);
      enable_port(p, cfgs[p]);
    end
    other = make_cfg(0, 3, 1'b1);
    build_pool(2, cfgs[2], other);
    special_key_pct = 10;
    set_traffic(TRAFFIC_RANDOM, 80, READY_RANDOM, 90);

    for (int i = 0; i < 18; i++) begin
      kind = i % 3;
      if (kind == 0) begin
        b = pool_bucket[3][$urandom_range(pool_bucket[3].size() - 1)];
        rewrite_bucket(b);
        for (int w = 0; w < STAGED_WAYS; w++)
          stage(2 * w, $urandom);
      end
      fork
        case (kind)
          0: ctl_access(1'b1, REG_COMMIT, $urandom, data, done, serial, raise_ps, ack_ps);
          1: ctl_access(1'b0, REG_PORT_CFG + 8'd1, 32'h0, data, done, serial, raise_ps, ack_ps);
          default: ctl_access(1'b1, REG_PORT_CFG + 8'd2, cfg_word((i / 3) % 2 == 0 ? other : cfgs[2]), data,
                              done, serial, raise_ps, ack_ps);
        endcase
        begin
          wait_mgmt(i / 3 + (i % 2));
          mgmt_reset_pulse(1 + i % 4);
        end
      join

      // First access after the reset, then settle what was abandoned
      if (i % 2 == 0)
        stage(0, $urandom);
      read_check(REG_PORT_CFG + 8'd3);
      read_check(REG_PORT_CFG + 8'd0);
      if (kind == 0 && !done)
        settle_bucket(b, serial);
      if (kind == 1 && done && data != cfg_word(current_cfg(1)))
        fail($sformatf("PORT_CFG_1 read %08h", data));
      if (kind == 2 && !done)
        settle_cfg(2, serial);
      build_pool(2, cfgs[2], other);
    end
    wait_core(100);
    drain();
  endtask

  // ==========================================================================
  // Run: random mix
  // ==========================================================================

  function automatic port_cfg_t random_cfg(bit enable);
    int size;
    size = $urandom_range(7);
    return make_cfg($urandom_range(15), size, enable);
  endfunction

  task automatic test_random();
    port_cfg_t cfg;
    port_cfg_t cfgs [PORTS];
    int action;
    int p;
    int b;

    bring_up();
    write_tables(16'hFFFF, 3, 80, 20);
    for (int q = 0; q < PORTS; q++) begin
      cfgs[q] = random_cfg(1'b1);
      enable_port(q, cfgs[q]);
      traffic[q] = TRAFFIC_RANDOM;
      valid_pct[q] = $urandom_range(40, 100);
      ready_mode[q] = READY_RANDOM;
      ready_pct[q] = $urandom_range(40, 100);
    end
    special_key_pct = 15;

    for (int step = 0; step < 40; step++) begin
      action = $urandom_range(99);
      p = $urandom_range(PORTS - 1);
      if (action < 25) begin
        b = $urandom_range(BUCKETS - 1);
        if ($urandom_range(1) && pool_bucket[p].size() != 0)
          b = pool_bucket[p][$urandom_range(pool_bucket[p].size() - 1)];
        if ($urandom_range(4) == 0)
          write_fault($urandom_range(11), b / ROWS, b % ROWS);
        else
          write_bucket(b / ROWS, b % ROWS, fresh_entries(), 8'h00, 4'h0);
        for (int q = 0; q < PORTS; q++)
          if (in_group(cfgs[q], 4'(b / ROWS)))
            use_pool(q);
      end else if (action < 40) begin
        cfg = random_cfg(1'b1);
        build_pool(p, cfgs[p], cfg);
        if (pool_address[p].size() >= 4) begin
          set_port(p, cfg);
          cfgs[p] = cfg;
        end
        wait_core($urandom_range(60));
        use_pool(p);
      end else if (action < 52) begin
        traffic[p] = $urandom_range(2);
        valid_pct[p] = $urandom_range(20, 100);
        ready_mode[p] = $urandom_range(2);
        ready_pct[p] = $urandom_range(20, 100);
      end else if (action < 60) begin
        read_check(8'($urandom_range(8'h14)));
      end else if (action < 66) begin
        traffic[p] = TRAFFIC_OFF;
        ready_mode[p] = READY_HIGH;
        while (pending[p].size() != 0)
          wait_core(1);
        set_port(p, make_cfg(cfgs[p].base, cfgs[p].size, 1'b0));
        traffic[p] = TRAFFIC_FULL;
        wait_core($urandom_range(10, 60));
        cfgs[p] = random_cfg(1'b1);
        await_first[p] = 1'b1;
        set_port(p, cfgs[p]);
        use_pool(p);
        expect_ready_cycle[p] = cycle + 2;
      end else if (action < 70) begin
        core_reset_pulse($urandom_range(1, 40));
        wait_core($urandom_range(30));
        for (int q = 0; q < PORTS; q++)
          cfgs[q] = random_cfg(1'b1);
        reenable_ports(cfgs);
      end else if (action < 74) begin
        mgmt_reset_pulse($urandom_range(1, 6));
        read_check(8'($urandom_range(8'h13)));
      end
      wait_core($urandom_range(20, 120));
    end
    drain();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    errors = 0;
    stop_cycle = 0;
    cycle = 0;
    mgmt_cycle = 0;
    core_in_reset = 1'b1;
    core_flush_pending = 1'b1;
    core_fall_cycle = 0;
    core_fall_ps = -1;
    core_rise_ps = 0;
    mgmt_in_reset = 1'b1;
    mgmt_fall_cycle = 0;
    mgmt_release_cycle = 0;
    mgmt_rise_ps = 0;
    mgmt_reset_count = 0;
    core_access_abandoned = 1'b0;
    serial_count = 0;
    voting = 1'b0;
    vote_from_ps = 0;
    special_key_pct = 10;
    strict_latency = 1'b0;
    latency_max = 0;
    for (int i = 0; i < 2; i++) begin
      corrected_seen[i] = 0;
      error_seen[i] = 0;
    end
    for (int i = 0; i < 10; i++) begin
      staged[i] = '0;
      staged_known[i] = 1'b0;
    end
    for (int b = 0; b < BUCKETS; b++)
      bucket_known[b] = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_bucket[p] = '0;
      req_key[p] = '0;
      req_handle[p] = '0;
      rsp_ready[p] = 1'b0;
      traffic[p] = TRAFFIC_OFF;
      valid_pct[p] = 0;
      ready_mode[p] = READY_HIGH;
      ready_pct[p] = 100;
      pool_free_mask[p] = '0;
      await_first[p] = 1'b0;
      accepted[p] = 0;
      returned[p] = 0;
      reset_port_model(p);
      push_cfg(p, reset_cfg(p), 0, 0);
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("emp_tb: test %s seed %0d", test_name, seed);

    check_reference_tables();
    case (test_name)
      "workload":           test_workload();
      "sharing":            test_sharing();
      "ecc":                test_ecc();
      "update":             test_update();
      "backpressure":       test_backpressure();
      "core_reset":         test_core_reset();
      "core_reset_control": test_core_reset_control();
      "mgmt_reset":         test_mgmt_reset();
      "random":             test_random();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(10);
    $display("emp_tb: %0d cycles, %0d/%0d/%0d/%0d lookups, latency up to %0d", cycle, returned[0], returned[1],
             returned[2], returned[3], latency_max);
    $finish;
  end

endmodule

// ============================================================================
// emp_tb.sv
// Self-checking top-level testbench of the lookup pool
// ============================================================================

`timescale 1ns/1ps

module emp_tb;

  import emp_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam longint NEVER            = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int     MGMT_PERIOD_PS   = 4000;
  localparam int     MGMT_HALF_PS     = MGMT_PERIOD_PS / 2;
  localparam int     MGMT_PHASE_PS    = 1370;
  localparam int     RATIO_PERIOD_PS  = 1333;
  localparam int     EDGE_GAP_PS      = 3;

  localparam int     RESET_ACT_EDGES  = 4;
  localparam int     READY_OFF_EDGES  = 3;
  localparam int     CORE_RELEASE_MIN = 16;
  localparam int     CORE_RELEASE_MAX = 24;
  localparam int     MGMT_RELEASE_MAX = 5;
  localparam int     PORT_CAPACITY    = 37;
  localparam int     PIPE_LATENCY     = 12;
  localparam int     LATENCY_LIMIT    = 13;
  localparam int     STAGING_ACK_MAX  = 2;
  localparam int     CORE_ACK_MIN     = 2;
  localparam int     CORE_ACK_MAX     = 16;
  localparam int     ACK_TIMEOUT      = 400;
  localparam int     STAGING_COUNT    = 10;

  localparam int     TRAFFIC_OFF      = 0;
  localparam int     TRAFFIC_FULL     = 1;
  localparam int     TRAFFIC_RANDOM   = 2;
  localparam int     READY_HIGH       = 0;
  localparam int     READY_LOW        = 1;
  localparam int     READY_RANDOM     = 2;
  localparam int     READY_TOGGLE     = 3;

  localparam int     CTL_IDLE         = 0;
  localparam int     CTL_REQUEST      = 1;
  localparam int     CTL_RELEASE      = 2;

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
    .scan_en                  (1'b0),
    .test_mode                (1'b0),
    .scan_in                  ('0),
    .scan_out                 ()
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test_name;
  int     seed;
  bit     keep_going;
  int     errors;
  longint stop_cycle;
  real    period_ns;
  int     period_ps;
  int     high_ps;
  int     low_ps;
  real    watchdog_ns;
  int     lane_buffers_watched;
  int     lane_occupancy_peak;
  string  lane_occupancy_where;
  int     lane_write_peak;
  string  lane_write_where;

  // Core timeline, counted in rising edges of clk
  longint cycle;
  event   core_tick;
  bit     core_in_reset;
  bit     core_flush_pending;
  longint core_fall_cycle;
  longint core_fall_ps;
  longint core_rise_ps;
  longint core_rise_cycle;

  // Management timeline, counted in rising edges of mgmt_clk
  longint mgmt_cycle;
  event   mgmt_tick;
  bit     mgmt_in_reset;
  longint mgmt_fall_cycle;
  longint mgmt_fall_ps;
  longint mgmt_release_cycle;
  longint mgmt_rise_ps;
  int     mgmt_reset_count;
  bit     core_access_abandoned;
  int     random_half;
  bit     span_edge;

  // Clock edges, and the management clock period that a run may change
  longint core_edge_ps;
  longint mgmt_edge_ps;
  int     mgmt_period_ps = MGMT_PERIOD_PS;
  int     mgmt_high_ps   = MGMT_HALF_PS;
  int     mgmt_low_ps    = MGMT_PERIOD_PS - MGMT_HALF_PS;
  int     mgmt_skew_ps;
  bit     mgmt_retime;

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct packed {
    logic [BUCKET_BITS-1:0] bucket;
    logic [KEY_BITS-1:0]    key;
    logic [HANDLE_BITS-1:0] handle;
    longint                 accept_ps;
    longint                 accept_cycle;
    bit                     directed;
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
  int              rows_written[GLOBAL_BANKS];
  logic [KEY_BITS-1:0] bucket_keys [BUCKETS][$];
  int              serial_count;
  int              min_cfg_serial    [PORTS];
  int              min_bucket_serial [PORTS][BUCKETS];

  // Votes on which version a result matched, to settle an abandoned access
  bit              voting;
  longint          vote_from_ps;
  int              votes [int];

  // Staging registers as the pool holds them
  logic [31:0]     staged       [STAGING_COUNT];
  bit              staged_known [STAGING_COUNT];

  // Stage port traffic
  int              traffic        [PORTS];
  int              valid_pct      [PORTS];
  int              ready_mode     [PORTS];
  int              ready_pct      [PORTS];
  bit              ready_phase    [PORTS];
  int              special_key_pct;
  int              hot_pct;
  logic [BUCKET_BITS-1:0] hot_address [PORTS][$];
  port_cfg_t       hot_cfg        [PORTS];
  bit              hot_stale      [PORTS];

  // Lookups that a test chooses, sent ahead of the traffic
  logic [BUCKET_BITS-1:0] directed_bucket [PORTS][$];
  logic [KEY_BITS-1:0]    directed_key    [PORTS][$];
  int              directed_checked;

  // Port checks
  bit              head_seen          [PORTS];
  bit              held               [PORTS];
  logic [55:0]     held_fields        [PORTS];
  bit              ready_forbidden    [PORTS];
  longint          expect_ready_cycle [PORTS];
  bit              await_first        [PORTS];
  longint          accepted           [PORTS];
  longint          returned           [PORTS];
  longint          last_return_cycle  [PORTS];
  int              gap_limit          [PORTS];
  int              expected_latency;
  bit              late_check;
  int              latency_max;
  int              corrected_seen [2];
  int              error_seen     [2];

  // ==========================================================================
  // Control port server state
  // ==========================================================================

  // Flags of a job: raised even in reset, read data checked against the register map, failure if
  // abandoned, result kept for the test, left out when the staging register holds the value, and a
  // bucket write that the host turns into staging writes and a commit
  localparam logic [5:0] IN_RESET  = 6'b000001;
  localparam logic [5:0] CHECK     = 6'b000010;
  localparam logic [5:0] REQUIRED  = 6'b000100;
  localparam logic [5:0] KEEP      = 6'b001000;
  localparam logic [5:0] SKIP_SAME = 6'b010000;
  localparam logic [5:0] BUCKET    = 6'b100000;

  typedef struct packed {
    int          ticket;
    bit          write;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [5:0]  flags;
  } ctl_job_t;

  typedef struct packed {
    bit          done;
    logic [31:0] rdata;
    int          serial;
    longint      raise_ps;
    longint      ack_ps;
  } ctl_result_t;

  // Host queue. Every job has an entry in each field queue, and a bucket write also has its data queued.
  int          queue_ticket  [$];
  bit          queue_write   [$];
  logic [7:0]  queue_addr    [$];
  logic [31:0] queue_wdata   [$];
  logic [5:0]  queue_flags   [$];
  logic [11:0] queue_place   [$];
  entries_t    queue_entries [$];
  logic [11:0] queue_check   [$];
  ctl_result_t ctl_results [int];
  int          ctl_posted;
  int          ctl_finished;
  int          ctl_ticket;
  int          ctl_state;
  ctl_job_t    ctl_job;
  ctl_result_t ctl_current;
  int          ctl_pause;
  int          ctl_min_pause;
  int          ctl_max_pause;
  int          ctl_samples;
  int          ctl_resets_at_start;
  bit          ctl_settled;
  longint      ctl_raise_cycle;
  bit          last_ack;
  bit          last_req;
  bit          req_sampled;

  // ==========================================================================
  // Failure report and watchdog
  // ==========================================================================

  // $realtime goes through a variable, because Verilator rounds it to whole nanoseconds inside
  // an expression
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("[%0t] ERROR %s", $realtime, message);
    if (stop_cycle == 0 && !keep_going)
      stop_cycle = cycle + 200;
  endfunction

  initial begin : watchdog
    forever begin
      #(10_000.0);
      if (watchdog_ns > 0.0 && $realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s did not finish in %0.0f ns", test_name, watchdog_ns));
        $finish;
      end
    end
  end

  final begin
    if (lane_buffers_watched != 0) begin
      $display("emp_tb: lane buffer occupancy up to %0d of %0d in %s", lane_occupancy_peak, LANE_ENTRIES,
               lane_occupancy_where);
      $display("emp_tb: lane buffer written with up to %0d of %0d held in %s", lane_write_peak, LANE_ENTRIES,
               lane_write_where);
    end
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
      period_ns = 0.833;
    period_ps = int'($rtoi(period_ns * 1000.0 + 0.5));
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      core_edge_ps = now_ps();
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  function automatic void set_core_period(int ps);
    period_ps = ps;
    high_ps = ps / 2;
    low_ps = ps - high_ps;
  endfunction

  // A retime stretches one low phase of mgmt_clk, so that its next rising edge comes mgmt_skew_ps
  // after a rising edge of clk. With a period of whole clk periods the edges then keep that relation.
  function automatic int mgmt_low_time();
    longint target;
    if (!mgmt_retime)
      return mgmt_low_ps;
    mgmt_retime = 1'b0;
    target = core_edge_ps + longint'(mgmt_skew_ps);
    while (target < now_ps() + longint'(mgmt_low_ps))
      target += longint'(period_ps);
    return int'(target - now_ps());
  endfunction

  // The management clock starts at an odd phase to the core clock
  initial begin : management_clock
    #(real'(MGMT_PHASE_PS) / 1000.0);
    forever begin
      mgmt_clk = 1'b1;
      mgmt_edge_ps = now_ps();
      #(real'(mgmt_high_ps) / 1000.0);
      mgmt_clk = 1'b0;
      #(real'(mgmt_low_time()) / 1000.0);
    end
  end

  // clk at core_ps, and mgmt_clk at ratio times that with its rising edges skew_ps after those of clk
  task automatic lock_clocks(int core_ps, int ratio, int skew_ps);
    set_core_period(core_ps);
    wait_core(4);
    mgmt_period_ps = ratio * core_ps;
    mgmt_high_ps = mgmt_period_ps / 2;
    mgmt_low_ps = mgmt_period_ps - mgmt_high_ps;
    mgmt_skew_ps = skew_ps;
    mgmt_retime = 1'b1;
    while (mgmt_retime)
      @(mgmt_tick);
    wait_mgmt(4);
  endtask

  initial begin : core_edges
    forever begin
      @(posedge clk);
      cycle++;
    end
  end

  initial begin : mgmt_edges
    forever begin
      @(posedge mgmt_clk);
      req_sampled = ctl_req;
      mgmt_cycle++;
    end
  end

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
    return make_cfg(4 * p, RESET_SIZE, 1'b0);
  endfunction

  function automatic port_cfg_t current_cfg(int p);
    return cfg_hist[p][cfg_hist[p].size() - 1].cfg;
  endfunction

  function automatic logic [BUCKET_DATA-1:0] latest_image(int b);
    return bucket_hist[b][bucket_hist[b].size() - 1].image;
  endfunction

  function automatic bit group_written(port_cfg_t cfg);
    logic [15:0] banks;
    banks = group_banks(cfg);
    for (int g = 0; g < GLOBAL_BANKS; g++)
      if (banks[g] && rows_written[g] != ROWS)
        return 1'b0;
    return 1'b1;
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
    directed_bucket[p].delete();
    directed_key[p].delete();
    min_cfg_serial[p] = 0;
    for (int b = 0; b < BUCKETS; b++)
      min_bucket_serial[p][b] = 0;
  endfunction

  // A core reset returns every port to its reset group with the enable clear. A configuration
  // write still open may land after the reset, so it is kept as a later version.
  function automatic void flush_core_model();
    cfg_version_t open_write;
    bit has_open;
    // Loops over the ports are kept rolled, because every call in them is expanded in place
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      has_open = 1'b0;
      if (cfg_hist[p].size() != 0 && cfg_hist[p][cfg_hist[p].size() - 1].ack_ps == NEVER) begin
        open_write = cfg_hist[p][cfg_hist[p].size() - 1];
        has_open = 1'b1;
      end
      reset_port_model(p);
      cfg_hist[p].delete();
      push_cfg(p, reset_cfg(p), 0, 0);
      if (has_open) begin
        cfg_hist[p].push_back(open_write);
        ready_forbidden[p] = !open_write.cfg.enable;
      end
    end
  endfunction

  // ==========================================================================
  // Stage ports
  // ==========================================================================

  // A request goes to a hot bucket or anywhere in the table. Its key comes from the bucket, from a
  // list of keys kept with the bucket, or at random.
  function automatic void pick_request(int p, output logic [BUCKET_BITS-1:0] bucket,
                                       output logic [KEY_BITS-1:0] key);
    int b;
    int roll;
    int version;
    int position;
    logic [BUCKET_DATA-1:0] image;
    if (directed_bucket[p].size() != 0) begin
      bucket = directed_bucket[p][0];
      key = directed_key[p][0];
      return;
    end
    if (hot_address[p].size() != 0 && $urandom_range(99) < hot_pct)
      bucket = hot_address[p][$urandom_range(hot_address[p].size() - 1)];
    else
      bucket = BUCKET_BITS'($urandom);
    b = int'(group_map(current_cfg(p), bucket));
    roll = $urandom_range(99);
    if (roll < special_key_pct && bucket_keys[b].size() != 0)
      key = bucket_keys[b][$urandom_range(bucket_keys[b].size() - 1)];
    else if (roll < special_key_pct + 60 && bucket_hist[b].size() != 0) begin
      version = bucket_hist[b].size() - 1;
      if (version > 0 && $urandom_range(3) == 0)
        version--;
      image = bucket_hist[b][version].image;
      key = image[ENTRY_BITS * $urandom_range(STAGED_WAYS - 1) + 1 +: KEY_BITS];
      if ($urandom_range(9) == 0) begin
        position = $urandom_range(KEY_BITS - 1);
        key[position] = ~key[position];
      end
    end else
      key = random_key();
  endfunction

  function automatic void drive_ports();
    logic [BUCKET_BITS-1:0] bucket;
    logic [KEY_BITS-1:0] key;
    bit valid;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (hot_stale[p])
        collect_hot(p, hot_cfg[p]);
      valid = 1'b0;
      if (traffic[p] == TRAFFIC_FULL)
        valid = 1'b1;
      else if (traffic[p] == TRAFFIC_RANDOM)
        valid = $urandom_range(99) < valid_pct[p];
      if (directed_bucket[p].size() != 0)
        valid = 1'b1;
      if (valid)
        pick_request(p, bucket, key);
      else begin
        bucket = BUCKET_BITS'($urandom);
        key = random_key();
      end
      req_valid[p] = valid;
      req_bucket[p] = bucket;
      req_key[p] = key;
      req_handle[p] = HANDLE_BITS'($urandom);
      case (ready_mode[p])
        READY_HIGH:   rsp_ready[p] = 1'b1;
        READY_LOW:    rsp_ready[p] = 1'b0;
        READY_TOGGLE: begin
          ready_phase[p] = ~ready_phase[p];
          rsp_ready[p] = ready_phase[p];
        end
        default:      rsp_ready[p] = $urandom_range(99) < ready_pct[p];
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
    head_seen[p] = 1'b1;
    request = pending[p][0];
    latency = int'(cycle - request.accept_cycle);
    if (latency > latency_max)
      latency_max = latency;
    if (expected_latency != 0 && latency != expected_latency)
      fail($sformatf("port %0d: latency %0d cycles, expected %0d (handle %06h)", p, latency, expected_latency,
                     request.handle));
    got = result_t'(fields[31:0]);
    if (request.directed)
      directed_checked++;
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

  // Runs at every falling edge of clk. Outputs are checked as the last rising edge left them, new
  // inputs are driven, and the transfers of the next rising edge are recorded.
  function automatic void port_step();
    logic [55:0] fields;
    bit quiet;
    bit closed;
    bit settling;
    request_t request;
    longint gap;
    if (core_flush_pending && cycle >= core_fall_cycle + RESET_ACT_EDGES) begin
      core_flush_pending = 1'b0;
      flush_core_model();
    end
    settling = core_in_reset || core_flush_pending;
    quiet = cycle >= core_fall_cycle + RESET_ACT_EDGES && (core_in_reset || cycle < core_rise_cycle + CORE_RELEASE_MIN);

    // Edges are counted from the first that samples rst_n low. Ready is low from the third, so that
    // no request transfers into logic in reset, and rsp_valid from the fourth.
    closed = cycle >= core_fall_cycle + READY_OFF_EDGES && (core_in_reset || cycle < core_rise_cycle + CORE_RELEASE_MIN);

    // Outputs
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      fields = {rsp_handle[p], rsp_hit[p], rsp_action[p], rsp_location[p], rsp_corrected[p], rsp_error[p]};
      if (cycle < RESET_ACT_EDGES)
        continue;
      if (!rsp_valid[p] && fields != '0)
        fail($sformatf("port %0d: result fields %014h while rsp_valid is low", p, fields));
      if (quiet && (req_ready[p] || rsp_valid[p]))
        fail($sformatf("port %0d: req_ready %0d rsp_valid %0d while the core is in reset", p, req_ready[p],
                       rsp_valid[p]));
      if (closed && req_ready[p])
        fail($sformatf("port %0d: req_ready high at the third edge after rst_n fell", p));
      if (ready_forbidden[p] && req_ready[p])
        fail($sformatf("port %0d: req_ready high while the port is not enabled", p));
      if (expect_ready_cycle[p] != 0 && cycle >= expect_ready_cycle[p]) begin
        if (!req_ready[p])
          fail($sformatf("port %0d: req_ready still low after the enable was acknowledged (%0d held, cfg %03b rst %0d)", p, pending[p].size(), current_cfg(p), rst_n));
        expect_ready_cycle[p] = 0;
      end
      if (held[p] && !settling) begin
        if (!rsp_valid[p])
          fail($sformatf("port %0d: rsp_valid fell before the result transferred", p));
        else if (fields != held_fields[p])
          fail($sformatf("port %0d: result changed while stalled (%014h to %014h)", p, held_fields[p], fields));
      end
      if (late_check && !settling && !rsp_valid[p] && pending[p].size() != 0
          && cycle - pending[p][0].accept_cycle >= LATENCY_LIMIT)
        fail($sformatf("port %0d: no result %0d cycles after request %06h", p,
                       cycle - pending[p][0].accept_cycle, pending[p][0].handle));
      if (rsp_valid[p] && !head_seen[p])
        check_result(p, fields);
    end

    drive_ports();

    // Transfers at the next rising edge
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      fields = {rsp_handle[p], rsp_hit[p], rsp_action[p], rsp_location[p], rsp_corrected[p], rsp_error[p]};
      held[p] = 1'b0;
      if (rsp_valid[p] && rsp_ready[p] && cycle >= RESET_ACT_EDGES) begin
        if (pending[p].size() != 0)
          void'(pending[p].pop_front());
        head_seen[p] = 1'b0;
        returned[p]++;
        gap = cycle + 1 - last_return_cycle[p];
        if (gap_limit[p] != 0 && last_return_cycle[p] != 0 && gap > gap_limit[p])
          fail($sformatf("port %0d: %0d cycles between results on a bank shared by %0d ports", p, gap,
                         gap_limit[p]));
        last_return_cycle[p] = cycle + 1;
      end else if (rsp_valid[p]) begin
        held[p] = 1'b1;
        held_fields[p] = fields;
      end
      if (await_first[p] && req_ready[p]) begin
        if (!req_valid[p])
          fail($sformatf("port %0d: bench had no request ready in the first cycle", p));
        await_first[p] = 1'b0;
      end
      if (req_valid[p] && req_ready[p]) begin
        request.bucket = req_bucket[p];
        request.key = req_key[p];
        request.handle = req_handle[p];
        request.accept_ps = now_ps() + longint'(low_ps);
        request.accept_cycle = cycle + 1;
        request.directed = directed_bucket[p].size() != 0;
        if (request.directed) begin
          void'(directed_bucket[p].pop_front());
          void'(directed_key[p].pop_front());
        end
        pending[p].push_back(request);
        accepted[p]++;
        if (pending[p].size() > PORT_CAPACITY)
          fail($sformatf("port %0d: holds more than %0d requests", p, PORT_CAPACITY));
      end
    end
  endfunction

  initial begin : core_process
    forever begin
      @(negedge clk);
      if (stop_cycle != 0 && cycle >= stop_cycle)
        $finish;
      port_step();
      -> core_tick;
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
      entries[w] = entry_from_words(staged[2*w], staged[2*w+1]);
    return entries;
  endfunction

  function automatic logic [BUCKET_DATA-1:0] staged_image();
    return bucket_image(staged_entries(), staged[9][7:0], staged[9][19:16]);
  endfunction

  function automatic int staged_bucket();
    return int'(staged[8][11:0]);
  endfunction

  // Read value that the register map gives. A staging register whose last write was abandoned by a
  // management reset is not known.
  function automatic bit expected_read(logic [7:0] addr, output logic [31:0] value);
    value = '0;
    if (is_staging_register(addr)) begin
      value = staged[addr];
      return staged_known[addr];
    end
    if (addr >= REG_PORT_CFG && addr < REG_PORT_CFG + 8'(PORTS))
      value = cfg_word(current_cfg(int'(addr - REG_PORT_CFG)));
    return 1'b1;
  endfunction

  function automatic void check_read(logic [7:0] addr, logic [31:0] data);
    logic [31:0] expected;
    if (expected_read(addr, expected) && data != expected)
      fail($sformatf("read of %02h returned %08h, expected %08h", addr, data, expected));
  endfunction

  // Scoreboard effects of an access, at its request and at its acknowledge
  function automatic int access_begin(bit write, logic [7:0] addr, logic [31:0] wdata, longint raise_ps);
    int p;
    port_cfg_t cfg;
    if (!write)
      return -1;
    if (addr == REG_COMMIT) begin
      for (int index = 0; index < STAGING_COUNT; index++)
        if (!staged_known[index])
          fail($sformatf("bench commits with staging register %0d unknown", index));
      push_bucket(staged_bucket(), staged_image(), raise_ps, NEVER);
      return serial_count;
    end
    if (addr >= REG_PORT_CFG && addr < REG_PORT_CFG + 8'(PORTS)) begin
      p = int'(addr - REG_PORT_CFG);
      cfg = port_cfg_t'({wdata[3:0], wdata[6:4], wdata[8]});
      if (cfg.enable && !group_written(cfg))
        fail($sformatf("bench enables port %0d on group base %0d size %0d before writing all its buckets", p,
                       cfg.base, cfg.size));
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
      if (!bucket_known[b])
        rows_written[b / ROWS]++;
      bucket_known[b] = 1'b1;
    end else if (addr >= REG_PORT_CFG && addr < REG_PORT_CFG + 8'(PORTS)) begin
      p = int'(addr - REG_PORT_CFG);
      index = find_cfg_version(p, serial);
      if (index >= 0) begin
        cfg_hist[p][index].ack_ps = ack_ps;
        if (!cfg_hist[p][index].cfg.enable)
          ready_forbidden[p] = 1'b1;

        // An empty port takes requests once its enable has taken effect. A write that was open when
        // rst_n fell may have been undone by the reset, so its test reads the register back instead.
        else if (pending[p].size() == 0 && !core_in_reset && !core_flush_pending
                 && !(ctl_current.raise_ps < core_fall_ps && ack_ps > core_fall_ps))
          expect_ready_cycle[p] = cycle + 2;
      end
    end else if (is_staging_register(addr)) begin
      staged[addr] = wdata & staging_mask(int'(addr));
      staged_known[addr] = 1'b1;
    end
  endfunction

  function automatic int host_pause();
    return ctl_max_pause <= ctl_min_pause ? ctl_min_pause : $urandom_range(ctl_min_pause, ctl_max_pause);
  endfunction

  function automatic void ctl_finish(bit done);
    ctl_current.done = done;
    if ((ctl_job.flags & REQUIRED) != 0 && !done)
      fail($sformatf("%s of %02h did not complete", ctl_job.write ? "write" : "read", ctl_job.addr));
    if ((ctl_job.flags & CHECK) != 0 && done && !ctl_job.write)
      check_read(ctl_job.addr, ctl_current.rdata);
    if ((ctl_job.flags & KEEP) != 0)
      ctl_results[ctl_job.ticket] = ctl_current;
    if (ctl_job.ticket != 0)
      ctl_finished = ctl_job.ticket;
    ctl_state = CTL_IDLE;
    ctl_pause = host_pause();
  endfunction

  function automatic void push_front_job(int ticket, bit write, logic [7:0] addr, logic [31:0] wdata,
                                         logic [5:0] flags);
    queue_ticket.push_front(ticket);
    queue_write.push_front(write);
    queue_addr.push_front(addr);
    queue_wdata.push_front(wdata);
    queue_flags.push_front(flags);
  endfunction

  function automatic ctl_job_t pop_job();
    ctl_job_t job;
    job.ticket = queue_ticket.pop_front();
    job.write = queue_write.pop_front();
    job.addr = queue_addr.pop_front();
    job.wdata = queue_wdata.pop_front();
    job.flags = queue_flags.pop_front();
    return job;
  endfunction

  // A staging write of the value that the register already holds is left out
  function automatic bit front_unchanged();
    return (queue_flags[0] & SKIP_SAME) != 0 && staged_known[queue_addr[0]]
           && staged[queue_addr[0]] == (queue_wdata[0] & staging_mask(int'(queue_addr[0])));
  endfunction

  function automatic logic [31:0] with_noise(int index, logic [31:0] value);
    logic [31:0] mask;
    mask = staging_mask(index);
    return (value & mask) | ($urandom & ~mask);
  endfunction

  function automatic void staging_words(int bank, int row, entries_t entries, logic [7:0] check, logic [3:0] mask,
                                        output logic [31:0] words [STAGING_COUNT]);
    logic [63:0] pair;
    for (int w = 0; w < STAGED_WAYS; w++) begin
      pair = entry_words(entries[w]);
      words[2 * w] = pair[31:0];
      words[2 * w + 1] = pair[63:32];
    end
    words[8] = {20'h0, 4'(bank), 8'(row)};
    words[9] = {12'h0, mask, 8'h00, check};
  endfunction

  // A bucket write becomes its staging writes and a commit, which carries the job's ticket
  function automatic void expand_bucket();
    ctl_job_t    job;
    logic [11:0] place;
    logic [11:0] check;
    logic [31:0] words [STAGING_COUNT];
    job = pop_job();
    place = queue_place.pop_front();
    check = queue_check.pop_front();
    staging_words(int'(place[11:8]), int'(place[7:0]), queue_entries.pop_front(), check[7:0], check[11:8], words);
    push_front_job(job.ticket, 1'b1, REG_COMMIT, $urandom, job.flags & ~BUCKET);
    /*verilator unroll_disable*/
    for (int index = STAGING_COUNT - 1; index >= 0; index--)
      push_front_job(0, 1'b1, 8'(index), with_noise(index, words[index]), REQUIRED | SKIP_SAME);
  endfunction

  function automatic void ctl_release_pins();
    ctl_req = 1'b0;
    ctl_write = 1'($urandom);
    ctl_addr = 8'($urandom);
    ctl_wdata = $urandom;
  endfunction

  // Next queued access onto the pins. Bucket writes are expanded first, and staging writes of the
  // value that the register already holds are dropped.
  function automatic void ctl_raise();
    longint raise_ps;
    bit     core_reg;
    while (queue_flags.size() != 0 && ((queue_flags[0] & BUCKET) != 0 || front_unchanged())) begin
      if ((queue_flags[0] & BUCKET) != 0)
        expand_bucket();
      else begin
        ctl_job = pop_job();
        if (ctl_job.ticket != 0)
          ctl_finished = ctl_job.ticket;
      end
    end
    if (queue_flags.size() == 0 || (mgmt_in_reset && (queue_flags[0] & IN_RESET) == 0))
      return;
    ctl_job = pop_job();
    if (ctl_job.ticket != 0)
      ctl_ticket = ctl_job.ticket;
    core_reg = is_core_register(ctl_job.addr);
    ctl_req = 1'b1;
    ctl_write = ctl_job.write;
    ctl_addr = ctl_job.addr;
    ctl_wdata = ctl_job.wdata;
    raise_ps = now_ps();
    ctl_current.rdata = '0;
    ctl_current.raise_ps = raise_ps;
    ctl_current.ack_ps = NEVER;
    ctl_current.serial = access_begin(ctl_job.write, ctl_job.addr, ctl_job.wdata, raise_ps);
    ctl_raise_cycle = mgmt_cycle;
    ctl_resets_at_start = mgmt_reset_count;
    ctl_samples = 0;

    // The response limits hold once both domains have left reset
    ctl_settled = !mgmt_in_reset && raise_ps >= mgmt_rise_ps + longint'(MGMT_RELEASE_MAX + 1) * mgmt_period_ps;
    if (core_reg)
      ctl_settled &= !core_in_reset && !core_access_abandoned
                     && raise_ps >= core_rise_ps + longint'(CORE_RELEASE_MAX + 4) * period_ps;
    ctl_state = CTL_REQUEST;
  endfunction

  // An access whose request the host dropped at a management reset
  function automatic void ctl_abandon();
    if (is_core_register(ctl_job.addr))
      core_access_abandoned = 1'b1;
    if (ctl_job.write && is_staging_register(ctl_job.addr))
      staged_known[ctl_job.addr] = 1'b0;
    ctl_finish(1'b0);
  endfunction

  // The host abandons its open access and raises the next one at once, without waiting for a
  // falling edge of mgmt_clk
  function automatic void ctl_follow_now();
    if (ctl_state == CTL_REQUEST && !ctl_req && mgmt_reset_count != ctl_resets_at_start)
      ctl_abandon();
    if (ctl_state == CTL_IDLE) begin
      ctl_pause = 0;
      ctl_raise();
    end
  endfunction

  // The host side of the four-phase handshake, one step per falling edge of mgmt_clk. The host
  // reacts to ctl_ack within the cycle, or after a random pause of up to ctl_max_pause cycles.
  function automatic void ctl_step();
    bit core_reg;
    int cycles;
    int bound;
    core_reg = is_core_register(ctl_job.addr);
    case (ctl_state)
      CTL_IDLE: begin
        if (ctl_pause > 0)
          ctl_pause--;
        if (ctl_pause == 0)
          ctl_raise();
      end

      CTL_REQUEST: begin
        ctl_samples++;
        if (mgmt_reset_count != ctl_resets_at_start && !ctl_req)
          ctl_abandon();
        else if (ctl_ack && !(mgmt_reset_count != 0 && mgmt_cycle <= mgmt_fall_cycle + RESET_ACT_EDGES)) begin
          // An acknowledge while a reset takes effect is not taken: a request that is high through
          // the reset, or raised during it, is a new access once the management logic has restarted.
          ctl_current.ack_ps = mgmt_edge_ps;
          ctl_current.rdata = ctl_rdata;
          cycles = int'(mgmt_cycle - ctl_raise_cycle - 1);
          bound = core_reg ? CORE_ACK_MAX : is_staging_register(ctl_job.addr) ? STAGING_ACK_MAX : ACK_TIMEOUT;
          if (mgmt_reset_count == ctl_resets_at_start && ctl_settled && core_fall_ps < ctl_current.raise_ps
              && cycles > bound)
            fail($sformatf("control access to %02h: ctl_ack %0d cycles after the request, limit %0d",
                           ctl_job.addr, cycles, bound));

          // The core's acknowledge of this request comes back through two synchronizer flops, which
          // sample it at the first edge after the request at the earliest. A sooner ctl_ack answers
          // an older, withdrawn request.
          if (core_reg && cycles < CORE_ACK_MIN)
            fail($sformatf("control access to %02h: ctl_ack %0d cycle(s) after the request, before its core acknowledge can return",
                           ctl_job.addr, cycles));
          if (core_reg && core_fall_ps >= 0
              && ctl_current.raise_ps > core_fall_ps + longint'(RESET_ACT_EDGES + 1) * period_ps
              && (core_in_reset || ctl_current.ack_ps < core_rise_ps + longint'(CORE_RELEASE_MIN) * period_ps))
            fail($sformatf("control access to %02h completed while the core was in reset", ctl_job.addr));
          if (core_reg)
            core_access_abandoned = 1'b0;
          access_end(ctl_job.write, ctl_job.addr, ctl_job.wdata, ctl_current.ack_ps, ctl_current.serial);
          ctl_samples = 0;
          ctl_resets_at_start = mgmt_reset_count;
          ctl_pause = host_pause();
          ctl_state = CTL_RELEASE;
          if (ctl_pause == 0)
            ctl_release_pins();
        end else if (ctl_samples > ACK_TIMEOUT) begin
          fail($sformatf("control access to %02h: no ctl_ack", ctl_job.addr));
          ctl_release_pins();
          ctl_finish(1'b0);
        end
      end

      default: begin
        ctl_samples++;
        if (ctl_req && mgmt_reset_count != ctl_resets_at_start) begin
          // A reset while the host still holds its request makes the request a new access
          ctl_samples = 0;
          ctl_state = CTL_REQUEST;
        end else if (ctl_req) begin
          if (!ctl_job.write && ctl_rdata != ctl_current.rdata)
            fail($sformatf("ctl_rdata changed from %08h to %08h while ctl_ack was high", ctl_current.rdata,
                           ctl_rdata));
          if (ctl_pause > 0)
            ctl_pause--;
          if (ctl_pause == 0)
            ctl_release_pins();
        end else if (mgmt_reset_count != ctl_resets_at_start || !ctl_ack)
          ctl_finish(1'b1);
        else if (!ctl_job.write && ctl_rdata != ctl_current.rdata)
          fail($sformatf("ctl_rdata changed from %08h to %08h while ctl_ack was high", ctl_current.rdata,
                         ctl_rdata));
        else if (ctl_samples > ACK_TIMEOUT) begin
          fail($sformatf("control access to %02h: ctl_ack stuck high", ctl_job.addr));
          ctl_finish(1'b0);
        end
      end
    endcase
  endfunction

  // Runs at every falling edge of mgmt_clk: pin checks, then the host
  function automatic void mgmt_step();
    bit exempt;
    if (mgmt_cycle >= RESET_ACT_EDGES) begin
      if (!ctl_ack && ctl_rdata != '0)
        fail($sformatf("ctl_rdata %08h while ctl_ack is low", ctl_rdata));
      if (ctl_ack && mgmt_cycle >= mgmt_fall_cycle + RESET_ACT_EDGES
          && (mgmt_in_reset || mgmt_cycle <= mgmt_release_cycle + 2 || mgmt_cycle == mgmt_fall_cycle + RESET_ACT_EDGES))
        fail("ctl_ack high from the fourth edge after mgmt_rst_n fell");
      exempt = mgmt_in_reset || mgmt_cycle <= mgmt_fall_cycle + RESET_ACT_EDGES;
      if (!exempt && ctl_ack && !last_ack && !last_req)
        fail("ctl_ack rose without a request");

      // A request that falls before its acknowledge is abandoned at once, reset or not
      if (ctl_ack && !last_ack && !req_sampled)
        fail("ctl_ack rose at an edge that sampled ctl_req low");
      if (!exempt && !ctl_ack && last_ack && last_req)
        fail("ctl_ack fell while ctl_req was high");
    end
    ctl_step();
    last_ack = ctl_ack;
    last_req = ctl_req;
  endfunction

  initial begin : mgmt_process
    forever begin
      @(negedge mgmt_clk);
      mgmt_step();
      -> mgmt_tick;
    end
  end

  // ==========================================================================
  // Test primitives
  // ==========================================================================

  // Timed steps are kept to a few small tasks, because every call of a timed task is expanded in
  // place. Control accesses are posted to the host's queue and checked by the host when they end.

  task automatic wait_core(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_mgmt(int count);
    repeat (count) @(mgmt_tick);
  endtask

  task automatic ctl_sync();
    while (ctl_finished != ctl_posted)
      @(mgmt_tick);
  endtask

  task automatic ctl_wait(int ticket, output ctl_result_t result);
    while (ctl_finished < ticket)
      @(mgmt_tick);
    result = ctl_results[ticket];
    ctl_results.delete(ticket);
  endtask

  function automatic int ctl_post(bit write, logic [7:0] addr, logic [31:0] wdata, logic [5:0] flags);
    ctl_posted++;
    queue_ticket.push_back(ctl_posted);
    queue_write.push_back(write);
    queue_addr.push_back(addr);
    queue_wdata.push_back(wdata);
    queue_flags.push_back(flags);
    return ctl_posted;
  endfunction

  // An access whose outcome the test judges itself
  function automatic int post_access(bit write, logic [7:0] addr, logic [31:0] wdata, bit in_reset);
    return ctl_post(write, addr, wdata, in_reset ? (KEEP | IN_RESET) : KEEP);
  endfunction

  function automatic void post_write(logic [7:0] addr, logic [31:0] data);
    void'(ctl_post(1'b1, addr, data, REQUIRED));
  endfunction

  function automatic void post_read_check(logic [7:0] addr);
    void'(ctl_post(1'b0, addr, 32'h0, REQUIRED | CHECK));
  endfunction

  // Unlisted bits carry noise, because the register map makes them ignore writes
  function automatic void stage(int index, logic [31:0] value);
    void'(ctl_post(1'b1, 8'(index), with_noise(index, value), REQUIRED | SKIP_SAME));
  endfunction

  function automatic void post_port(int p, port_cfg_t cfg);
    post_write(REG_PORT_CFG + 8'(p), cfg_word(cfg) | ($urandom & ~PORT_CFG_MASK));
  endfunction

  function automatic void post_commit();
    post_write(REG_COMMIT, $urandom);
  endfunction

  function automatic void post_bucket(int bank, int row, entries_t entries, logic [7:0] check, logic [3:0] mask);
    void'(ctl_post(1'b1, REG_COMMIT, 32'h0, REQUIRED | BUCKET));
    queue_place.push_back({4'(bank), 8'(row)});
    queue_entries.push_back(entries);
    queue_check.push_back({mask, check});
  endfunction

  task automatic write_register(logic [7:0] addr, logic [31:0] data);
    post_write(addr, data);
    ctl_sync();
  endtask

  task automatic read_register(logic [7:0] addr, output logic [31:0] data);
    ctl_result_t result;
    ctl_wait(ctl_post(1'b0, addr, 32'h0, REQUIRED | KEEP), result);
    data = result.rdata;
  endtask

  task automatic read_check(logic [7:0] addr);
    post_read_check(addr);
    ctl_sync();
  endtask

  task automatic set_port(int p, port_cfg_t cfg);
    post_port(p, cfg);
    ctl_sync();
  endtask

  task automatic commit();
    post_commit();
    ctl_sync();
  endtask

  task automatic write_bucket(int bank, int row, entries_t entries, logic [7:0] check, logic [3:0] mask);
    post_bucket(bank, row, entries, check, mask);
    ctl_sync();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n falls and rises at random points before a rising edge of clk, and stays low for at least
  // length cycles
  task automatic core_reset_pulse(int length);
    int fall_offset;
    @(core_tick);
    fall_offset = $urandom_range(low_ps - 20);
    #(real'(fall_offset) / 1000.0);
    assert_core();
    repeat (length) @(core_tick);
    #(real'($urandom_range(fall_offset, low_ps - 20)) / 1000.0);
    release_core();
  endtask

  function automatic void assert_core();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_fall_cycle = cycle;
    core_fall_ps = now_ps();
    core_flush_pending = 1'b1;
  endfunction

  // A time moved a few picoseconds off any rising edge of clk, so that the edge that first sees a
  // change of rst_n is known
  function automatic longint off_core_edge(longint at_ps);
    longint phase;
    phase = (at_ps - core_edge_ps) % longint'(period_ps);
    if (phase < 3 || phase > longint'(period_ps - 3))
      return at_ps + 6;
    return at_ps;
  endfunction

  // rst_n low from fall_ps for width_ps, which may be shorter than a clk cycle
  task automatic core_reset_at(longint fall_ps, int width_ps);
    fall_ps = off_core_edge(fall_ps);
    if (fall_ps > now_ps())
      #(real'(fall_ps - now_ps()) / 1000.0);
    assert_core();
    #(real'(off_core_edge(fall_ps + longint'(width_ps)) - now_ps()) / 1000.0);
    release_core();
  endtask

  // mgmt_rst_n falls offset_ps after a falling edge of mgmt_clk. The host drops its request with it,
  // unless keep is set: the request is then taken as a new access after the reset.
  task automatic mgmt_assert(int offset_ps, bit keep);
    #(real'(offset_ps) / 1000.0);
    mgmt_rst_n = 1'b0;
    if (!keep)
      ctl_req = 1'b0;
    mgmt_in_reset = 1'b1;
    mgmt_fall_cycle = mgmt_cycle;
    mgmt_fall_ps = now_ps();
    mgmt_reset_count++;
  endtask

  // The pulse lasts length cycles of mgmt_clk and up to one more, so that at least one rising edge
  // samples it low
  task automatic mgmt_release(int length);
    longint release_ps;
    release_ps = mgmt_fall_ps + longint'(length) * mgmt_period_ps + longint'($urandom_range(mgmt_period_ps - 20));
    if (release_ps > now_ps())
      #(real'(release_ps - now_ps()) / 1000.0);
    release_mgmt();
  endtask

  // A pulse shorter than a cycle, between two rising edges of mgmt_clk
  task automatic mgmt_short_pulse(bit keep);
    @(mgmt_tick);
    mgmt_assert($urandom_range(100, 900), keep);
    #(real'($urandom_range(100, 900)) / 1000.0);
    release_mgmt();
  endtask

  task automatic mgmt_reset_pulse(int length, bit keep);
    @(mgmt_tick);
    mgmt_assert($urandom_range(mgmt_period_ps - 20), keep);
    mgmt_release(length);
  endtask

  // A pulse of width_ps that starts offset_ps after a rising edge of mgmt_clk
  task automatic mgmt_pulse(int offset_ps, int width_ps, bit keep);
    @(posedge mgmt_clk);
    mgmt_assert(offset_ps, keep);
    #(real'(width_ps) / 1000.0);
    release_mgmt();
  endtask

  // ==========================================================================
  // Setup helpers
  // ==========================================================================

  task automatic release_core();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_rise_ps = now_ps();
    core_rise_cycle = cycle;
  endtask

  function automatic void release_mgmt();
    mgmt_rst_n = 1'b1;
    mgmt_in_reset = 1'b0;
    mgmt_rise_ps = now_ps();
    mgmt_release_cycle = mgmt_cycle;
  endfunction

  // Power-up: both resets from time 0, released in either order, then every staging register
  task automatic bring_up();
    wait_mgmt(8);
    if ($urandom_range(1)) begin
      release_mgmt();
      wait_core(7);
      release_core();
    end else begin
      release_core();
      wait_mgmt(2);
      release_mgmt();
    end
    wait_core(CORE_RELEASE_MAX + 4);
    wait_mgmt(MGMT_RELEASE_MAX + 1);
    for (int index = 0; index < STAGING_COUNT; index++)
      stage(index, index == 9 ? 32'h0 : $urandom);
    ctl_sync();
  endtask

  // Every bucket of the banks that is not written yet. One way's key changes from one bucket to the
  // next, and now and then a whole entry, so that few staging writes are needed.
  task automatic fill_banks(logic [15:0] banks);
    entries_t entries;
    int pause;
    pause = ctl_max_pause;
    ctl_max_pause = 0;
    ctl_sync();
    entries = staged_entries();
    for (int g = 0; g < GLOBAL_BANKS; g++) begin
      if (!banks[g])
        continue;
      for (int r = 0; r < ROWS; r++) begin
        if (bucket_known[g * ROWS + r])
          continue;
        entries[r % STAGED_WAYS][32:1] = $urandom;
        if (r % 16 == 5)
          entries[(r / 16) % STAGED_WAYS] = random_entry(80);
        post_bucket(g, r, entries, 8'h00, 4'h0);
      end
    end
    ctl_sync();
    ctl_max_pause = pause;
  endtask

  // Buckets with repeated keys, misses and empty ways, kept as hot buckets of the ports
  task automatic write_special(int bank, int count, int duplicate_pct);
    entries_t entries;
    int row;
    int way;
    int other;
    int b;
    for (int i = 0; i < count; i++) begin
      row = $urandom_range(ROWS - 1);
      b = bank * ROWS + row;
      for (int w = 0; w < STAGED_WAYS; w++)
        entries[w] = random_entry(75);
      way = $urandom_range(STAGED_WAYS - 1);
      entries[way][0] = 1'b1;
      if ($urandom_range(99) < duplicate_pct) begin
        for (int copies = 0; copies < 2; copies++) begin
          other = $urandom_range(STAGED_WAYS - 1);
          entries[other][KEY_BITS:1] = entries[way][KEY_BITS:1];
          entries[other][0] = 1'($urandom);
        end
      end
      write_bucket(bank, row, entries, 8'h00, 4'h0);
      bucket_keys[b].delete();
      for (int w = 0; w < STAGED_WAYS; w++)
        bucket_keys[b].push_back(entries[w][KEY_BITS:1]);
    end
  endtask

  // Hot buckets of a port: the special buckets of its group. The list is rebuilt by the port
  // process, so that this loop is expanded once.
  function automatic void refresh_hot(int p, port_cfg_t cfg);
    hot_cfg[p] = cfg;
    hot_stale[p] = 1'b1;
  endfunction

  function automatic void collect_hot(int p, port_cfg_t cfg);
    hot_stale[p] = 1'b0;
    hot_address[p].delete();
    for (int b = 0; b < BUCKETS; b++)
      if (bucket_keys[b].size() != 0 && in_group(cfg, 4'(b / ROWS)))
        hot_address[p].push_back(group_address(cfg, 4'(b / ROWS), 8'(b)));
  endfunction

  task automatic enable_port(int p, port_cfg_t cfg);
    set_port(p, cfg);
    refresh_hot(p, cfg);
  endtask

  function automatic void set_traffic(int mode, int valid, int ready, int ready_percent);
    for (int p = 0; p < PORTS; p++) begin
      traffic[p] = mode;
      valid_pct[p] = valid;
      ready_mode[p] = ready;
      ready_pct[p] = ready_percent;
    end
  endfunction

  function automatic bit ports_busy();
    for (int p = 0; p < PORTS; p++)
      if (pending[p].size() != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic drain();
    longint limit;
    set_traffic(TRAFFIC_OFF, 0, READY_HIGH, 100);
    limit = cycle + 3000;
    while (ports_busy() && cycle < limit)
      @(core_tick);
    if (ports_busy())
      fail("results still missing after the drain time");
    wait_core(4);
  endtask

  // ==========================================================================
  // Reference tables
  // ==========================================================================

  logic [15:0] interleave_table [5 * 4096];
  logic [63:0] ecc_table        [4096];

  function automatic void check_reference_tables();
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
    /*verilator unroll_disable*/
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

    // Worked examples of the interface document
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
      /*verilator unroll_disable*/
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
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    port_cfg_t   cfgs [PORTS];
    longint      first_accepted [PORTS];
    longint      first_returned [PORTS];
    longint      took;
    longint      gave;
    longint      total;
    real         start_ns;
    real         end_ns;
    int          window;
    window = 2400;

    // Port P looks up its table in slice 3 - P, the longest lanes for ports 0 and 3
    for (int p = 0; p < PORTS; p++)
      cfgs[p] = make_cfg(4 * (3 - p), 1, 1'b1);
    special_key_pct = 0;
    expected_latency = PIPE_LATENCY;
    late_check = 1'b1;
    set_traffic(TRAFFIC_FULL, 100, READY_HIGH, 100);
    for (int p = 0; p < PORTS; p++)
      enable_port(p, cfgs[p]);
    wait_core(40);

    // Steady window
    start_ns = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      first_accepted[p] = accepted[p];
      first_returned[p] = returned[p];
    end
    wait_core(window);
    end_ns = $realtime;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      took = accepted[p] - first_accepted[p];
      gave = returned[p] - first_returned[p];
      total += took;
      if (took != window)
        fail($sformatf("port %0d accepted %0d lookups in %0d cycles", p, took, window));
      if (gave != window)
        fail($sformatf("port %0d returned %0d results in %0d cycles", p, gave, window));
    end

    // Every port against every other slice
    for (int shift = 1; shift < SLICES; shift++) begin
      drain();
      for (int p = 0; p < PORTS; p++)
        enable_port(p, make_cfg(4 * ((3 - p + shift) % SLICES), 1, 1'b1));
      set_traffic(TRAFFIC_FULL, 100, READY_HIGH, 100);
      wait_core(150);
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

  // Round robin: every port gets its share, and no port waits more than one turn of the others
  task automatic check_share(int ports, int window);
    longint start [PORTS];
    longint counts [PORTS];
    longint total;
    longint share;
    for (int p = 0; p < ports; p++) begin
      start[p] = accepted[p];
      last_return_cycle[p] = 0;
      gap_limit[p] = ports;
    end
    wait_core(window);
    total = 0;
    for (int p = 0; p < ports; p++) begin
      counts[p] = accepted[p] - start[p];
      total += counts[p];
      gap_limit[p] = 0;
    end
    if (total < window - 8)
      fail($sformatf("%0d ports on one bank took %0d lookups in %0d cycles", ports, total, window));
    share = window / ports;
    for (int p = 0; p < ports; p++)
      if (counts[p] < share - 8 || counts[p] > share + 8)
        fail($sformatf("port %0d took %0d of %0d bank cycles shared by %0d ports", p, counts[p], window, ports));
  endtask

  task automatic register_check();
    logic [7:0] addr;
    for (int index = 0; index < STAGING_COUNT; index++)
      read_check(8'(index));
    read_check(REG_COMMIT);
    for (int p = 0; p < PORTS; p++)
      read_check(REG_PORT_CFG + 8'(p));
    for (int i = 0; i < 8; i++) begin
      addr = i % 2 == 0 ? 8'($urandom_range(8'h14, 8'hFF)) : 8'($urandom_range(8'h0B, 8'h0F));
      write_register(addr, $urandom);
      read_check(addr);
    end
  endtask

  task automatic test_sharing();
    int special_banks [4] = '{5, 3, 9, 14};
    int extra_kinds [5] = '{0, 2, 3, 8, 9};

    // Sizes 4 to 7 take the whole pool, so every bucket was written first
    for (int i = 0; i < 4; i++)
      write_special(special_banks[i], i == 0 ? 24 : 6, 60);
    special_key_pct = 30;
    hot_pct = 30;

    // Faults in every way of every bank: an uncorrectable one, a corrected data bit and one more kind
    for (int g = 0; g < GLOBAL_BANKS; g++)
      for (int w = 0; w < WAYS; w++) begin
        post_fault_way(w % 2 == 0 ? 6 : 7, w, g, $urandom_range(ROWS - 1));
        post_fault_way(w % 2 == 0 ? 1 : 4, w, g, $urandom_range(ROWS - 1));
        post_fault_way(extra_kinds[(g + w) % 5], w, g, $urandom_range(ROWS - 1));
      end
    ctl_sync();

    // Two ports on bank 5
    set_traffic(TRAFFIC_OFF, 100, READY_HIGH, 100);
    enable_port(0, make_cfg(5, 0, 1'b1));
    enable_port(1, make_cfg(5, 0, 1'b1));
    traffic[0] = TRAFFIC_FULL;
    traffic[1] = TRAFFIC_FULL;
    wait_core(60);
    check_share(2, 600);
    drain();

    // Four ports on each bank in turn, mostly on the buckets with faults
    special_key_pct = 60;
    hot_pct = 70;
    for (int g = 0; g < GLOBAL_BANKS; g++) begin
      for (int p = 0; p < PORTS; p++)
        enable_port(p, make_cfg((g + 5) % GLOBAL_BANKS, 0, 1'b1));
      set_traffic(TRAFFIC_FULL, 100, READY_HIGH, 100);
      wait_core(60);
      check_share(4, g == 0 ? 800 : 400);
      drain();
    end
    special_key_pct = 30;
    hot_pct = 30;

    // Overlapping groups of every size
    enable_port(0, make_cfg(3, 4, 1'b1));
    enable_port(1, make_cfg(9, 3, 1'b1));
    enable_port(2, make_cfg(7, 1, 1'b1));
    enable_port(3, make_cfg(0, 6, 1'b1));
    set_traffic(TRAFFIC_RANDOM, 75, READY_RANDOM, 85);
    ctl_max_pause = 2;
    register_check();
    wait_core(800);
    enable_port(1, make_cfg(14, 7, 1'b1));
    enable_port(2, make_cfg(12, 0, 1'b1));
    enable_port(3, make_cfg(6, 2, 1'b1));
    wait_core(500);
    enable_port(0, make_cfg(10, 5, 1'b1));
    wait_core(300);
    drain();
    register_check();
  endtask

  // ==========================================================================
  // Run: ECC
  // ==========================================================================

  // One bucket with a chosen fault, with the keys worth looking up kept beside it
  function automatic void post_fault(int kind, int bank, int row);
    post_fault_way(kind, -1, bank, row);
  endfunction

  function automatic void post_fault_way(int kind, int way, int bank, int row);
    entries_t   intended;
    entries_t   stored;
    logic [7:0] check;
    logic [3:0] mask;
    int         b;
    reference::fault_bucket(kind, way, intended, stored, check, mask);
    post_bucket(bank, row, stored, check, mask);
    b = bank * ROWS + row;
    bucket_keys[b].delete();
    for (int w = 0; w < STAGED_WAYS; w++) begin
      bucket_keys[b].push_back(intended[w][KEY_BITS:1]);
      bucket_keys[b].push_back(stored[w][KEY_BITS:1]);
    end
  endfunction

  // Intended entries stored with a corrected data bit in each way of faulted. The reference must find
  // every way's key in its own way, with the corrected flag, or the bucket does not test the decoder.
  function automatic void post_corrected(int bank, int row, entries_t intended, logic [7:0] check,
                                         logic [3:0] faulted, int offset);
    entries_t               stored;
    logic [BUCKET_DATA-1:0] image;
    result_t                expected;
    int                     b;
    stored = reference::data_faults(intended, faulted, offset);
    post_bucket(bank, row, stored, check, faulted);
    image = bucket_image(stored, check, faulted);
    b = bank * ROWS + row;
    bucket_keys[b].delete();
    for (int w = 0; w < WAYS; w++) begin
      bucket_keys[b].push_back(intended[w][KEY_BITS:1]);
      expected = bucket_lookup(image, intended[w][KEY_BITS:1], 4'(bank), 8'(row));
      if (!expected.hit || expected.location != {4'(bank), 8'(row), 2'(w)}
          || expected.action != intended[w][DATA_BITS-1:KEY_BITS+1] || !expected.corrected || expected.error)
        fail($sformatf("bench fault in bank %0d row %02h: reference misses way %0d or its correction", bank,
                       row, w));
    end
  endfunction

  function automatic bit directed_busy();
    for (int p = 0; p < PORTS; p++)
      if (directed_bucket[p].size() != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_ecc();
    port_cfg_t              cfgs         [PORTS];
    port_cfg_t              sweep_cfgs   [PORTS];
    int                     p;
    int                     row;
    int                     first_row    [GLOBAL_BANKS];
    int                     offset;
    logic [3:0]             faulted;
    entries_t               intended;
    logic [7:0]             check;
    logic [BUCKET_BITS-1:0] sweep_bucket [PORTS][$];
    logic [KEY_BITS-1:0]    sweep_key    [PORTS][$];
    int                     planned;
    longint                 limit;

    // Port P on bank P of slice P, so that each bank position of the slice is tested. Every kind of
    // fault goes to three of the four banks.
    for (int q = 0; q < PORTS; q++)
      cfgs[q] = make_cfg(5 * q, 0, 1'b1);
    for (int i = 0; i < 36; i++)
      post_fault(i % 12, int'(cfgs[(i + i / 12) % PORTS].base), $urandom_range(ROWS - 1));
    ctl_sync();
    special_key_pct = 60;
    hot_pct = 70;
    set_traffic(TRAFFIC_RANDOM, 85, READY_RANDOM, 90);
    for (int q = 0; q < PORTS; q++)
      enable_port(q, cfgs[q]);
    wait_core(1000);

    // Faults written while the same buckets are looked up
    for (int i = 0; i < 8; i++) begin
      p = $urandom_range(PORTS - 1);
      row = int'(hot_address[p][$urandom_range(hot_address[p].size() - 1)][7:0]);
      post_fault($urandom_range(11), int'(cfgs[p].base), row);
      ctl_sync();
    end
    wait_core(400);
    drain();

    // Corrected data faults in every bit of every way, then in each way alone, in every bank of the
    // pool. Port P takes the four banks of slice 3 - P, so that the flags also cross the lanes that
    // the faults above leave out. Each fault is written to all sixteen banks before the next, so
    // that most buckets take only their address and commit writes.
    planned = 0;
    for (int q = 0; q < PORTS; q++)
      sweep_cfgs[q] = make_cfg(BANKS * (SLICES - 1 - q), RESET_SIZE, 1'b1);
    for (int g = 0; g < GLOBAL_BANKS; g++)
      first_row[g] = $urandom_range(ROWS - 1);
    reference::common_check(intended, check);
    for (int j = 0; j < DATA_BITS + WAYS; j++) begin
      faulted = j < DATA_BITS ? 4'hF : 4'(1 << (j - DATA_BITS));
      offset = j < DATA_BITS ? j : $urandom_range(DATA_BITS - 1);
      for (int g = 0; g < GLOBAL_BANKS; g++) begin
        p = SLICES - 1 - g / BANKS;
        row = (first_row[g] + j) % ROWS;
        post_corrected(g, row, intended, check, faulted, offset);
        for (int w = 0; w < WAYS; w++) begin
          sweep_bucket[p].push_back(group_address(sweep_cfgs[p], 4'(g), 8'(row)));
          sweep_key[p].push_back(intended[w][KEY_BITS:1]);
          planned++;
        end
      end
    end
    ctl_sync();
    for (int q = 0; q < PORTS; q++)
      enable_port(q, sweep_cfgs[q]);
    for (int q = 0; q < PORTS; q++) begin
      directed_bucket[q] = sweep_bucket[q];
      directed_key[q] = sweep_key[q];
    end
    limit = cycle + 4000;
    while (directed_busy() && cycle < limit)
      @(core_tick);
    drain();
    if (directed_checked != planned)
      fail($sformatf("%0d of %0d lookups of corrected entries were checked", directed_checked, planned));

    if (corrected_seen[0] == 0 || corrected_seen[1] == 0 || error_seen[0] == 0 || error_seen[1] == 0)
      fail($sformatf("ECC cases not reached: corrected miss %0d, corrected hit %0d, error miss %0d, error hit %0d",
                     corrected_seen[0], corrected_seen[1], error_seen[0], error_seen[1]));
  endtask

  // ==========================================================================
  // Run: bucket writes and group changes in traffic
  // ==========================================================================

  function automatic void post_rewrite(int b);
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
    post_bucket(b / ROWS, b % ROWS, entries, 8'h00, 4'h0);
  endfunction

  function automatic int random_bucket(port_cfg_t cfg);
    return int'(group_map(cfg, BUCKET_BITS'($urandom)));
  endfunction

  // Each bucket write takes the bank from the lookups for one cycle. Ports alone on the bank at full
  // rate then return one result fewer per write between them, because their lanes never run empty.
  // With four ports on the bank, a write puts five cycles between two grants of each lane, so the
  // request sent on the first grant's credit arrives before the second grant and finds seven held.
  task automatic write_cost(logic [PORTS-1:0] ports, port_cfg_t cfg, int writes);
    longint start_cycle;
    longint start_count [PORTS];
    longint expected;
    longint got;
    int     b;
    drain();
    for (int q = 0; q < PORTS; q++)
      traffic[q] = TRAFFIC_OFF;
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        enable_port(p, cfg);
    hot_pct = 0;
    special_key_pct = 0;
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        traffic[p] = TRAFFIC_FULL;
        ready_mode[p] = READY_HIGH;
      end
    wait_core(60);
    start_cycle = cycle;
    for (int p = 0; p < PORTS; p++)
      start_count[p] = returned[p];
    b = int'(group_map(cfg, BUCKET_BITS'($urandom)));
    post_rewrite(b);
    for (int i = 1; i < writes; i++)
      post_commit();
    ctl_sync();
    wait_core(40);
    expected = cycle - start_cycle - longint'(writes);
    got = 0;
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        got += returned[p] - start_count[p];
    if (got != expected)
      fail($sformatf("ports %b returned %0d results in %0d cycles with %0d bucket writes to their bank, expected %0d",
                     ports, got, cycle - start_cycle, writes, expected));
    drain();
  endtask

  task automatic test_update();
    port_cfg_t first  [PORTS];
    port_cfg_t second [PORTS];
    int        hot    [PORTS][2];
    int        b;

    first[0] = make_cfg(0, 1, 1'b1);
    first[1] = make_cfg(0, 2, 1'b1);
    first[2] = make_cfg(9, 0, 1'b1);
    first[3] = make_cfg(9, 0, 1'b1);
    second[0] = make_cfg(2, 1, 1'b1);
    second[1] = make_cfg(8, 0, 1'b1);
    second[2] = make_cfg(0, 2, 1'b1);
    second[3] = make_cfg(8, 1, 1'b1);

    // Bucket writes while the same buckets are looked up
    for (int p = 0; p < PORTS; p++) begin
      enable_port(p, first[p]);
      hot_stale[p] = 1'b0;
      hot_address[p].delete();
      for (int i = 0; i < 2; i++) begin
        hot[p][i] = random_bucket(first[p]);
        hot_address[p].push_back(group_address(first[p], 4'(hot[p][i] / ROWS), 8'(hot[p][i])));
      end
    end
    special_key_pct = 0;
    hot_pct = 100;
    ctl_max_pause = 2;
    set_traffic(TRAFFIC_RANDOM, 90, READY_RANDOM, 90);
    wait_core(50);
    for (int i = 0; i < 16; i++) begin
      b = hot[i % PORTS][(i / PORTS) % 2];
      post_rewrite(b);
      ctl_sync();
      wait_core($urandom_range(30));
    end
    wait_core(100);
    drain();

    // Group changes while the port runs
    hot_pct = 0;
    set_traffic(TRAFFIC_FULL, 100, READY_RANDOM, 95);
    wait_core(60);
    for (int round = 0; round < 4; round++)
      for (int p = 0; p < PORTS; p++) begin
        set_port(p, round % 2 == 0 ? second[p] : first[p]);
        wait_core($urandom_range(40));
      end

    // Bank cycles taken by bucket writes
    write_cost(4'b0001, make_cfg(1, 0, 1'b1), 12);
    write_cost(4'b0100, make_cfg(9, 0, 1'b1), 5);
    write_cost(4'b1111, make_cfg(9, 0, 1'b1), 6);
    for (int p = 0; p < PORTS; p++)
      enable_port(p, first[p]);

    // Bucket writes and group changes together
    set_traffic(TRAFFIC_RANDOM, 80, READY_RANDOM, 90);
    for (int i = 0; i < 8; i++) begin
      post_rewrite(random_bucket(i % 2 == 0 ? second[i % PORTS] : first[i % PORTS]));
      set_port(i % PORTS, i % 2 == 0 ? first[i % PORTS] : second[i % PORTS]);
    end
    wait_core(100);
    drain();
  endtask

  // ==========================================================================
  // Run: result port back-pressure
  // ==========================================================================

  task automatic count_results(int window, output longint took [PORTS], output longint gave [PORTS]);
    longint first_accepted [PORTS];
    longint first_returned [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      first_accepted[p] = accepted[p];
      first_returned[p] = returned[p];
    end
    wait_core(window);
    for (int p = 0; p < PORTS; p++) begin
      took[p] = accepted[p] - first_accepted[p];
      gave[p] = returned[p] - first_returned[p];
    end
  endtask

  task automatic test_backpressure();
    longint took [PORTS];
    longint gave [PORTS];

    // Random ready on groups that cross slices, so that results arrive out of order
    enable_port(0, make_cfg(0, 3, 1'b1));
    enable_port(1, make_cfg(4, 2, 1'b1));
    enable_port(2, make_cfg(0, 3, 1'b1));
    enable_port(3, make_cfg(6, 1, 1'b1));
    special_key_pct = 0;
    set_traffic(TRAFFIC_FULL, 100, READY_RANDOM, 50);
    wait_core(600);
    set_traffic(TRAFFIC_FULL, 100, READY_RANDOM, 15);
    wait_core(400);
    set_traffic(TRAFFIC_RANDOM, 70, READY_RANDOM, 90);
    wait_core(400);
    drain();

    // Long stall from empty ports on their own banks, so that each one fills exactly
    for (int p = 0; p < PORTS; p++)
      enable_port(p, make_cfg(p, 0, 1'b1));
    late_check = 1'b1;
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
    count_results(300, took, gave);
    for (int p = 0; p < PORTS; p++)
      if (took[p] != 300 || gave[p] != 300)
        fail($sformatf("port %0d took %0d lookups and returned %0d results in 300 cycles after a stall", p,
                       took[p], gave[p]));

    // Ready falling at full rate: every other cycle, then at random
    for (int p = 0; p < PORTS; p++)
      ready_mode[p] = READY_TOGGLE;
    count_results(300, took, gave);
    for (int p = 0; p < PORTS; p++)
      if (gave[p] != 150)
        fail($sformatf("port %0d returned %0d results in 300 cycles with ready every other cycle", p, gave[p]));
    set_traffic(TRAFFIC_FULL, 100, READY_RANDOM, 70);
    wait_core(300);
    set_traffic(TRAFFIC_FULL, 100, READY_RANDOM, 97);
    wait_core(300);
    set_traffic(TRAFFIC_FULL, 100, READY_HIGH, 100);
    wait_core(30);
    count_results(100, took, gave);
    for (int p = 0; p < PORTS; p++)
      if (took[p] != 100 || gave[p] != 100)
        fail($sformatf("port %0d took %0d lookups and returned %0d results in 100 cycles after ready toggled", p,
                       took[p], gave[p]));

    // One port stalled while the others run
    ready_mode[2] = READY_LOW;
    wait_core(300);
    ready_mode[2] = READY_RANDOM;
    ready_pct[2] = 60;
    wait_core(200);
    drain();
    late_check = 1'b0;
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================

  // A port waits for its enable after a core reset, with a request held from the first cycle
  task automatic reenable_ports(port_cfg_t cfgs [PORTS]);
    for (int p = 0; p < PORTS; p++)
      read_check(REG_PORT_CFG + 8'(p));
    for (int p = 0; p < PORTS; p++) begin
      await_first[p] = traffic[p] == TRAFFIC_FULL;
      enable_port(p, cfgs[p]);
    end
  endtask

  task automatic core_reset_in_traffic(int length, port_cfg_t cfgs [PORTS]);
    longint took [PORTS];
    longint gave [PORTS];
    set_traffic(TRAFFIC_FULL, 100, READY_RANDOM, 85);
    wait_core(150 + $urandom_range(40));
    core_reset_pulse(length);

    // Control access in the first cycle after rst_n rises, carried out on the reset values
    read_check(REG_PORT_CFG + 8'($urandom_range(PORTS - 1)));
    wait_core($urandom_range(40));
    for (int p = 0; p < PORTS; p++)
      ready_mode[p] = READY_HIGH;
    reenable_ports(cfgs);
    wait_core(60);
    count_results(300, took, gave);
    for (int p = 0; p < PORTS; p++)
      if (took[p] != 300)
        fail($sformatf("port %0d took %0d lookups in 300 cycles after a core reset", p, took[p]));
  endtask

  task automatic test_core_reset();
    port_cfg_t   cfgs [PORTS];
    logic [31:0] data;
    port_cfg_t   shared [PORTS];
    longint      took [PORTS];
    longint      gave [PORTS];

    for (int p = 0; p < PORTS; p++) begin
      cfgs[p] = make_cfg(4 * (3 - p) + 1, 0, 1'b1);
      enable_port(p, cfgs[p]);
    end
    special_key_pct = 0;

    // Short and long pulses in traffic
    core_reset_in_traffic(1, cfgs);
    core_reset_in_traffic(60, cfgs);
    for (int index = 0; index < STAGING_COUNT; index++)
      read_check(8'(index));

    // A group and enable written before a reset are cleared by it together
    set_traffic(TRAFFIC_OFF, 0, READY_HIGH, 100);
    traffic[0] = TRAFFIC_FULL;
    enable_port(0, make_cfg(5, 0, 1'b1));
    wait_core(60);
    core_reset_pulse(3);
    read_check(REG_PORT_CFG);
    wait_core(200);
    if (accepted[0] != 0 && pending[0].size() != 0)
      fail("port 0 holds requests after a core reset without a new enable");
    set_port(0, make_cfg(12, 2, 1'b0));
    read_check(REG_PORT_CFG);
    wait_core(40);
    core_reset_pulse(2);
    wait_core(CORE_RELEASE_MAX + 2);
    read_check(REG_PORT_CFG);
    wait_core(100);
    cfgs[0] = make_cfg(9, 0, 1'b1);
    cfgs[1] = make_cfg(13, 0, 1'b1);
    cfgs[2] = make_cfg(1, 0, 1'b1);
    cfgs[3] = make_cfg(5, 0, 1'b1);
    set_traffic(TRAFFIC_FULL, 100, READY_HIGH, 100);
    reenable_ports(cfgs);
    set_traffic(TRAFFIC_RANDOM, 80, READY_RANDOM, 80);
    wait_core(500);

    // Reset with the lane buffers of one bank full, so that the slices hold more work than the top's
    // reset lasts, then the same bank shared again, so that the lanes fill to their credits
    for (int p = 0; p < PORTS; p++) begin
      shared[p] = make_cfg(13, 0, 1'b1);
      enable_port(p, shared[p]);
    end
    set_traffic(TRAFFIC_FULL, 100, READY_HIGH, 100);
    wait_core(100);
    core_reset_pulse(1);
    wait_core(CORE_RELEASE_MAX);
    reenable_ports(shared);
    wait_core(100);
    check_share(4, 400);
    drain();
    set_traffic(TRAFFIC_FULL, 100, READY_HIGH, 100);
    reenable_ports(cfgs);
    wait_core(60);
    count_results(300, took, gave);
    for (int p = 0; p < PORTS; p++)
      if (took[p] != 300 || gave[p] != 300)
        fail($sformatf("port %0d took %0d lookups and returned %0d results in 300 cycles after a reset with full lanes",
                       p, took[p], gave[p]));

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
    check_read(REG_PORT_CFG, data);
  endtask

  // ==========================================================================
  // Run: core reset during control accesses
  // ==========================================================================

  // A read or write that the core took before the reset finishes on the old state, one that reached
  // it during the reset on the reset state, and one in between may do either.
  task automatic control_under_core_reset(int kind, int offset, int length);
    ctl_result_t result;
    logic [31:0] old_word;
    logic [31:0] written;
    logic [31:0] new_word;
    logic [31:0] words [STAGING_COUNT];
    entries_t    entries;
    longint      fall_ps;
    bit          took_before;
    bit          reached_in_reset;
    int          ticket;
    int          p;
    p = 1 + kind % 2;
    old_word = cfg_word(current_cfg(p));
    written = cfg_word(make_cfg($urandom_range(15), $urandom_range(7), 1'b0));
    if (kind == 2) begin
      entries = fresh_entries();
      staging_words(5, $urandom_range(ROWS - 1), entries, 8'h00, 4'h0, words);
      for (int index = 0; index < STAGING_COUNT; index++)
        stage(index, words[index]);
      ctl_sync();
    end
    case (kind)
      0:       ticket = post_access(1'b0, REG_PORT_CFG + 8'(p), 32'h0, 1'b0);
      1:       ticket = post_access(1'b1, REG_PORT_CFG + 8'(p), written, 1'b0);
      default: ticket = post_access(1'b1, REG_COMMIT, $urandom, 1'b0);
    endcase
    wait_core(offset);
    core_reset_pulse(length);
    ctl_wait(ticket, result);
    fall_ps = core_fall_ps;
    wait_core(CORE_RELEASE_MAX + 4);
    if (!result.done) begin
      fail("control access did not complete across a core reset");
      return;
    end
    took_before = result.ack_ps < fall_ps;
    reached_in_reset = result.raise_ps > fall_ps + longint'(RESET_ACT_EDGES + 1) * period_ps;
    case (kind)
      0: begin
        if (took_before && result.rdata != old_word)
          fail($sformatf("read before a core reset returned %08h, expected %08h", result.rdata, old_word));
        if (reached_in_reset && result.rdata != cfg_word(reset_cfg(p)))
          fail($sformatf("read during a core reset returned %08h, expected the reset value", result.rdata));
        if (result.rdata != old_word && result.rdata != cfg_word(reset_cfg(p)))
          fail($sformatf("read across a core reset returned %08h, neither %08h nor the reset value",
                         result.rdata, old_word));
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

  // A PORT_CFG write with the enable set, or a commit, with rst_n pulsed step clk cycles after
  // ctl_req rose. A write that the core acknowledged before the reset is undone, and any other is
  // carried out after it, so the register holds the written or the reset value and the port takes
  // lookups exactly when the write stands. A commit is in the bank before ctl_ack rises.
  task automatic core_reset_step(int kind, int step, inout string outcomes);
    ctl_result_t result;
    logic [31:0] words [STAGING_COUNT];
    logic [31:0] word;
    port_cfg_t   written;
    port_cfg_t   found;
    entries_t    entries;
    longint      fall_ps;
    longint      start;
    int          ticket;
    int          p;
    int          row;
    int          b;
    p = 1 + step % 2;
    written = make_cfg(5, 0, 1'b1);
    row = 0;
    b = 0;
    if (kind == 1) begin
      row = $urandom_range(ROWS - 1);
      b = 5 * ROWS + row;
      entries = fresh_entries();
      staging_words(5, row, entries, 8'h00, 4'h0, words);
      for (int index = 0; index < STAGING_COUNT; index++)
        stage(index, words[index]);
      ctl_sync();
      bucket_keys[b].delete();
      for (int w = 0; w < STAGED_WAYS; w++)
        bucket_keys[b].push_back(entries[w][KEY_BITS:1]);
      ticket = post_access(1'b1, REG_COMMIT, $urandom, 1'b0);
    end else
      ticket = post_access(1'b1, REG_PORT_CFG + 8'(p), cfg_word(written) | ($urandom & ~PORT_CFG_MASK), 1'b0);
    while (ctl_ticket != ticket)
      @(mgmt_tick);
    wait_core(step);
    core_reset_pulse(1 + step % 3);
    fall_ps = core_fall_ps;
    ctl_wait(ticket, result);
    wait_core(CORE_RELEASE_MAX + 4);
    if (!result.done) begin
      fail("control access did not complete across a core reset");
      return;
    end

    if (kind == 0) begin
      read_register(REG_PORT_CFG + 8'(p), word);
      // The core acknowledge is never raised in reset, and reaches ctl_ack within three mgmt_clk
      // edges, so a late ctl_ack comes from an acknowledge raised after the reset
      if (result.ack_ps < fall_ps && word != cfg_word(reset_cfg(p)))
        fail($sformatf("PORT_CFG_%0d write acknowledged before a core reset left %08h", p, word));
      else if (result.ack_ps > fall_ps + longint'(RESET_ACT_EDGES) * (period_ps + mgmt_period_ps)
               && word != cfg_word(written))
        fail($sformatf("PORT_CFG_%0d write acknowledged after a core reset left %08h", p, word));
      else if (word != cfg_word(written) && word != cfg_word(reset_cfg(p)))
        fail($sformatf("PORT_CFG_%0d write across a core reset left %08h", p, word));
      found = port_cfg_t'({word[3:0], word[6:4], word[8]});
      cfg_hist[p].delete();
      push_cfg(p, found, 0, 0);
      ready_forbidden[p] = !found.enable;
      outcomes = {outcomes, found.enable ? "W" : "R"};
      start = accepted[p];
      traffic[p] = TRAFFIC_FULL;
      wait_core(60);
      if (found.enable && accepted[p] == start)
        fail($sformatf("port %0d took no lookups after its enable was carried out across a core reset", p));
    end else begin
      set_port(3, written);
      hot_stale[3] = 1'b0;
      hot_address[3].delete();
      hot_address[3].push_back(group_address(written, 4'd5, 8'(row)));
      special_key_pct = 100;
      hot_pct = 100;
      traffic[3] = TRAFFIC_FULL;
      wait_core(60);
      outcomes = {outcomes, "C"};
    end
    drain();
    hot_pct = 0;
    special_key_pct = 0;
  endtask

  task automatic core_reset_sweep(int kind, int steps);
    string outcomes;
    outcomes = "";
    for (int step = 0; step < steps; step++)
      core_reset_step(kind, step, outcomes);
    $display("core reset %0d to %0d cycles after the %s request: %s", 0, steps - 1,
             kind == 0 ? "PORT_CFG" : "COMMIT", outcomes);
  endtask

  task automatic test_core_reset_control();
    int        offsets [10] = '{0, 3, 6, 9, 12, 15, 20, 30, 45, 70};
    int        lengths [5] = '{1, 2, 4, 8, 30};
    port_cfg_t cfgs [PORTS];

    set_port(1, make_cfg(5, 1, 1'b0));
    set_port(2, make_cfg(11, 6, 1'b0));
    for (int i = 0; i < 30; i++)
      control_under_core_reset(i % 3, offsets[i % 10], lengths[i % 5]);

    // A reset at every cycle of an enabling write and of a commit
    core_reset_sweep(0, 24);
    core_reset_sweep(1, 24);

    // Accesses in the first cycle after a reset ends
    core_reset_pulse(20);
    read_check(REG_PORT_CFG + 8'd3);
    core_reset_pulse(6);
    read_check(REG_BUCKET);
    read_check(REG_PORT_CFG + 8'd1);
    core_reset_pulse(4);
    post_rewrite(staged_bucket());
    ctl_sync();
    core_reset_pulse(9);
    stage(9, 32'h0);
    commit();

    // Every bucket written around the resets, looked up
    for (int p = 0; p < PORTS; p++)
      cfgs[p] = make_cfg(5, 0, 1'b1);
    special_key_pct = 0;
    set_traffic(TRAFFIC_FULL, 100, READY_HIGH, 100);
    reenable_ports(cfgs);
    for (int p = 0; p < PORTS; p++) begin
      hot_stale[p] = 1'b0;
      hot_address[p].delete();
      for (int row = 0; row < ROWS; row++)
        if (bucket_hist[5 * ROWS + row].size() > 1)
          hot_address[p].push_back(BUCKET_BITS'(row));
    end
    hot_pct = 80;
    wait_core(400);
    drain();
  endtask

  // ==========================================================================
  // Run: management reset
  // ==========================================================================

  // Lookups of a bucket on port 3 after a commit under reset. An abandoned commit is carried out once
  // or not at all, so the lookups settle on one whole version of the bucket, with clean check bits.
  task automatic settle_bucket(int b, int serial);
    logic [BUCKET_BITS-1:0] saved_hot [$];
    int     saved_hot_pct;
    int     saved_special;
    int     saved_traffic;
    int     saved_ready;
    int     index;
    bit     open;
    bit     saw_new;
    bit     saw_old;
    index = find_bucket_version(b, serial);
    if (index < 0)
      return;
    open = bucket_hist[b][index].ack_ps == NEVER;
    saved_hot = hot_address[3];
    saved_hot_pct = hot_pct;
    saved_special = special_key_pct;
    saved_traffic = traffic[3];
    saved_ready = ready_mode[3];
    hot_stale[3] = 1'b0;
    hot_address[3].delete();
    hot_address[3].push_back(group_address(current_cfg(3), 4'(b / ROWS), 8'(b)));
    bucket_keys[b].delete();
    for (int i = 0; i < bucket_hist[b].size(); i++)
      for (int w = 0; w < STAGED_WAYS; w++)
        bucket_keys[b].push_back(bucket_hist[b][i].image[ENTRY_BITS * w + 1 +: KEY_BITS]);
    hot_pct = 100;
    special_key_pct = 100;
    votes.delete();
    vote_from_ps = now_ps();
    voting = open;
    traffic[3] = TRAFFIC_FULL;
    ready_mode[3] = READY_HIGH;
    wait_core(80);
    voting = 1'b0;
    saw_new = votes.exists(serial);
    saw_old = index > 0 && votes.exists(bucket_hist[b][index - 1].serial);
    if (!open)
      ;
    else if (saw_new && saw_old)
      fail($sformatf("bucket %03h shows a mix of the old and the new contents after an abandoned commit", b));
    else if (!saw_new && !saw_old)
      fail($sformatf("bucket %03h could not be settled after an abandoned commit", b));
    else if (saw_new)
      bucket_hist[b][index].ack_ps = vote_from_ps;
    else
      bucket_hist[b].delete(index);
    hot_address[3] = saved_hot;
    hot_pct = saved_hot_pct;
    special_key_pct = saved_special;
    traffic[3] = saved_traffic;
    ready_mode[3] = saved_ready;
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
  endtask

  // A bucket of port 3 rewritten in full, then staged again for the commit under test
  task automatic prepare_commit(output int b);
    b = random_bucket(current_cfg(3));
    restage(b);
  endtask

  // Every staged way is valid with a new key, so that each lookup tells the two images apart
  task automatic restage(int b);
    post_rewrite(b);
    for (int w = 0; w < STAGED_WAYS; w++) begin
      stage(2 * w, $urandom);
      stage(2 * w + 1, {1'b1, 8'h00, 15'($urandom), 8'($urandom)});
    end
    ctl_sync();
  endtask

  // Port 3 looks up one bucket with the keys of every version and of the staged bucket, so that a
  // commit acknowledged before its write shows up as a stale result
  function automatic void watch_bucket(int b);
    logic [BUCKET_DATA-1:0] image;
    hot_stale[3] = 1'b0;
    hot_address[3].delete();
    hot_address[3].push_back(group_address(current_cfg(3), 4'(b / ROWS), 8'(b)));
    bucket_keys[b].delete();
    image = staged_image();
    for (int w = 0; w < STAGED_WAYS; w++)
      bucket_keys[b].push_back(image[ENTRY_BITS * w + 1 +: KEY_BITS]);
    for (int i = 0; i < bucket_hist[b].size(); i++)
      for (int w = 0; w < STAGED_WAYS; w++)
        bucket_keys[b].push_back(bucket_hist[b][i].image[ENTRY_BITS * w + 1 +: KEY_BITS]);
    hot_pct = 100;
    special_key_pct = 100;
    traffic[3] = TRAFFIC_FULL;
    ready_mode[3] = READY_HIGH;
  endfunction

  // A pulse shorter than a cycle, which covers the next rising edge of mgmt_clk when span_edge is set
  function automatic int short_pulse_ps();
    int to_edge;
    if (!span_edge)
      return $urandom_range(100, 900);
    to_edge = mgmt_period_ps - int'((now_ps() - mgmt_edge_ps) % longint'(mgmt_period_ps));
    if (to_edge > mgmt_period_ps - 100)
      return to_edge + 20;
    return to_edge + $urandom_range(20, mgmt_period_ps - 40 - to_edge);
  endfunction

  task automatic wait_after_raise(int ticket, int delay_ps);
    longint fall_ps;
    while (ctl_ticket != ticket)
      @(mgmt_tick);
    fall_ps = ctl_current.raise_ps + longint'(delay_ps);
    if (fall_ps > now_ps())
      #(real'(fall_ps - now_ps()) / 1000.0);
  endtask

  // A PORT_CFG_0 write or a commit is abandoned by a management reset shorter than a cycle. The host
  // raises the next access at the fall (mode 0), at the release (mode 1) or at its next falling edge
  // of mgmt_clk (mode 2). That access must complete on its own: a read returns its register, and a
  // commit is acknowledged only once its bucket is in the bank.
  task automatic follow_abandoned(int b, int old_kind, int new_kind, int mode, int delay_ps);
    ctl_result_t old_result;
    ctl_result_t new_result;
    int          old_ticket;
    int          new_ticket;
    int          index;
    logic [7:0]  addr;
    if (old_kind == 1 || new_kind == 1) begin
      restage(b);
      watch_bucket(b);
    end
    if (old_kind == 0)
      old_ticket = post_access(1'b1, REG_PORT_CFG, cfg_word(make_cfg($urandom_range(15), $urandom_range(7), 1'b0)),
                               1'b0);
    else
      old_ticket = post_access(1'b1, REG_COMMIT, $urandom, 1'b0);
    wait_after_raise(old_ticket, delay_ps);

    mgmt_assert(0, 1'b0);
    addr = REG_PORT_CFG + ((delay_ps / 1000) % 2 == 0 ? 8'd1 : 8'd3);
    if (new_kind == 0)
      new_ticket = ctl_post(1'b0, addr, 32'h0, KEEP | IN_RESET | REQUIRED | CHECK);
    else
      new_ticket = ctl_post(1'b1, REG_COMMIT, $urandom, KEEP | IN_RESET | REQUIRED);
    if (mode == 0)
      ctl_follow_now();
    #(real'(short_pulse_ps()) / 1000.0);
    release_mgmt();
    if (mode == 1)
      ctl_follow_now();
    ctl_wait(old_ticket, old_result);
    ctl_wait(new_ticket, new_result);

    // Settle what was abandoned
    if (old_kind == 0 && !old_result.done)
      settle_cfg(0, old_result.serial);
    if (old_kind == 1 && !old_result.done) begin
      index = find_bucket_version(b, old_result.serial);
      // Both commits carry the same staged bucket
      if (new_kind == 1 && index >= 0)
        bucket_hist[b].delete(index);
      else if (new_kind == 0)
        settle_bucket(b, old_result.serial);
    end
    if (new_kind == 1)
      wait_core(40);
  endtask

  // Every pairing of old and new access, with the reset swept in steps over the old handshake
  task automatic abandoned_sweep(int window_ps, int step_ps);
    int b;
    int count;
    int saved_special;
    int saved_hot;
    b = random_bucket(current_cfg(3));
    saved_special = special_key_pct;
    saved_hot = hot_pct;
    traffic[0] = TRAFFIC_OFF;
    ctl_min_pause = 0;
    ctl_max_pause = 0;
    count = 0;
    for (int combo = 0; combo < 4; combo++)
      for (int delay = EDGE_GAP_PS; delay <= window_ps; delay += step_ps) begin
        follow_abandoned(b, combo % 2, combo / 2, count % 3, count % 2 == 0 ? delay : delay - 2 * EDGE_GAP_PS);
        count++;
      end
    hot_address[3].delete();
    special_key_pct = saved_special;
    hot_pct = saved_hot;
  endtask

  // A write held through a management reset is taken again when the reset ends, so it always takes
  // effect and ctl_ack rises once after the reset
  task automatic held_through_reset(int b, int kind, int delay_ps, int length);
    ctl_result_t result;
    int          ticket;
    if (kind == 0)
      ticket = post_access(1'b1, REG_PORT_CFG, cfg_word(make_cfg($urandom_range(15), $urandom_range(7), 1'b0)), 1'b0);
    else begin
      restage(b);
      watch_bucket(b);
      ticket = post_access(1'b1, REG_COMMIT, $urandom, 1'b0);
    end
    wait_after_raise(ticket, delay_ps);
    mgmt_assert(0, 1'b1);
    if (length == 0) begin
      #(real'(short_pulse_ps()) / 1000.0);
      release_mgmt();
    end else
      mgmt_release(length);
    ctl_wait(ticket, result);
    if (!result.done)
      fail($sformatf("%s held through a management reset did not complete", kind == 0 ? "PORT_CFG_0 write" : "commit"));
    else if (kind == 0)
      read_check(REG_PORT_CFG);
    else
      wait_core(40);
  endtask

  task automatic held_sweep(int window_ps, int step_ps);
    int b;
    int count;
    b = random_bucket(current_cfg(3));
    traffic[0] = TRAFFIC_OFF;
    ctl_min_pause = 0;
    ctl_max_pause = 0;
    count = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int delay = EDGE_GAP_PS; delay <= window_ps; delay += step_ps) begin
        held_through_reset(b, kind, count % 2 == 0 ? delay : delay - 2 * EDGE_GAP_PS, count % 3);
        count++;
      end
    hot_address[3].delete();
  endtask

  task automatic test_mgmt_reset();
    port_cfg_t   cfgs [PORTS];
    port_cfg_t   other;
    ctl_result_t result;
    int          ticket;
    int          kind;
    int          b;
    int          edge_index;
    int          offset;
    logic [7:0]  addr;

    other = make_cfg(1, 0, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      cfgs[p] = make_cfg(4 * (3 - p), 0, 1'b1);
      enable_port(p, cfgs[p]);
    end
    special_key_pct = 10;
    ctl_max_pause = 2;
    set_traffic(TRAFFIC_RANDOM, 80, READY_RANDOM, 90);

    // Resets in mid-handshake of commits, reads and configuration writes
    for (int i = 0; i < 18; i++) begin
      kind = i % 3;
      if (kind == 0)
        prepare_commit(b);
      case (kind)
        0:       ticket = post_access(1'b1, REG_COMMIT, $urandom, 1'b0);
        1:       ticket = post_access(1'b0, REG_PORT_CFG + 8'd1, 32'h0, 1'b0);
        default: ticket = post_access(1'b1, REG_PORT_CFG + 8'd2, cfg_word((i / 3) % 2 == 0 ? other : cfgs[2]), 1'b0);
      endcase
      wait_mgmt(i / 3 + (i % 2));
      mgmt_reset_pulse(1 + i % 4, i % 5 == 4);
      ctl_wait(ticket, result);

      // First access after the reset, then settle what was abandoned
      if (i % 2 == 0)
        stage(0, $urandom);
      read_check(REG_PORT_CFG + 8'd3);
      read_check(REG_PORT_CFG + 8'd0);
      if (kind == 0 && !result.done)
        settle_bucket(b, result.serial);
      if (kind == 1 && result.done && result.rdata != cfg_word(current_cfg(1)))
        fail($sformatf("PORT_CFG_1 read %08h", result.rdata));
      if (kind == 2 && !result.done)
        settle_cfg(2, result.serial);
    end

    // Resets a few picoseconds before and after each edge of a commit, and later while the core
    // carries it out: the bucket keeps its old image or takes the whole new one
    ctl_max_pause = 0;
    for (int i = 0; i < 32; i++) begin
      prepare_commit(b);
      ticket = post_access(1'b1, REG_COMMIT, $urandom, 1'b0);
      while (ctl_ticket < ticket)
        @(mgmt_tick);
      edge_index = i % 4;
      if (i < 24)
        offset = mgmt_high_ps + mgmt_period_ps * edge_index
                 + ((i / 4) % 2 == 0 ? -1 : 1) * $urandom_range(1, 300);
      else
        offset = $urandom_range(mgmt_period_ps * 12);
      mgmt_assert(offset, 1'b0);
      mgmt_release(1 + $urandom_range(3));
      ctl_wait(ticket, result);
      read_check(REG_BUCKET);
      read_check(REG_PORT_CFG + 8'd2);
      settle_bucket(b, result.serial);
    end

    // Pulses shorter than a cycle while the host holds its request and ctl_ack is high: ctl_ack
    // falls, and the request is taken again after the reset
    ctl_min_pause = 6;
    ctl_max_pause = 6;
    for (int i = 0; i < 6; i++) begin
      addr = i % 2 == 0 ? REG_PORT_CFG + 8'd1 : REG_OVERRIDE;
      ticket = post_access(1'b0, addr, 32'h0, 1'b0);
      while (ctl_ticket != ticket || ctl_state != CTL_RELEASE)
        @(mgmt_tick);
      mgmt_short_pulse(1'b1);
      ctl_wait(ticket, result);
      if (!result.done)
        fail($sformatf("read of %02h held through a short management reset did not complete", addr));
      else
        check_read(addr, result.rdata);
    end
    ctl_min_pause = 0;
    ctl_max_pause = 0;

    // A request raised during the reset is taken as a new access when it ends
    @(mgmt_tick);
    mgmt_assert($urandom_range(mgmt_period_ps - 20), 1'b0);
    ticket = post_access(1'b0, REG_PORT_CFG + 8'd1, 32'h0, 1'b1);
    mgmt_release(3);
    ctl_wait(ticket, result);
    if (!result.done)
      fail("read raised during a management reset did not complete");
    else
      check_read(REG_PORT_CFG + 8'd1, result.rdata);
    prepare_commit(b);
    @(mgmt_tick);
    mgmt_assert($urandom_range(mgmt_period_ps - 20), 1'b0);
    ticket = post_access(1'b1, REG_COMMIT, $urandom, 1'b1);
    mgmt_release(2);
    ctl_wait(ticket, result);
    if (!result.done)
      fail("commit raised during a management reset did not complete");
    settle_bucket(b, result.serial);

    // Abandoned accesses followed at once by the next one, and writes held through a reset
    abandoned_sweep(14000, 500);
    held_sweep(12000, 1000);
    enable_port(0, cfgs[0]);
    set_traffic(TRAFFIC_RANDOM, 80, READY_RANDOM, 90);
    wait_core(100);
    drain();
  endtask

  // ==========================================================================
  // Run: management reset with the slowest core clock allowed
  // ==========================================================================

  // The specification lets clk run down to three times mgmt_clk. The sweeps of the management reset
  // run are repeated at that ratio, where the core is slowest to follow its request. Every reset pulse
  // here covers a rising edge of mgmt_clk, because the mutant netlists of the sign-off tool lose a
  // pulse between edges on the gated asynchronous reset of the synchronizer. Pulses between edges
  // are run at full speed in the management reset run.
  task automatic test_clock_ratio();
    port_cfg_t cfgs [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      cfgs[p] = make_cfg(4 * (3 - p), 0, 1'b1);
      enable_port(p, cfgs[p]);
    end
    special_key_pct = 10;
    set_traffic(TRAFFIC_RANDOM, 80, READY_RANDOM, 90);
    wait_core(50);
    set_core_period(RATIO_PERIOD_PS);
    span_edge = 1'b1;
    wait_core(20);
    abandoned_sweep(26000, 500);
    held_sweep(24000, 1000);
    enable_port(0, cfgs[0]);
    set_traffic(TRAFFIC_RANDOM, 80, READY_RANDOM, 90);
    wait_core(100);
    drain();
  endtask

  // ==========================================================================
  // Run: withdrawn core requests
  // ==========================================================================

  // A PORT_CFG write that the host holds after its ctl_ack is taken again after a management reset
  // pulse. The host ends it with an ordinary phase 3 at the falling edge after the fourth rising edge
  // past the pulse, where the pool has just raised the retaken core request, so the pool withdraws
  // it at the fifth. Returns the first rising edge of mgmt_clk after the pulse.
  task automatic withdraw_retaken(int p, logic [31:0] word, int offset_ps, int width_ps, output longint first_edge);
    ctl_result_t result;
    int          ticket;
    ctl_min_pause = 12;
    ctl_max_pause = 12;
    ticket = post_access(1'b1, REG_PORT_CFG + 8'(p), word, 1'b0);
    while (ctl_ticket != ticket || ctl_state != CTL_RELEASE)
      @(mgmt_tick);
    ctl_min_pause = 0;
    ctl_max_pause = 0;
    mgmt_pulse(offset_ps, width_ps, 1'b1);
    first_edge = mgmt_release_cycle + 1;
    while (mgmt_cycle < first_edge + 4)
      @(mgmt_tick);
    ctl_release_pins();
    ctl_wait(ticket, result);
    if (result.done || mgmt_cycle != first_edge + 5)
      fail($sformatf("bench: held PORT_CFG_%0d write not ended at the fifth edge after the pulse (done %0d, edge %0d)",
                     p, result.done, mgmt_cycle - first_edge));
  endtask

  // The next core access is raised so that the edge gap after the withdrawal samples it
  task automatic raise_after_withdrawal(longint first_edge, int gap, bit write, logic [7:0] addr,
                                        logic [31:0] wdata, output int ticket);
    while (mgmt_cycle < first_edge + 4 + gap)
      @(mgmt_tick);
    ticket = ctl_post(write, addr, wdata, REQUIRED | KEEP);
    ctl_follow_now();
  endtask

  // Port 0 looks up every way of one bucket with the keys of an image
  task automatic look_up_bucket(int b, logic [BUCKET_DATA-1:0] image);
    port_cfg_t cfg;
    longint    limit;
    int        checked;
    cfg = current_cfg(0);
    checked = directed_checked;
    for (int w = 0; w < STAGED_WAYS; w++) begin
      directed_bucket[0].push_back(group_address(cfg, 4'(b / ROWS), 8'(b)));
      directed_key[0].push_back(image[ENTRY_BITS * w + 1 +: KEY_BITS]);
    end
    limit = cycle + 400;
    while (directed_busy() && cycle < limit)
      @(core_tick);
    drain();
    if (directed_checked != checked + STAGED_WAYS)
      fail($sformatf("%0d of %0d lookups of bucket %03h were checked", directed_checked - checked, STAGED_WAYS, b));
  endtask

  // A commit of a new bucket for bank 13, row 9A follows the withdrawn request, and rst_n may pulse
  // for 650 ps just after the edge that samples it. Its ctl_ack may rise only once the bucket is in
  // the bank, before or after the core reset, so port 0 must then find every staged key.
  task automatic commit_after_withdrawal(int offset_ps, int gap, int reset_offset_ps);
    ctl_result_t            result;
    logic [BUCKET_DATA-1:0] image;
    longint                 first_edge;
    int                     ticket;
    int                     b;
    b = 13 * ROWS + 8'h9A;
    restage(b);
    image = staged_image();
    withdraw_retaken(3, 32'h2C, offset_ps, 1200, first_edge);
    raise_after_withdrawal(first_edge, gap, 1'b1, REG_COMMIT, $urandom, ticket);
    if (reset_offset_ps >= 0)
      core_reset_at(mgmt_edge_ps + longint'(mgmt_period_ps + reset_offset_ps), 650);
    ctl_wait(ticket, result);
    if (reset_offset_ps >= 0) begin
      wait_core(CORE_RELEASE_MAX + 4);
      enable_port(0, make_cfg(13, 0, 1'b1));
    end
    look_up_bucket(b, image);
  endtask

  // A read of PORT_CFG_P raised at the first falling edge after a 150 ps management reset pulse. The
  // read before it has just ended, and its acknowledge, still in the synchronizer, can put off the
  // core request by an edge, so that the reset withdraws it as well.
  task automatic read_after_pulse(int p, int offset_ps);
    ctl_result_t result;
    ctl_sync();
    mgmt_pulse(offset_ps, 150, 1'b1);
    ctl_wait(ctl_post(1'b0, REG_PORT_CFG + 8'(p), 32'h0, REQUIRED | CHECK | KEEP), result);
  endtask

  // Lookups of port p at full rate with keys that hit under cfg, so that a lookup mapped with any
  // other group shows up as a miss
  function automatic void queue_group_hits(int p, port_cfg_t cfg, int count);
    logic [BUCKET_BITS-1:0] address;
    logic [BUCKET_DATA-1:0] image;
    int                     way;
    for (int i = 0; i < count; i++) begin
      address = BUCKET_BITS'($urandom);
      image = latest_image(int'(group_map(cfg, address)));
      way = $urandom_range(STAGED_WAYS - 1);
      for (int w = 0; w < STAGED_WAYS; w++)
        if (!image[ENTRY_BITS * way])
          way = (way + 1) % STAGED_WAYS;
      directed_bucket[p].push_back(address);
      directed_key[p].push_back(image[ENTRY_BITS * way + 1 +: KEY_BITS]);
    end
  endfunction

  // A PORT_CFG_1 write that moves the port from home to moved follows the withdrawn request, with
  // lookups running on every port. From the write's request on, port 1 looks up keys of the moved
  // group at full rate, and each lookup that transfers after ctl_ack must find its key.
  task automatic move_after_withdrawal(int offset_ps, int width_ps, int gap, port_cfg_t home, port_cfg_t moved);
    ctl_result_t result;
    longint      first_edge;
    longint      limit;
    int          ticket;
    withdraw_retaken(1, cfg_word(home), offset_ps, width_ps, first_edge);
    raise_after_withdrawal(first_edge, gap, 1'b1, REG_PORT_CFG + 8'd1, cfg_word(moved), ticket);
    queue_group_hits(1, moved, 48);
    ctl_wait(ticket, result);
    limit = cycle + 400;
    while (directed_busy() && cycle < limit)
      @(core_tick);
    wait_core(20);
    set_port(1, home);
    wait_core(10);
  endtask

  task automatic test_withdrawn();
    int        offsets [3] = '{300, 1500, 2600};
    int        skews [5] = '{0, 1, -1, 500, -500};
    int        start_ps;
    int        errors_at_start;
    port_cfg_t home;
    port_cfg_t moved;

    // 1.2 GHz and 250 MHz at a free phase, with and without a core reset after the commit
    enable_port(0, make_cfg(13, 0, 1'b1));
    special_key_pct = 0;
    hot_pct = 0;
    errors_at_start = errors;
    for (int i = 0; i < 12; i++) begin
      commit_after_withdrawal(offsets[i % 3], 1 + (i / 3) % 2, i < 6 ? -1 : 200);
      if (i == 5 || i == 11)
        $display("emp_tb: commits after a withdrawal, %s core reset: %0d check(s) failed", i == 5 ? "without" : "with",
                 errors - errors_at_start);
      if (i == 5)
        errors_at_start = errors;
    end

    // clk exactly three times mgmt_clk, pulses all over the cycle, with the rising edges together
    // and then a picosecond or half a clk cycle apart
    set_port(1, make_cfg(9, 1, 1'b0));
    set_port(3, make_cfg(12, 2, 1'b0));
    errors_at_start = errors;
    foreach (skews[i]) begin
      lock_clocks(1000, 3, skews[i]);
      for (int offset = 100; offset < 2900; offset += 200)
        read_after_pulse(offset % 400 == 100 ? 1 : 3, offset);
    end
    $display("emp_tb: reads after a pulse at a 3:1 clock ratio: %0d check(s) failed", errors - errors_at_start);

    // 1.2 GHz and a third of it, pulses from 0.1 to 1.3 ns early or late in the cycle or across its
    // rising edge, with the rising edges together and then mgmt_clk a picosecond early. Port 1 has
    // bank 0 to itself and the ports run at half rate between moves, so that its input buffer stays
    // empty and a lookup launches at the edge after it transfers, with the group of that moment.
    lock_clocks(833, 3, 0);
    home = make_cfg(0, 0, 1'b1);
    moved = make_cfg(14, 2, 1'b1);
    enable_port(0, make_cfg(13, 0, 1'b1));
    enable_port(1, home);
    enable_port(2, make_cfg(12, 2, 1'b1));
    enable_port(3, make_cfg(12, 2, 1'b1));
    set_traffic(TRAFFIC_RANDOM, 50, READY_HIGH, 100);
    wait_core(40);
    errors_at_start = errors;
    for (int skew = 0; skew >= -1; skew--) begin
      lock_clocks(833, 3, skew);
      for (int width = 100; width <= 1300; width += 100)
        for (int position = 0; position < 3; position++) begin
          case (position)
            0:       start_ps = 60;
            1:       start_ps = mgmt_period_ps - 60 - width;
            default: start_ps = mgmt_period_ps - width / 2;
          endcase
          for (int gap = 1; gap <= 2; gap++)
            move_after_withdrawal(start_ps, width, gap, home, moved);
        end
    end
    drain();
    $display("emp_tb: group moves after a withdrawal at a 3:1 clock ratio: %0d check(s) failed", errors - errors_at_start);
  endtask

  // ==========================================================================
  // Run: random mix
  // ==========================================================================

  // Groups stay within the half of the pool that the run writes
  function automatic port_cfg_t random_cfg(int half, bit enable);
    return make_cfg(8 * half + $urandom_range(7), $urandom_range(3), enable);
  endfunction

  task automatic test_random();
    port_cfg_t cfg;
    port_cfg_t cfgs [PORTS];
    longint    limit;
    int        half;
    int        action;
    int        p;
    int        b;

    half = random_half;
    for (int i = 0; i < 12; i++)
      post_fault($urandom_range(11), 8 * half + $urandom_range(7), $urandom_range(ROWS - 1));
    ctl_sync();
    for (int q = 0; q < PORTS; q++) begin
      cfgs[q] = random_cfg(half, 1'b1);
      enable_port(q, cfgs[q]);
      traffic[q] = TRAFFIC_RANDOM;
      valid_pct[q] = $urandom_range(40, 100);
      ready_mode[q] = READY_RANDOM;
      ready_pct[q] = $urandom_range(40, 100);
    end
    special_key_pct = 15;
    hot_pct = 20;
    ctl_max_pause = 2;

    for (int step = 0; step < 40; step++) begin
      action = $urandom_range(99);
      p = $urandom_range(PORTS - 1);
      if (action < 25) begin
        b = (8 * half + $urandom_range(7)) * ROWS + $urandom_range(ROWS - 1);
        if ($urandom_range(1))
          b = random_bucket(cfgs[p]);
        if ($urandom_range(4) == 0)
          post_fault($urandom_range(11), b / ROWS, b % ROWS);
        else
          post_bucket(b / ROWS, b % ROWS, fresh_entries(), 8'h00, 4'h0);
        ctl_sync();
        for (int q = 0; q < PORTS; q++)
          refresh_hot(q, cfgs[q]);
      end else if (action < 40) begin
        cfgs[p] = random_cfg(half, 1'b1);
        enable_port(p, cfgs[p]);
        wait_core($urandom_range(60));
      end else if (action < 52) begin
        traffic[p] = $urandom_range(2);
        valid_pct[p] = $urandom_range(20, 100);
        ready_mode[p] = $urandom_range(3);
        ready_pct[p] = $urandom_range(20, 100);
      end else if (action < 60) begin
        read_check(8'($urandom_range(8'h14)));
      end else if (action < 66) begin
        traffic[p] = TRAFFIC_OFF;
        ready_mode[p] = READY_HIGH;
        limit = cycle + 2000;
        while (pending[p].size() != 0 && cycle < limit)
          @(core_tick);
        set_port(p, make_cfg(cfgs[p].base, cfgs[p].size, 1'b0));
        traffic[p] = TRAFFIC_FULL;
        wait_core($urandom_range(10, 60));
        cfgs[p] = random_cfg(half, 1'b1);
        await_first[p] = 1'b1;
        enable_port(p, cfgs[p]);
      end else if (action < 70) begin
        core_reset_pulse($urandom_range(1, 40));
        wait_core($urandom_range(30));
        for (int q = 0; q < PORTS; q++)
          cfgs[q] = random_cfg(half, 1'b1);
        reenable_ports(cfgs);
      end else if (action < 74) begin
        mgmt_reset_pulse($urandom_range(1, 6), 1'($urandom));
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
    logic [15:0] banks;
    errors = 0;
    stop_cycle = 0;
    watchdog_ns = 0.0;
    cycle = 0;
    mgmt_cycle = 0;
    core_in_reset = 1'b1;
    core_flush_pending = 1'b1;
    core_fall_cycle = 0;
    core_fall_ps = -1;
    core_rise_ps = 0;
    core_rise_cycle = 0;
    mgmt_in_reset = 1'b1;
    mgmt_fall_cycle = 0;
    mgmt_release_cycle = 0;
    mgmt_rise_ps = 0;
    mgmt_reset_count = 0;
    core_access_abandoned = 1'b0;
    span_edge = 1'b0;
    serial_count = 0;
    voting = 1'b0;
    vote_from_ps = 0;
    special_key_pct = 10;
    hot_pct = 0;
    expected_latency = 0;
    late_check = 1'b0;
    latency_max = 0;
    directed_checked = 0;
    ctl_posted = 0;
    ctl_finished = 0;
    ctl_ticket = 0;
    ctl_state = CTL_IDLE;
    ctl_pause = 0;
    ctl_min_pause = 0;
    ctl_max_pause = 0;
    last_ack = 1'b0;
    last_req = 1'b0;
    req_sampled = 1'b0;
    for (int i = 0; i < 2; i++) begin
      corrected_seen[i] = 0;
      error_seen[i] = 0;
    end
    for (int i = 0; i < STAGING_COUNT; i++) begin
      staged[i] = '0;
      staged_known[i] = 1'b0;
    end
    for (int b = 0; b < BUCKETS; b++)
      bucket_known[b] = 1'b0;
    for (int g = 0; g < GLOBAL_BANKS; g++)
      rows_written[g] = 0;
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
      ready_phase[p] = 1'b0;
      await_first[p] = 1'b0;
      accepted[p] = 0;
      returned[p] = 0;
      last_return_cycle[p] = 0;
      gap_limit[p] = 0;
      hot_stale[p] = 1'b0;
      reset_port_model(p);
      push_cfg(p, reset_cfg(p), 0, 0);
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));
    $display("emp_tb: test %s seed %0d period %0d ps", test_name, seed, period_ps);

    watchdog_ns = 400_000.0;
    check_reference_tables();

    // Power-up, then every bucket of the groups that the run enables
    random_half = $urandom_range(1);
    bring_up();

    // The bench may not reach inside the design, so the lane buffer checks
    // are bound only in the runs of scripts/lane_check.sh
    $display("emp_tb: occupancy of %0d lane buffers checked", lane_buffers_watched);

    case (test_name)
      "workload":           banks = 16'h3333;
      "sharing":            banks = 16'hFFFF;
      "ecc":                banks = 16'hFFFF;
      "update":             banks = 16'h030F;
      "backpressure":       banks = 16'h00FF;
      "core_reset":         banks = 16'h2222;
      "core_reset_control": banks = 16'h0020;
      "mgmt_reset":         banks = 16'h1113;
      "clock_ratio":        banks = 16'h1113;
      "withdrawn":          banks = 16'hF001;
      "random":             banks = random_half == 0 ? 16'h00FF : 16'hFF00;
      default:              banks = 16'h0000;
    endcase
    fill_banks(banks);

    case (test_name)
      "workload":           test_workload();
      "sharing":            test_sharing();
      "ecc":                test_ecc();
      "update":             test_update();
      "backpressure":       test_backpressure();
      "core_reset":         test_core_reset();
      "core_reset_control": test_core_reset_control();
      "mgmt_reset":         test_mgmt_reset();
      "clock_ratio":        test_clock_ratio();
      "withdrawn":          test_withdrawn();
      "random":             test_random();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(10);
    $display("emp_tb: %0d cycles, %0d/%0d/%0d/%0d lookups, latency up to %0d", cycle, returned[0], returned[1],
             returned[2], returned[3], latency_max);
    $display("FIGURE cycles %0d", cycle);
    $finish;
  end

endmodule

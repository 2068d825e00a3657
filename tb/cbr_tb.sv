// ============================================================================
// cbr_tb.sv  Self-checking top-level testbench
// ============================================================================

// ============================================================================
// Random numbers
// ============================================================================
// The bench keeps its own generator so that a run repeats whatever the
// simulator seeds.
class cbr_random;

  bit [63:0] state = 64'h9e37_79b9_7f4a_7c15;

  function void seed(int value);
    state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(value) * 64'h2545_f491_4f6c_dd1d);
    void'(next());
  endfunction

  // Xorshift
  function bit [63:0] next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function int below(int bound);
    return int'(next() % 64'(bound));
  endfunction

  function bit [511:0] line();
    bit [511:0] value;
    for (int w = 0; w < 8; w++)
      value[64*w +: 64] = next();
    return value;
  endfunction

  // Partial enables of varied shapes, never all or none
  function bit [63:0] partial();
    bit [63:0] be;
    case (below(4))
      0:       be = next();
      1:       be = next() & next();
      2:       be = 64'hff << (8 * below(8));
      default: be = next() | next();
    endcase
    if (&be)
      be[below(64)] = 1'b0;
    if (be == '0)
      be[below(64)] = 1'b1;
    return be;
  endfunction

endclass

// ============================================================================
// Testbench
// ============================================================================
module cbr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Limits and register addresses
  // ==========================================================================
  localparam int RESET_ENTRY     = 8;      // core edges before rst_n must have taken effect
  localparam int READY_RISE      = 64;
  localparam int RING_SETTLE     = 3;      // ring edges after ring_rst_n rises that may still drop a message
  localparam int RING_QUIET      = 4;      // ring edges in reset after which no message may pass
  localparam int RETURN_LIMIT    = 400;
  localparam int STALL_LIMIT     = 4000;
  localparam int BIND_LIMIT      = 4000;
  localparam int MERGE_WINDOW    = 64;
  localparam int CHAIN_WINDOW    = 12;
  localparam int CLEAN_LATENCY   = 10;     // fetch edges without contention
  localparam int LATENCY_LIMIT   = 11;

  localparam bit [15:0] REG_ID            = 16'h0C00;
  localparam bit [15:0] REG_STATUS        = 16'h0C01;
  localparam bit [15:0] REG_CORRECTED     = 16'h0C02;
  localparam bit [15:0] REG_UNCORRECTABLE = 16'h0C03;
  localparam bit [15:0] REG_LOST          = 16'h0C04;
  localparam bit [15:0] REG_DROPPED       = 16'h0C05;
  localparam bit [15:0] REG_FREE01        = 16'h0C06;
  localparam bit [15:0] REG_FREE23        = 16'h0C07;
  localparam bit [15:0] REG_INJECT        = 16'h0C08;
  localparam bit [15:0] REG_CONTROL       = 16'h0C09;
  localparam bit [31:0] ID_VALUE          = 32'h4342_5201;

  // Tests and cases, each run in a process of its own
  localparam int TEST_DIRECTED    = 1;
  localparam int TEST_RANDOM      = 2;
  localparam int TEST_ECC         = 3;
  localparam int TEST_RESET_CORE  = 4;
  localparam int TEST_RESET_RING  = 5;
  localparam int TEST_RESET_BOTH  = 6;
  localparam int TEST_WORKLOAD    = 7;
  localparam int TEST_CHURN       = 8;
  localparam int CASE_R1          = 9;
  localparam int CASE_R2          = 10;
  localparam int CASE_R3          = 11;
  localparam int CASE_R4          = 12;
  localparam int CASE_R10         = 13;
  localparam int CASE_S1          = 14;
  localparam int CASE_S2          = 15;
  localparam int CASE_S3          = 16;
  localparam int CASE_R7          = 17;
  localparam int CASE_SWEEP_CORE  = 18;
  localparam int CASE_SWEEP_BOTH  = 19;
  localparam int CASE_R8          = 20;
  localparam int CASE_R9          = 21;
  localparam int TEST_RACES       = 22;
  localparam int CASE_HELD_BANKS  = 23;
  localparam int CASE_VERSIONS    = 24;
  localparam int TEST_MODELS      = 25;
  localparam int TEST_BUFFER      = 26;
  localparam int CASE_MODELS      = 27;
  localparam int TEST_FREE_RACE   = 28;
  localparam int CASE_FREE_RACE   = 29;

  localparam int CLEAN_PATH   = 0;
  localparam int NEAR_MERGE   = 1;
  localparam int CONTENDED    = 2;
  localparam int FIRST_PORT0  = 3;
  localparam int FIRST_PORT1  = 4;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic          clk = 0;
  logic          rst_n = 0;
  logic          ring_clk = 0;
  logic          ring_rst_n = 0;
  logic          scan_en = 0;
  logic [39:0]   scan_in = '0;
  wire  [39:0]   scan_out;

  logic          upd_valid = 0;
  logic [2:0]    upd_slot = '0;
  logic [5:0]    upd_line = '0;
  logic [511:0]  upd_data = '0;
  logic [63:0]   upd_be = '0;
  wire           upd_ready;

  logic          drw_begin_valid = 0;
  logic [5:0]    drw_begin_id = '0;
  wire           drw_begin_ready;
  logic          drw_done_valid = 0;
  logic [5:0]    drw_done_id = '0;
  wire           drw_bind_valid;
  wire  [5:0]    drw_bind_id;
  wire  [55:0]   drw_bind_version;

  logic          fch_req_valid [2] = '{default: 0};
  logic [6:0]    fch_req_version [2] = '{default: 0};
  logic [5:0]    fch_req_line [2] = '{default: 0};
  wire           fch_req_ready [2];
  wire           fch_ret_valid [2];
  wire  [511:0]  fch_ret_data [2];
  wire           fch_ret_err [2];

  logic          ring_in_valid = 0;
  logic          ring_in_write = 0;
  logic [15:0]   ring_in_addr = '0;
  logic [31:0]   ring_in_data = '0;
  wire           ring_out_valid;
  wire           ring_out_write;
  wire  [15:0]   ring_out_addr;
  wire  [31:0]   ring_out_data;

  cbr_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .upd_valid          (upd_valid),
    .upd_slot           (upd_slot),
    .upd_line           (upd_line),
    .upd_data           (upd_data),
    .upd_be             (upd_be),
    .upd_ready          (upd_ready),
    .drw_begin_valid    (drw_begin_valid),
    .drw_begin_id       (drw_begin_id),
    .drw_begin_ready    (drw_begin_ready),
    .drw_done_valid     (drw_done_valid),
    .drw_done_id        (drw_done_id),
    .drw_bind_valid     (drw_bind_valid),
    .drw_bind_id        (drw_bind_id),
    .drw_bind_version   (drw_bind_version),
    .fch0_req_valid     (fch_req_valid[0]),
    .fch0_req_version   (fch_req_version[0]),
    .fch0_req_line      (fch_req_line[0]),
    .fch0_req_ready     (fch_req_ready[0]),
    .fch0_ret_valid     (fch_ret_valid[0]),
    .fch0_ret_data      (fch_ret_data[0]),
    .fch0_ret_err       (fch_ret_err[0]),
    .fch1_req_valid     (fch_req_valid[1]),
    .fch1_req_version   (fch_req_version[1]),
    .fch1_req_line      (fch_req_line[1]),
    .fch1_req_ready     (fch_req_ready[1]),
    .fch1_ret_valid     (fch_ret_valid[1]),
    .fch1_ret_data      (fch_ret_data[1]),
    .fch1_ret_err       (fch_ret_err[1]),
    .ring_in_valid      (ring_in_valid),
    .ring_in_write      (ring_in_write),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_write     (ring_out_write),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data)
  );

  cbr_ref model = new;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string   test_name;
  int      seed = 0;
  int      seed_list [$];
  int      phases = 0;
  real     period_ns = 0;
  int      max_failures = 0;
  longint  watchdog_cycles = 0;
  int      sweep_step = 0;
  int      run_scale = 0;

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  cbr_random generator = new;

  function automatic bit [63:0] random64();
    return generator.next();
  endfunction

  function automatic int random_below(int bound);
    return generator.below(bound);
  endfunction

  function automatic int random_range(int low, int high);
    return low + generator.below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return generator.below(100) < percent;
  endfunction

  function automatic bit [511:0] random_line();
    return generator.line();
  endfunction

  function automatic bit [63:0] partial_enables();
    return generator.partial();
  endfunction

  // ==========================================================================
  // Failures
  // ==========================================================================
  int failures = 0;
  longint tick = 0;

  string case_name = "start";

  function automatic void start_case(string name);
    case_name = name;
    $display("bench: case %s (cycle %0d)", name, tick);
  endfunction

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns, test %s, case %s)", reason, tick, $realtime, test_name, case_name);
    if (failures >= max_failures) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $fatal(1, "bench failed");
    end
  endfunction

  // ==========================================================================
  // Power-up order
  // ==========================================================================
  // Both resets are low from time 0. The ring clock's first edge comes late, the
  // core reset ends after 16 cycles and the ring reset at RING_RELEASE, so that the
  // core leaves its reset before the stop's reset has acted.
  localparam real RING_RELEASE = 100.0;

  function automatic real power_up_ring_edge();
    string name;
    void'($value$plusargs("test=%s", name));
    if (name == "reset_ring")
      return 8.0;
    if (name == "reset_both")
      return 25.0;
    return 0.0;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - high;
    forever begin
      #(low) clk = 1;
      #(high) clk = 0;
    end
  end

  // The ring clock starts late in the power-up order of the ring and both-reset tests
  initial begin
    #((power_up_ring_edge() > 0) ? power_up_ring_edge() : 3.217);
    forever begin
      ring_clk = 1;
      #5.0;
      ring_clk = 0;
      #5.0;
    end
  end

  // ==========================================================================
  // Transactions
  // ==========================================================================
  typedef struct {
    int          slot;
    int          line;
    bit [511:0]  data;
    bit [63:0]   be;
  } update_t;

  typedef struct {
    int          draw;
    int          slot;
    int          line;
  } fetch_t;

  typedef struct {
    int          draw;
    int          slot;
    int          line;
    bit [6:0]    version;
    bit [511:0]  data;
    int          err;
    longint      tick;
    int          kind;
  } expect_t;

  typedef struct {
    bit          write;
    bit [15:0]   addr;
    bit [31:0]   data;
    int          tag;
  } ring_message_t;

  update_t        update_queue [$];
  int             begin_queue [$];
  int             done_queue [$];
  fetch_t         fetch_queue0 [$];
  fetch_t         fetch_queue1 [$];
  expect_t        expect_queue0 [$];
  expect_t        expect_queue1 [$];
  ring_message_t  ring_queue [$];

  // Draw bookkeeping
  int  id_busy [64] = '{default: 0};
  int  outstanding [64] = '{default: 0};
  int  binds_seen [64] = '{default: 0};
  int  bind_target [64] = '{default: 0};
  bit  agent_owned [64] = '{default: 0};
  int  quota [64] = '{default: 0};
  int  agent_draws [$];
  int  agent_open = 0;

  // Armed injection, given to the model with the next accepted update
  int        inject_mode = 0;
  bit        inject_map = 0;
  bit [7:0]  inject_words = 0;

  // ==========================================================================
  // Core monitor
  // ==========================================================================
  event    stepped;
  int      core_low_edges = 0;
  longint  core_rise_tick = -1;
  bit      ready_seen [4] = '{default: 0};
  bit      ready_reported = 0;
  longint  last_update_tick = -1000;
  longint  last_done_tick = -1000;
  longint  last_transfer_tick [2][4] = '{'{-1000, -1000, -1000, -1000}, '{-1000, -1000, -1000, -1000}};
  longint  last_port_tick [2] = '{default: 0};
  int      last_port_kind [2] = '{default: 0};
  bit      first_conflict_seen = 0;
  int      first_latency [2] = '{default: 0};
  int      upd_wait = 0;
  int      begin_wait = 0;
  int      fetch_wait [2] = '{default: 0};
  bit      overdue_reported = 0;

  bit      core_reset_acted = 0;

  // Statistics
  longint  update_transfers = 0;
  longint  begin_transfers = 0;
  longint  fetch_returns = 0;
  longint  port_returns [2] = '{default: 0};
  longint  update_stalls = 0;
  longint  clean_checked = 0;
  longint  near_checked = 0;
  longint  read_after_done = 0;
  longint  near_late = 0;
  int      near_longest = 0;
  longint  binds_total = 0;
  longint  core_resets = 0;

  always @(posedge clk) begin
    monitor_core();
    -> stepped;
  end

  function automatic void monitor_core();
    bit      in_reset;
    bit      upd_transfer;
    bit      begin_transfer;
    bit      fetch_transfer [2];
    fetch_t  fetched [2];

    tick++;
    if (tick >= watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %0d cycles passed (test %s)", tick, test_name);
      $fatal(1, "watchdog");
    end

    in_reset = !rst_n;
    if (in_reset && core_low_edges >= RESET_ENTRY)
      core_reset_acted = 1;
    if (core_reset_acted)
      check_known();
    upd_transfer = upd_valid && upd_ready;
    begin_transfer = drw_begin_valid && drw_begin_ready;
    fetch_transfer[0] = fch_req_valid[0] && fch_req_ready[0];
    fetch_transfer[1] = fch_req_valid[1] && fch_req_ready[1];

    // Core reset
    if (in_reset) begin
      core_low_edges++;
      if (core_low_edges > RESET_ENTRY) begin
        if (upd_ready || drw_begin_ready || fch_req_ready[0] || fch_req_ready[1])
          fail($sformatf("a ready is high %0d cycles into the core reset (upd %0d begin %0d fch0 %0d fch1 %0d)",
                         core_low_edges, upd_ready, drw_begin_ready, fch_req_ready[0], fch_req_ready[1]));
        if (drw_bind_valid)
          fail($sformatf("bind of draw %0d during the core reset", drw_bind_id));
        if (fch_ret_valid[0] || fch_ret_valid[1])
          fail("fetch return during the core reset");
      end
      if (upd_transfer)
        void'(update_queue.pop_front());
      if (begin_transfer)
        void'(begin_queue.pop_front());
      if (fetch_transfer[0])
        void'(fetch_queue0.pop_front());
      if (fetch_transfer[1])
        void'(fetch_queue1.pop_front());
      if (core_low_edges == 1)
        core_resets++;
      forget_core_state();
      return;
    end
    if (core_low_edges > 0) begin
      core_low_edges = 0;
      core_rise_tick = tick;
      ready_seen = '{default: 0};
      ready_reported = 0;
    end
    check_ready_rise();

    // Returns, binds and dones
    for (int p = 0; p < 2; p++)
      if (fch_ret_valid[p])
        check_return(p);
    check_overdue();
    if (drw_bind_valid)
      take_bind();
    if (drw_done_valid) begin
      if (model.done_draw(drw_done_id, tick))
        id_busy[drw_done_id]--;
      last_done_tick = tick;
    end

    // Update before begin on one edge
    if (upd_transfer) begin
      update_t u = update_queue.pop_front();
      model.update(u.slot, u.line, u.data, u.be, inject_mode, inject_map, inject_words, tick);
      inject_mode = 0;
      last_update_tick = tick;
      update_transfers++;
    end
    if (begin_transfer) begin
      model.begin_draw(begin_queue.pop_front(), tick);
      begin_transfers++;
    end

    // Fetch transfers
    if (fetch_transfer[0])
      fetched[0] = fetch_queue0.pop_front();
    if (fetch_transfer[1])
      fetched[1] = fetch_queue1.pop_front();
    take_fetches(fetch_transfer, fetched);
    model.step(tick);

    // Stalls
    upd_wait = (upd_valid && !upd_ready) ? upd_wait + 1 : 0;
    if (upd_valid && !upd_ready)
      update_stalls++;
    if (upd_wait == STALL_LIMIT)
      fail($sformatf("upd_ready low for %0d cycles with an update offered", STALL_LIMIT));
    begin_wait = (drw_begin_valid && !drw_begin_ready && !model.is_in_flight(drw_begin_id)) ? begin_wait + 1 : 0;
    if (begin_wait == STALL_LIMIT)
      fail($sformatf("drw_begin_ready low for %0d cycles with begin %0d offered", STALL_LIMIT, drw_begin_id));
    for (int p = 0; p < 2; p++) begin
      fetch_wait[p] = (fch_req_valid[p] && !fch_req_ready[p]) ? fetch_wait[p] + 1 : 0;
      if (fetch_wait[p] == STALL_LIMIT)
        fail($sformatf("fch%0d_req_ready low for %0d cycles", p, STALL_LIMIT));
    end
    if (model.pending_begins() > 0) begin
      if (tick - model.pending_tick(0) == BIND_LIMIT && !model.is_in_flight(model.pending_id(0)))
        fail($sformatf("no bind for draw %0d %0d cycles after its begin", model.pending_id(0), BIND_LIMIT));
    end
  endfunction

  // Control outputs, and the data that they qualify, are never unknown once a
  // core reset has acted. Only a four-state simulator can see this.
  function automatic void check_known();
    if ($isunknown({upd_ready, drw_begin_ready, drw_bind_valid, fch_req_ready[0], fch_req_ready[1],
                    fch_ret_valid[0], fch_ret_valid[1]}))
      fail($sformatf("control output unknown: upd_ready %b drw_begin_ready %b drw_bind_valid %b fch_req_ready %b%b fch_ret_valid %b%b",
                     upd_ready, drw_begin_ready, drw_bind_valid, fch_req_ready[0], fch_req_ready[1],
                     fch_ret_valid[0], fch_ret_valid[1]));
    if (drw_bind_valid === 1'b1 && $isunknown({drw_bind_id, drw_bind_version}))
      fail($sformatf("bind id %h or versions %h unknown", drw_bind_id, drw_bind_version));
    for (int p = 0; p < 2; p++)
      if (fch_ret_valid[p] === 1'b1 && ($isunknown(fch_ret_err[p]) || (fch_ret_err[p] === 1'b0 && $isunknown(fch_ret_data[p]))))
        fail($sformatf("fch%0d return error flag %b or data unknown", p, fch_ret_err[p]));
  endfunction

  // Everything the core forgets in a reset
  function automatic void forget_core_state();
    model.reset_core();
    fetch_queue0.delete();
    fetch_queue1.delete();
    expect_queue0.delete();
    expect_queue1.delete();
    done_queue.delete();
    agent_draws.delete();
    agent_open = 0;
    for (int d = 0; d < 64; d++) begin
      id_busy[d] = 0;
      outstanding[d] = 0;
      if (!listed(begin_queue, d))
        agent_owned[d] = 0;
    end
    foreach (begin_queue[i]) begin
      id_busy[begin_queue[i]]++;
      if (agent_owned[begin_queue[i]])
        agent_open++;
    end
    inject_mode = 0;
    first_conflict_seen = 0;
    first_latency = '{-1, -1};
    last_update_tick = -1000;
    last_done_tick = -1000;
    for (int p = 0; p < 2; p++) begin
      last_port_tick[p] = -1000;
      for (int q = 0; q < 4; q++)
        last_transfer_tick[p][q] = -1000;
    end
    overdue_reported = 0;
  endfunction

  function automatic void check_ready_rise();
    ready_seen[0] |= upd_ready;
    ready_seen[1] |= drw_begin_ready;
    ready_seen[2] |= fch_req_ready[0];
    ready_seen[3] |= fch_req_ready[1];
    if (core_rise_tick >= 0 && !ready_reported && tick - core_rise_tick > READY_RISE
        && !(ready_seen[0] && ready_seen[1] && ready_seen[2] && ready_seen[3])) begin
      fail($sformatf("readies not all high within %0d cycles of the core reset (upd %0d begin %0d fch0 %0d fch1 %0d)",
                     READY_RISE, ready_seen[0], ready_seen[1], ready_seen[2], ready_seen[3]));
      ready_reported = 1;
    end
  endfunction

  // A version number that no bind may report for a new version while watched
  bit        watch_on = 0;
  bit [6:0]  watch_version = 0;

  function automatic void take_bind();
    string message;
    if (watch_on)
      for (int s = 0; s < 8; s++)
        if (drw_bind_version[7*s +: 7] == watch_version)
          fail($sformatf("bind of draw %0d reports version %0d for slot %0d before the fetches ahead of its last done returned",
                         drw_bind_id, watch_version, s));
    message = model.bind_draw(drw_bind_id, drw_bind_version, tick);
    if (message != "")
      fail(message);
    binds_seen[drw_bind_id]++;
    binds_total++;
    if (agent_owned[drw_bind_id])
      agent_draws.push_back(drw_bind_id);
  endfunction

  // Latency class of each accepted fetch
  function automatic void take_fetches(bit transfer [2], fetch_t fetched [2]);
    for (int p = 0; p < 2; p++) begin
      expect_t     e;
      string       message;
      bit [511:0]  data;
      int          err;
      int          partition;
      bit      competing;
      bit      chained;
      if (!transfer[p])
        continue;
      model.fetch_accepted(p, tick);
      partition = fetched[p].line % 4;
      competing = tick - last_transfer_tick[1-p][partition] <= CHAIN_WINDOW;
      if (transfer[1-p] && fetched[1-p].line % 4 == partition)
        competing = 1;
      chained = tick - last_port_tick[p] <= CHAIN_WINDOW;
      if (chained && last_port_kind[p] != CLEAN_PATH)
        competing = 1;

      e.draw = fetched[p].draw;
      e.slot = fetched[p].slot;
      e.line = fetched[p].line;
      if (model.trace)
        $display("trace %0d: fetch fch%0d draw %0d slot %0d line %0d", tick, p, e.draw, e.slot, e.line);
      e.version = fch_req_version[p];
      e.tick = tick;
      message = model.fetch_expect(e.draw, e.slot, e.line, data, err);
      if (message != "")
        fail(message);
      e.data = data;
      e.err = err;
      if (e.version != model.version_of(e.draw, e.slot))
        fail($sformatf("bench drove version %0d for draw %0d slot %0d", e.version, e.draw, e.slot));

      if (competing)
        e.kind = CONTENDED;
      else if (tick - last_update_tick <= MERGE_WINDOW || tick - last_done_tick <= MERGE_WINDOW)
        e.kind = NEAR_MERGE;
      else
        e.kind = CLEAN_PATH;

      // First conflict after a reset: port 0 goes first. Only a conflict
      // with no earlier one since the reset shows the starting turn.
      if (!first_conflict_seen && transfer[0] && transfer[1]
          && fetched[0].line % 4 == fetched[1].line % 4
          && tick - last_port_tick[0] > CHAIN_WINDOW && tick - last_port_tick[1] > CHAIN_WINDOW)
        e.kind = (p == 0) ? FIRST_PORT0 : FIRST_PORT1;
      if (competing && p == 1)
        first_conflict_seen = 1;

      if (p == 0)
        expect_queue0.push_back(e);
      else
        expect_queue1.push_back(e);
    end
    for (int p = 0; p < 2; p++)
      if (transfer[p]) begin
        last_transfer_tick[p][fetched[p].line % 4] = tick;
        last_port_kind[p] = (p == 0) ? expect_queue0[$].kind : expect_queue1[$].kind;
        if (last_port_kind[p] == FIRST_PORT0 || last_port_kind[p] == FIRST_PORT1)
          last_port_kind[p] = CONTENDED;
        last_port_tick[p] = tick;
      end
  endfunction

  function automatic void check_return(int p);
    expect_t     e;
    int          latency;
    bit [511:0]  seen;
    model.fetch_returned(p, tick);
    if ((p == 0 ? expect_queue0.size() : expect_queue1.size()) == 0) begin
      fail($sformatf("fch%0d return with no fetch waiting", p));
      return;
    end
    e = (p == 0) ? expect_queue0.pop_front() : expect_queue1.pop_front();
    latency = int'(tick - e.tick);
    seen = fch_ret_data[p];
    if (model.trace)
      $display("trace %0d: return fch%0d draw %0d line %0d after %0d cycles", tick, p, e.draw, e.line, latency);
    if (outstanding[e.draw] > 0)
      outstanding[e.draw]--;

    // Accepted before a done but read the map after it (eight edges before its return)
    if (e.tick < last_done_tick && tick - (CLEAN_LATENCY - 2) > last_done_tick)
      read_after_done++;
    fetch_returns++;
    port_returns[p]++;

    // Error flag and data
    if (e.err == 0 && fch_ret_err[p])
      fail($sformatf("fch%0d draw %0d version %0d line %0d: error flag set on a clean line",
                     p, e.draw, e.version, e.line));
    if (e.err == 1 && !fch_ret_err[p])
      fail($sformatf("fch%0d draw %0d version %0d line %0d: uncorrectable error not flagged",
                     p, e.draw, e.version, e.line));
    if (!fch_ret_err[p] && seen != e.data) begin
      int w = 0;
      while (w < 7 && seen[64*w +: 64] == e.data[64*w +: 64])
        w++;
      fail($sformatf("fch%0d draw %0d slot %0d version %0d line %0d: word %0d is %h, expected %h",
                     p, e.draw, e.slot, e.version, e.line, w, seen[64*w +: 64], e.data[64*w +: 64]));
    end

    // Latency
    case (e.kind)
      CLEAN_PATH: begin
        clean_checked++;
        if (latency != CLEAN_LATENCY)
          fail($sformatf("fch%0d line %0d: return %0d cycles after the request without contention, expected %0d",
                         p, e.line, latency, CLEAN_LATENCY));
      end
      NEAR_MERGE: begin
        near_checked++;
        if (latency > LATENCY_LIMIT)
          near_late++;
        if (latency > near_longest)
          near_longest = latency;
      end
      FIRST_PORT0, FIRST_PORT1: begin
        first_latency[e.kind - FIRST_PORT0] = latency;
        if (first_latency[0] >= 0 && first_latency[1] >= 0 && first_latency[0] >= first_latency[1])
          fail($sformatf("first fetch conflict after reset: port 0 returned after %0d cycles, port 1 after %0d (port 0 goes first)",
                         first_latency[0], first_latency[1]));
      end
      default: ;
    endcase
  endfunction

  function automatic void check_overdue();
    if (overdue_reported)
      return;
    if (expect_queue0.size() > 0 && tick - expect_queue0[0].tick > RETURN_LIMIT) begin
      fail($sformatf("fch0: no return for line %0d of version %0d after %0d cycles",
                     expect_queue0[0].line, expect_queue0[0].version, RETURN_LIMIT));
      overdue_reported = 1;
    end
    if (expect_queue1.size() > 0 && tick - expect_queue1[0].tick > RETURN_LIMIT) begin
      fail($sformatf("fch1: no return for line %0d of version %0d after %0d cycles",
                     expect_queue1[0].line, expect_queue1[0].version, RETURN_LIMIT));
      overdue_reported = 1;
    end
  endfunction

  // ==========================================================================
  // Core drivers
  // ==========================================================================
  // Inputs change a quarter period after the rising edge, so that requests
  // queued by the tests at an edge are offered in the cycle that follows it.
  initial begin
    fch_req_valid = '{0, 0};
    fch_req_version = '{7'd0, 7'd0};
    fch_req_line = '{6'd0, 6'd0};
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      drive_core();
    end
  end

  function automatic void drive_core();
    upd_valid = update_queue.size() > 0;
    if (upd_valid) begin
      upd_slot = 3'(update_queue[0].slot);
      upd_line = 6'(update_queue[0].line);
      upd_data = update_queue[0].data;
      upd_be = update_queue[0].be;
    end

    drw_begin_valid = begin_queue.size() > 0;
    if (drw_begin_valid)
      drw_begin_id = 6'(begin_queue[0]);

    drw_done_valid = done_queue.size() > 0;
    if (drw_done_valid)
      drw_done_id = 6'(done_queue.pop_front());

    fch_req_valid[0] = fetch_queue0.size() > 0;
    if (fch_req_valid[0]) begin
      fch_req_version[0] = model.version_of(fetch_queue0[0].draw, fetch_queue0[0].slot);
      fch_req_line[0] = 6'(fetch_queue0[0].line);
    end
    fch_req_valid[1] = fetch_queue1.size() > 0;
    if (fch_req_valid[1]) begin
      fch_req_version[1] = model.version_of(fetch_queue1[0].draw, fetch_queue1[0].slot);
      fch_req_line[1] = 6'(fetch_queue1[0].line);
    end
  endfunction

  // ==========================================================================
  // Ring monitor and driver
  // ==========================================================================
  event           ring_stepped;
  bit             ring_reset_acted = 0;
  longint         ring_tick = 0;
  int             ring_low_edges = 0;
  int             ring_since_rise = 0;
  bit             ring_expected = 0;
  bit             ring_expected_disturbed = 0;
  ring_message_t  ring_capture = '{default: 0};
  ring_message_t  ring_driven = '{default: 0};
  bit [31:0]      ring_result [int];
  int             ring_state [int];
  int             ring_next_tag = 1;
  longint         ring_dropped = 0;
  longint         ring_passed = 0;

  always @(posedge ring_clk) begin
    monitor_ring();
    -> ring_stepped;
  end

  function automatic bit stop_address(bit [15:0] addr);
    return addr[15:4] == 12'h0C0;
  endfunction

  function automatic void monitor_ring();
    bit disturbed;
    ring_tick++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_since_rise = 0;
    end else begin
      ring_low_edges = 0;
      ring_since_rise++;
    end
    disturbed = !ring_rst_n || ring_since_rise <= RING_SETTLE;
    if (ring_low_edges >= RING_QUIET)
      ring_reset_acted = 1;
    if (ring_reset_acted && ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1
        && $isunknown({ring_out_write, ring_out_addr, ring_out_data}))))
      fail($sformatf("ring output unknown: valid %b write %b addr %h data %h",
                     ring_out_valid, ring_out_write, ring_out_addr, ring_out_data));

    // Output of the message captured one edge ago
    if (ring_out_valid && ring_low_edges >= RING_QUIET)
      fail($sformatf("ring message passed on %0d ring cycles into the ring reset", ring_low_edges));
    if (ring_expected) begin
      if (ring_out_valid)
        check_ring_output();
      else begin
        if (!(ring_expected_disturbed || disturbed))
          fail($sformatf("ring message to %h lost", ring_capture.addr));
        ring_dropped++;
        ring_state[ring_capture.tag] = 2;
      end
    end else if (ring_out_valid && ring_rst_n) begin
      fail($sformatf("ring message to %h passed on with none received", ring_out_addr));
    end

    // Capture
    ring_expected = ring_in_valid;
    ring_capture = ring_driven;
    ring_expected_disturbed = disturbed;
  endfunction

  function automatic void check_ring_output();
    bit [15:0] addr = ring_capture.addr;
    bit [31:0] data = ring_out_data;
    if (ring_out_write != ring_capture.write || ring_out_addr != addr)
      fail($sformatf("ring message changed: write %0d addr %h passed on as write %0d addr %h",
                     ring_capture.write, addr, ring_out_write, ring_out_addr));
    if (ring_capture.write || !stop_address(addr)) begin
      if (data != ring_capture.data)
        fail($sformatf("ring %s of %h passed on with data %h, received %h",
                       ring_capture.write ? "write" : "read", addr, data, ring_capture.data));
    end else begin
      case (addr)
        REG_ID:
          if (data != ID_VALUE)
            fail($sformatf("ID reads %h", data));
        REG_STATUS:
          if (data[31:2] != '0)
            fail($sformatf("STATUS reads %h, bits 31:2 not zero", data));
        REG_FREE01, REG_FREE23:
          if (data[31:26] != '0 || data[15:10] != '0)
            fail($sformatf("FREE register %h reads %h, unused bits set", addr, data));
        REG_INJECT:
          if (data[31:11] != '0)
            fail($sformatf("INJECT reads %h, bits 31:11 not zero", data));
        REG_CORRECTED, REG_UNCORRECTABLE, REG_LOST, REG_DROPPED, REG_CONTROL: ;
        default:
          if (data != '0)
            fail($sformatf("unused register %h reads %h", addr, data));
      endcase
    end
    ring_passed++;
    ring_result[ring_capture.tag] = data;
    ring_state[ring_capture.tag] = 1;
  endfunction

  initial begin
    forever begin
      @(posedge ring_clk);
      #2.5;
      if (ring_queue.size() > 0) begin
        ring_driven = ring_queue.pop_front();
        ring_in_valid = 1;
        ring_in_write = ring_driven.write;
        ring_in_addr = ring_driven.addr;
        ring_in_data = ring_driven.data;
      end else begin
        ring_in_valid = 0;
        ring_in_write = 0;
        ring_in_addr = 16'(random64());
        ring_in_data = 32'(random64());
      end
    end
  end

  // ==========================================================================
  // Port tasks
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_stepped);
  endtask

  function automatic void push_update(int slot, int line, bit [511:0] data, bit [63:0] be);
    update_t u;
    u.slot = slot;
    u.line = line;
    u.data = data;
    u.be = be;
    update_queue.push_back(u);
  endfunction

  function automatic void push_begin(int id);
    begin_queue.push_back(id);
    id_busy[id]++;
    bind_target[id] = binds_seen[id] + 1;
    foreach (begin_queue[i])
      if (i < begin_queue.size() - 1 && begin_queue[i] == id)
        bind_target[id]++;
  endfunction

  function automatic void push_done(int id);
    done_queue.push_back(id);
  endfunction

  function automatic void push_fetch(int port, int id, int slot, int line);
    fetch_t f;
    f.draw = id;
    f.slot = slot;
    f.line = line;
    if (port == 0)
      fetch_queue0.push_back(f);
    else
      fetch_queue1.push_back(f);
    outstanding[id]++;
  endfunction

  function automatic bit listed(ref int list [$], input int id);
    foreach (list[i])
      if (list[i] == id)
        return 1;
    return 0;
  endfunction

  function automatic int take_draw_id();
    int id = random_below(64);
    for (int i = 0; i < 64 && (id_busy[id] != 0 || outstanding[id] != 0); i++)
      id = (id + 1) % 64;
    return id;
  endfunction

  function automatic int free_draw_ids();
    int count = 0;
    for (int d = 0; d < 64; d++)
      if (id_busy[d] == 0)
        count++;
    return count;
  endfunction

  task automatic wait_bound(int id);
    longint start = tick;
    while (binds_seen[id] < bind_target[id]) begin
      @(stepped);
      if (tick - start > BIND_LIMIT) begin
        fail($sformatf("draw %0d not bound %0d cycles after its begin was queued", id, BIND_LIMIT));
        return;
      end
    end
  endtask

  task automatic open_draw(output int id);
    id = take_draw_id();
    push_begin(id);
    wait_bound(id);
  endtask

  task automatic wait_returns(int id);
    longint start = tick;
    while (outstanding[id] > 0) begin
      @(stepped);
      if (tick - start > 2 * RETURN_LIMIT) begin
        fail($sformatf("draw %0d still waits for %0d returns", id, outstanding[id]));
        return;
      end
    end
  endtask

  task automatic close_draw(int id);
    wait_returns(id);
    push_done(id);
    while (done_queue.size() > 0)
      @(stepped);
    @(stepped);
  endtask

  task automatic wait_updates_taken();
    longint start = tick;
    while (update_queue.size() > 0 || begin_queue.size() > 0) begin
      @(stepped);
      if (tick - start > 2 * STALL_LIMIT) begin
        fail("updates or begins not taken");
        return;
      end
    end
  endtask

  // All queued requests taken, every fetch returned and every begin bound
  task automatic drain();
    longint start = tick;
    while (update_queue.size() > 0 || begin_queue.size() > 0 || done_queue.size() > 0
           || fetch_queue0.size() > 0 || fetch_queue1.size() > 0
           || expect_queue0.size() > 0 || expect_queue1.size() > 0
           || model.pending_begins() > 0) begin
      @(stepped);
      if (tick - start > 3 * STALL_LIMIT) begin
        fail($sformatf("traffic does not drain (updates %0d begins %0d fetches %0d/%0d returns %0d/%0d binds %0d)",
                       update_queue.size(), begin_queue.size(), fetch_queue0.size(), fetch_queue1.size(),
                       expect_queue0.size(), expect_queue1.size(), model.pending_begins()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // Every line of every slot of a draw, spread over both ports by partition
  task automatic fetch_all(int id);
    for (int s = 0; s < 8; s++)
      for (int l = 0; l < 64; l++)
        push_fetch((l % 4) / 2, id, s, l);
  endtask

  task automatic fetch_slot(int id, int slot);
    for (int l = 0; l < 64; l++)
      push_fetch((l % 4) / 2, id, slot, l);
  endtask

  // ==========================================================================
  // Ring tasks
  // ==========================================================================
  task automatic ring_access(bit write, bit [15:0] addr, bit [31:0] data,
                             output bit [31:0] result, output bit delivered);
    ring_message_t m;
    int            tag;
    tag = ring_next_tag;
    ring_next_tag++;
    m.write = write;
    m.addr = addr;
    m.data = data;
    m.tag = tag;
    ring_state[tag] = 0;
    ring_queue.push_back(m);
    while (ring_state[tag] == 0)
      @(ring_stepped);
    delivered = ring_state[tag] == 1;
    result = ring_result.exists(tag) ? ring_result[tag] : '0;
    ring_state.delete(tag);
    if (ring_result.exists(tag))
      ring_result.delete(tag);
  endtask

  task automatic ring_read(bit [15:0] addr, output bit [31:0] value);
    bit delivered;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_access(0, addr, 32'(random64()), value, delivered);
      if (delivered)
        return;
    end
    fail($sformatf("ring read of %h dropped eight times", addr));
  endtask

  task automatic ring_write(bit [15:0] addr, bit [31:0] value);
    bit [31:0] unused;
    bit        delivered;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_access(1, addr, value, unused, delivered);
      if (delivered)
        return;
    end
    fail($sformatf("ring write of %h dropped eight times", addr));
  endtask

  // Six reads in consecutive ring cycles, each dropped one read again alone
  task automatic ring_read_six(bit [15:0] addresses [6], output bit [31:0] values [6]);
    int tags [6];
    for (int i = 0; i < 6; i++) begin
      ring_message_t m;
      tags[i] = ring_next_tag;
      ring_next_tag++;
      m.write = 0;
      m.addr = addresses[i];
      m.data = 32'(random64());
      m.tag = tags[i];
      ring_state[tags[i]] = 0;
      ring_queue.push_back(m);
    end
    for (int i = 0; i < 6; i++) begin
      while (ring_state[tags[i]] == 0)
        @(ring_stepped);
      if (ring_state[tags[i]] == 1)
        values[i] = ring_result[tags[i]];
      else
        ring_read(addresses[i], values[i]);
      ring_state.delete(tags[i]);
      if (ring_result.exists(tags[i]))
        ring_result.delete(tags[i]);
    end
  endtask

  // Messages for other stops pass unchanged
  function automatic void push_ring_other();
    ring_message_t m;
    m.write = random64() % 2;
    m.addr = 16'(random64());
    if (stop_address(m.addr))
      m.addr[15:12] = 4'h1;
    m.data = 32'(random64());
    m.tag = 0;
    ring_queue.push_back(m);
  endfunction

  function automatic void push_ring_read(bit [15:0] addr);
    ring_message_t m;
    m.write = 0;
    m.addr = addr;
    m.data = 32'(random64());
    m.tag = 0;
    ring_queue.push_back(m);
  endfunction

  // ==========================================================================
  // Status checks
  // ==========================================================================
  task automatic read_lanes();
    bit [31:0] free01;
    bit [31:0] free23;
    longint    start = ring_tick;
    do begin
      ring_read(REG_FREE01, free01);
      ring_read(REG_FREE23, free23);
    end while (!(free01[9:0] inside {10'd504, 10'd252} && free23[25:16] == free01[9:0])
               && ring_tick - start < 48);
    if (free01[9:0] == 10'd504)
      model.lanes = 2;
    else if (free01[9:0] == 10'd252)
      model.lanes = 1;
    else
      fail($sformatf("FREE01 reads %h after reset, expected 504 or 252 free lines a partition", free01));
    if (free01[25:16] != free01[9:0] || free23[9:0] != free01[9:0] || free23[25:16] != free01[9:0])
      fail($sformatf("free lines differ between partitions after reset: FREE01 %h FREE23 %h", free01, free23));
    $display("bench: %0d lanes a partition (FREE01 %h)", model.lanes, free01);
  endtask

  // Polls the registers until they agree with the model, since retires and
  // status copies trail the traffic by an unspecified time.
  task automatic check_status(string where, bit allow_cleared = 0);
    bit [31:0] value [6];
    bit [31:0] expected [6];
    bit        exact;
    bit        matched;
    bit        cleared;
    string     names [6] = '{"CORRECTED", "UNCORRECTABLE", "LOST", "DROPPED", "FREE01", "FREE23"};
    bit [15:0] addresses [6] = '{REG_CORRECTED, REG_UNCORRECTABLE, REG_LOST, REG_DROPPED, REG_FREE01, REG_FREE23};
    for (int attempt = 0; attempt < 24; attempt++) begin
      ring_read_six(addresses, value);
      exact = model.counts_exact;
      expected[0] = 32'(model.corrected);
      expected[1] = 32'(model.uncorrectable);
      expected[2] = 32'(model.lost);
      expected[3] = 32'(model.dropped);
      expected[4] = {6'd0, 10'(model.free_expected(1)), 6'd0, 10'(model.free_expected(0))};
      expected[5] = {6'd0, 10'(model.free_expected(3)), 6'd0, 10'(model.free_expected(2))};
      matched = value[3] == expected[3];
      if (exact)
        matched &= value[0] == expected[0] && value[1] == expected[1] && value[2] == expected[2]
                   && value[4] == expected[4] && value[5] == expected[5];
      cleared = allow_cleared && value[0] == 0 && value[1] == 0 && value[2] == 0 && value[3] == 0
                && (!exact || (value[4] == expected[4] && value[5] == expected[5]));
      if (cleared && !matched) begin
        model.clear_counters();
        $display("bench: %s: counters found cleared", where);
        return;
      end
      if (matched)
        return;
      wait_ring_cycles(8);
    end
    for (int i = 0; i < 6; i++)
      if (value[i] != expected[i] && (exact || i == 3))
        fail($sformatf("%s: %s reads %h, expected %h", where, names[i], value[i], expected[i]));
  endtask

  task automatic expect_status_bit(int bit_index, bit level, int ring_limit, string what);
    bit [31:0] status;
    longint    start = ring_tick;
    do begin
      ring_read(REG_STATUS, status);
      if (status[bit_index] == level)
        return;
    end while (ring_tick - start < ring_limit);
    fail($sformatf("STATUS bit %0d not %0d within %0d ring cycles (%s)", bit_index, level, ring_limit, what));
  endtask

  // Arms one injection and waits until the core holds it
  task automatic arm_injection(int mode, bit map, bit [7:0] words);
    bit [31:0] value = {21'd0, words, map, 2'(mode)};
    bit [31:0] readback;
    longint    written;
    ring_write(REG_INJECT, value);
    written = ring_tick;

    // The written value reads back through the status copy within 32 ring cycles
    do
      ring_read(REG_INJECT, readback);
    while (readback[10:0] != value[10:0] && ring_tick - written <= 32);
    if (readback[10:0] != value[10:0])
      fail($sformatf("INJECT reads %h %0d ring cycles after a write of %h, limit 32",
                     readback, ring_tick - written, value));
    expect_status_bit(1, 1, 48, "INJECT written");
    inject_mode = mode;
    inject_map = map;
    inject_words = words;
  endtask

  task automatic wait_disarmed();
    expect_status_bit(1, 0, 48, "injection used by an update");
    if (inject_mode != 0)
      fail("armed injection not taken by the next update");
  endtask

  // Merges into a line while it is held in the write-combining buffer, over a
  // source word that is clean, poisoned or carries an injected error: chains of
  // two or three merges at random spacing, fetches from the cycle after the
  // bind, a copy into a new version, and fetches once the lane has written.
  // Lines of partition 0, both lanes.
  // A fetch 1 to 6 cycles after the bind of a merge into a line whose word 0
  // is poisoned, so that it finds the merge in every entry of the buffer,
  // before and after the merge has read its source
  task automatic case_fetch_behind_merge();
    int draw;
    start_case("ecc fetch behind a merge over a poisoned word");
    for (int lane = 0; lane < model.lanes; lane++) begin
      int line = 16 + 4 * lane;
      arm_injection(2, 0, 8'h05);
      push_update(5, line, random_line(), '1);
      wait_disarmed();
      wait_cycles(SPACING);
      for (int trial = 0; trial < 18; trial++) begin
        bit [63:0] be = partial_enables();
        be[7:0] = 8'(random_below(255));
        push_update(5, line, random_line(), be);
        if (trial % 2 == 0)
          wait_updates_taken();
        draw = take_draw_id();
        push_begin(draw);
        wait_bound(draw);
        wait_cycles(trial % 6);
        push_fetch(trial % 2, draw, 5, line);
        close_draw(draw);
        wait_cycles(12);
      end
    end
  endtask

  // Arms an injection without the read-back, relying on the write reaching
  // the core within 16 ring cycles
  task automatic arm_injection_quick(int mode, bit map, bit [7:0] words);
    ring_write(REG_INJECT, {21'd0, words, map, 2'(mode)});
    wait_ring_cycles(16);
    inject_mode = mode;
    inject_map = map;
    inject_words = words;
  endtask

  // Enables that leave every word of a line with a byte not enabled
  function automatic bit [63:0] no_whole_word();
    bit [63:0] be = partial_enables();
    for (int w = 0; w < 8; w++)
      if (&be[8*w +: 8])
        be[8*w + random_below(8)] = 1'b0;
    return be;
  endfunction

  // Two merges into one line, the second finding its source in the buffer
  // 1 to 9 cycles after the first, over a line with one poisoned word. Each
  // line of the lane carries another poisoned word, and neither merge
  // enables all of it, so the word stays poisoned. The spacings move the
  // first merge through every entry. Lines of partition 0, both lanes.
  task automatic case_chain_over_poison();
    start_case("merge chains over one poisoned word at every spacing");
    for (int lane = 0; lane < model.lanes; lane++) begin
      for (int w = 0; w < 8; w++) begin
        arm_injection_quick(2, 0, 8'(1 << w));
        push_update(7, 4 * lane + 8 * w, random_line(), '1);
        wait_updates_taken();
      end
      wait_cycles(30);
      for (int trial = 0; trial < 27; trial++) begin
        int w = trial % 8;
        int line = 4 * lane + 8 * w;
        push_update(7, line, random_line(), no_whole_word());
        wait_updates_taken();
        wait_cycles(trial / 3);
        push_update(7, line, random_line(), no_whole_word());
        wait_updates_taken();
        wait_cycles(30);
        fetch_and_check(7, line);
        wait_cycles(10);
      end
    end
  endtask

  // A merge that finds its source in the buffer in the cycle when that
  // source's own read completes. The source's words are all poisoned, and a
  // single injected flip on each leaves them as check-bit errors, so the
  // second merge writes them clean. A merge to another line of the lane moves
  // the first merge through every entry. Lines of partition 0, both lanes.
  task automatic case_resolve_on_completion();
    start_case("merge resolved in the cycle its source completes");
    for (int lane = 0; lane < model.lanes; lane++) begin
      int line = 48 + 4 * lane;
      for (int trial = 0; trial < 9; trial++) begin
        arm_injection_quick(2, 0, 8'hff);
        push_update(7, line, random_line(), '1);
        wait_updates_taken();
        wait_cycles(24);
        arm_injection_quick(1, 0, 8'hff);
        push_update(7, line, random_line(), no_whole_word());
        wait_updates_taken();
        wait_cycles(1 + trial / 3);
        push_update(7, line, random_line(), no_whole_word());
        push_update(7, line + 8, random_line(), partial_enables());
        wait_updates_taken();
        wait_cycles(30);
        fetch_and_check(7, line);
        wait_cycles(10);
      end
    end
  endtask

  task automatic test_buffer();
    int draw;
    case_buffer_lookups();
    case_write_order();
    case_chain_over_poison();
    case_resolve_on_completion();
    open_draw(draw);
    fetch_all(draw);
    close_draw(draw);
    case_fetch_behind_older_merges();
  endtask

  int buffer_trials = 16;

  task automatic case_buffer_poison();
    int         draw;
    int         later;
    int         chain;
    bit [63:0]  be;
    start_case("ecc merges over errors held in the write-combining buffer");

    // Three merges in consecutive cycles over poisoned words, with a begin
    // behind them, then the held line copied into a new version
    for (int trial = 0; trial < 12; trial++) begin
      int        line = 4 * ((5 * trial + 3) % 16);
      bit [7:0]  words = 8'(random64()) | 8'(1 << (trial % 8)) | 8'h01;
      bit [63:0] enables [3];
      arm_injection(2, 0, words);
      push_update(6, line, random_line(), '1);
      wait_disarmed();
      wait_cycles(SPACING);
      for (int k = 0; k < 3; k++) begin
        enables[k] = partial_enables();
        for (int w = 0; w < 8; w++)
          case (random_below(3))
            0:       enables[k][8*w +: 8] = 8'h00;
            1:       enables[k][8*w +: 8] = 8'(random_range(1, 254));
            default: enables[k][8*w +: 8] = 8'hff;
          endcase
      end
      if (trial % 4 == 1)
        enables[2] = '1;
      if (trial % 4 == 3)
        arm_injection(1, 0, words ^ 8'(random64()));
      for (int k = 0; k < 3; k++)
        push_update(6, line, random_line(), enables[k]);
      draw = take_draw_id();
      push_begin(draw);
      wait_bound(draw);
      push_fetch(0, draw, 6, line);
      push_fetch(1, draw, 6, line);
      push_fetch(0, draw, 6, line);
      push_update(6, line, random_line(), partial_enables());
      push_update(6, line ^ 4, random_line(), partial_enables());
      later = take_draw_id();
      push_begin(later);
      wait_bound(later);
      push_fetch(1, later, 6, line);
      push_fetch(0, later, 6, line ^ 4);
      push_fetch(1, draw, 6, line);
      close_draw(draw);
      close_draw(later);
      if (trial % 4 == 3)
        wait_disarmed();
    end

    // Chains at every spacing, over clean, poisoned and injected source words
    for (int trial = 0; trial < buffer_trials; trial++) begin
      int        line = 4 * (2 * random_below(8) + trial % 2);
      int        mode = (trial / 2) % 4;
      bit [7:0]  words = 8'(random64());

      // Source line, with double errors in some words unless the chain head
      // carries the injection
      if (mode < 2) begin
        arm_injection(2, 0, words | 8'h01);
        push_update(6, line, random_line(), '1);
        wait_disarmed();
      end else begin
        push_update(6, line, random_line(), '1);
      end
      wait_cycles(SPACING);
      if (mode >= 1)
        arm_injection((mode == 3) ? 2 : 1, 0, 8'(random64()) | 8'h05);

      // Chain: a reading merge, then merges that find their source in the buffer
      chain = 2 + random_below(2);
      for (int k = 0; k < chain; k++) begin
        be = partial_enables();
        for (int w = 0; w < 8; w++)
          case (random_below(3))
            0:       be[8*w +: 8] = 8'h00;
            1:       be[8*w +: 8] = 8'(random_range(1, 254));
            default: be[8*w +: 8] = 8'hff;
          endcase
        if (k > 0 && random_below(6) == 0)
          be = '1;
        push_update(6, line, random_line(), be);
        if (k < chain - 1)
          wait_cycles((trial % 4 < 2) ? (trial / 4 + k) % 6 : random_below(12));
      end

      // A begin behind the chain, and fetches from the cycle after the bind
      if (trial % 3 != 0)
        wait_updates_taken();
      draw = take_draw_id();
      push_begin(draw);
      wait_bound(draw);
      wait_cycles(random_below(4));
      push_fetch(trial % 2, draw, 6, line);
      push_fetch(1 - trial % 2, draw, 6, line);

      // The next update copies the line, perhaps still held, into a new version
      push_update(6, line, random_line(), partial_enables());
      push_update(6, line ^ 4, random_line(), partial_enables());
      later = take_draw_id();
      push_begin(later);
      wait_bound(later);
      push_fetch(1, later, 6, line);
      push_fetch(0, later, 6, line ^ 4);

      // Once every merge is written, from the sub-bank
      wait_cycles(40);
      push_fetch(0, draw, 6, line);
      push_fetch(1, later, 6, line);
      close_draw(draw);
      close_draw(later);
      if (mode >= 1 && inject_mode != 0)
        fail("armed injection not taken by the chain");
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic pulse_core_reset(int cycles, bit first_access = 1);
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * random_below(1000) / 1000.0));
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    if (first_access) begin
      push_update(random_below(8), random_below(64), random_line(), partial_enables());
      push_begin(take_draw_id());
    end
    #(period_ns * (0.1 + 0.8 * random_below(1000) / 1000.0));
    rst_n = 1;
  endtask

  task automatic pulse_ring_reset(int cycles, bit first_access = 1);
    @(posedge ring_clk);
    #(10.0 * (0.1 + 0.8 * random_below(1000) / 1000.0));
    ring_rst_n = 0;
    repeat (cycles) @(posedge ring_clk);
    #(10.0 * (0.1 + 0.8 * random_below(1000) / 1000.0));
    ring_rst_n = 1;
    if (first_access)
      push_ring_read(REG_ID);
  endtask

  // Reset processes
  // Overlapping resets run in these two processes rather than in fork blocks,
  // because the simulator's split of long test processes loses fork state.
  bit  core_reset_request = 0;
  int  core_reset_cycles = 0;
  bit  core_reset_access = 0;
  int  core_reset_delay = 0;
  bit  ring_reset_request = 0;
  int  ring_reset_cycles = 0;
  bit  ring_reset_access = 0;
  int  ring_reset_delay = 0;

  initial begin
    forever begin
      wait (core_reset_request);
      repeat (core_reset_delay) @(posedge clk);
      pulse_core_reset(core_reset_cycles, core_reset_access);
      core_reset_request = 0;
    end
  end

  initial begin
    forever begin
      wait (ring_reset_request);
      repeat (ring_reset_delay) @(posedge ring_clk);
      pulse_ring_reset(ring_reset_cycles, ring_reset_access);
      ring_reset_request = 0;
    end
  end

  function automatic void start_core_reset(int cycles, bit first_access = 1, int delay = 0);
    core_reset_cycles = cycles;
    core_reset_access = first_access;
    core_reset_delay = delay;
    core_reset_request = 1;
  endfunction

  function automatic void start_ring_reset(int cycles, bit first_access = 1, int delay = 0);
    ring_reset_cycles = cycles;
    ring_reset_access = first_access;
    ring_reset_delay = delay;
    ring_reset_request = 1;
  endfunction

  task automatic wait_resets();
    wait (!core_reset_request && !ring_reset_request);
  endtask

  // Waits for the readies after a core reset and closes the draw it began
  task automatic settle_after_core_reset();
    wait_cycles(READY_RISE + 8);
    drain();
    close_all_draws();
  endtask

  task automatic close_all_draws();
    for (int d = 0; d < 64; d++)
      if (model.is_in_flight(d)) begin
        wait_returns(d);
        push_done(d);
      end
    drain();
    agent_draws.delete();
    agent_open = 0;
    for (int d = 0; d < 64; d++)
      agent_owned[d] = 0;
  endtask

  // ==========================================================================
  // Traffic agent
  // ==========================================================================
  bit  agent_on = 0;
  int  agent_update_percent = 0;
  int  agent_begin_percent = 0;
  int  agent_fetch_percent = 0;
  int  agent_ring_percent = 0;
  int  agent_drop_percent = 0;
  int  agent_max_draws = 0;
  int  agent_quota = 0;
  int  agent_slots = 0;
  int  agent_lines = 0;
  int  agent_full_percent = 0;

  initial begin
    forever begin
      @(stepped);
      if (agent_on && rst_n)
        agent_cycle();
    end
  end

  function automatic void agent_defaults();
    agent_update_percent = 40;
    agent_begin_percent = 10;
    agent_fetch_percent = 60;
    agent_ring_percent = 0;
    agent_drop_percent = 0;
    agent_max_draws = 4;
    agent_quota = 24;
    agent_slots = 8;
    agent_lines = 64;
    agent_full_percent = 10;
  endfunction

  function automatic void agent_randomize();
    agent_update_percent = random_range(0, 90);
    agent_begin_percent = random_range(1, 30);
    agent_fetch_percent = random_range(10, 100);
    agent_ring_percent = random_range(0, 3);
    agent_drop_percent = random_range(0, 1);
    agent_max_draws = random_range(1, 8);
    agent_quota = random_range(1, 64);
    agent_slots = random_range(1, 8);
    agent_lines = (random_below(3) == 0) ? random_range(1, 6) : 64;
    agent_full_percent = random_range(0, 40);
  endfunction

  function automatic int agent_line();
    if (agent_lines < 64)
      return random_below(agent_lines) * 9 % 64;
    return random_below(64);
  endfunction

  function automatic void agent_cycle();
    // Updates
    if (update_queue.size() < 2 && chance(agent_update_percent)) begin
      bit [63:0] be;
      case (random_below(20))
        0:       be = '0;
        default: be = chance(agent_full_percent) ? '1 : partial_enables();
      endcase
      push_update(random_below(agent_slots), agent_line(), random_line(), be);
    end

    // Begins
    if (begin_queue.size() == 0 && agent_open < agent_max_draws && free_draw_ids() > 8
        && chance(agent_begin_percent)) begin
      int id = take_draw_id();
      push_begin(id);
      agent_owned[id] = 1;
      quota[id] = random_range(0, agent_quota);
      agent_open++;
    end

    // Fetches
    for (int p = 0; p < 2; p++) begin
      int depth = (p == 0) ? fetch_queue0.size() : fetch_queue1.size();
      if (agent_draws.size() > 0 && depth < 2 && chance(agent_fetch_percent)) begin
        int id = agent_draws[random_below(agent_draws.size())];
        if (quota[id] > 0) begin
          quota[id]--;
          push_fetch(p, id, random_below(8), agent_line());
        end
      end
    end

    // Dones
    for (int i = 0; i < agent_draws.size(); i++) begin
      int id = agent_draws[i];
      if (quota[id] == 0 && outstanding[id] == 0 && chance(30)) begin
        push_done(id);
        agent_owned[id] = 0;
        agent_draws.delete(i);
        agent_open--;
        break;
      end
    end

    // Dropped dones and ring traffic. A done soon after a core reset may still
    // meet the core in reset, where it is ignored rather than counted, so none
    // is given before the readies have risen.
    if (chance(agent_drop_percent) && ready_seen[0] && ready_seen[1]) begin
      for (int d = 0; d < 64; d++)
        if (id_busy[d] == 0 && !model.is_in_flight(d)) begin
          push_done(d);
          break;
        end
    end
    if (ring_queue.size() == 0 && chance(agent_ring_percent)) begin
      case (random_below(4))
        0:       push_ring_other();
        1:       push_ring_read(REG_ID);
        2:       push_ring_read(REG_STATUS);
        default: push_ring_read(16'h0C0A + 16'(random_below(6)));
      endcase
    end
  endfunction

  // Stops new draws and lets the agent's draws finish
  task automatic agent_finish();
    agent_update_percent = 0;
    agent_begin_percent = 0;
    agent_drop_percent = 0;
    agent_ring_percent = 0;
    for (int d = 0; d < 64; d++)
      if (agent_owned[d])
        quota[d] = 0;
    while (agent_open > 0 || begin_queue.size() > 0 || model.pending_begins() > 0)
      wait_cycles(1);
    agent_on = 0;
    drain();
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  // Writes every line of a slot with fresh data
  task automatic fill_slot(int slot);
    for (int l = 0; l < 64; l++)
      push_update(slot, l, random_line(), '1);
    wait_updates_taken();
  endtask

  // R1: update, begin and an immediate fetch with the lane kept busy
  task automatic case_bind_visibility();
    int hammer;
    start_case("R1 bind after merged data is visible");
    fill_slot(0);
    open_draw(hammer);
    for (int trial = 0; trial < 8; trial++) begin
      int line = random_below(64);
      int port = trial % 2;
      int draw;

      // In place: the line is written in an unbound current version
      push_update(4, line, random_line(), '1);
      wait_updates_taken();
      for (int j = 0; j < 40; j++)
        push_fetch(1 - port, hammer, 0, (line % 8) + 8 * ((line / 8 + 1 + j % 7) % 8));
      wait_cycles(6);
      push_update(4, line, random_line(), partial_enables());
      if (trial % 4 < 2)
        wait_cycles(1);
      draw = take_draw_id();
      push_begin(draw);
      wait_bound(draw);
      push_fetch(port, draw, 4, line);
      push_fetch(port, draw, 4, line);
      close_draw(draw);

      // New line in the current version
      line = (line + 8 * random_range(1, 7)) % 64;
      while (model.current[4].written[line])
        line = random_below(64);
      for (int j = 0; j < 40; j++)
        push_fetch(1 - port, hammer, 0, (line % 8) + 8 * ((line / 8 + 1 + j % 7) % 8));
      wait_cycles(6);
      push_update(4, line, random_line(), partial_enables());
      draw = take_draw_id();
      push_begin(draw);
      wait_bound(draw);
      push_fetch(port, draw, 4, line);
      close_draw(draw);
      wait_returns(hammer);
    end
    close_draw(hammer);
  endtask

  // R2: back-to-back updates to one line and to lines of one map word
  task automatic case_map_words();
    int draw [3];
    int word [6] = '{3, 11, 19, 27, 35, 43};
    start_case("R2 map words written whole");

    // Old version, lines already written
    for (int i = 0; i < 6; i++)
      push_update(5, word[i], random_line(), '1);
    wait_updates_taken();
    wait_cycles(20);
    for (int i = 0; i < 4; i++)
      push_update(5, 3, random_line(), partial_enables());
    for (int i = 0; i < 6; i++)
      push_update(5, word[i], random_line(), partial_enables());
    push_update(5, 51, random_line(), partial_enables());
    push_update(5, 59, random_line(), partial_enables());
    open_draw(draw[0]);
    fetch_slot(draw[0], 5);

    // New version: the first update copies the bound row
    for (int i = 0; i < 3; i++)
      push_update(5, 3, random_line(), partial_enables());
    for (int i = 0; i < 6; i++)
      push_update(5, word[(i + 1) % 6], random_line(), partial_enables());
    open_draw(draw[1]);
    fetch_slot(draw[1], 5);
    fetch_slot(draw[0], 5);

    // Lines sharing a word, each first written in a new version
    for (int i = 5; i >= 0; i--)
      push_update(5, word[i] + 1, random_line(), partial_enables());
    push_update(5, 3, random_line(), partial_enables());
    open_draw(draw[2]);
    fetch_slot(draw[2], 5);
    fetch_slot(draw[1], 5);
    for (int i = 0; i < 3; i++)
      close_draw(draw[i]);
  endtask

  // R3: both ports on one partition or line, one port on one lane
  task automatic case_fetch_collisions();
    int      draw;
    int      later;
    longint  start;
    longint  returns_before [2];
    start_case("R3 fetch collisions");
    fill_slot(1);
    open_draw(draw);

    // Both ports on partition 0: one line a cycle, turns alternate
    returns_before[0] = port_returns[0];
    returns_before[1] = port_returns[1];
    for (int i = 0; i < 48; i++) begin
      push_fetch(0, draw, 0, 4 * random_below(16));
      push_fetch(1, draw, 1, 4 * random_below(16));
    end
    start = tick;
    while (outstanding[draw] > 0 && tick - start < 400) begin
      longint difference = (port_returns[0] - returns_before[0]) - (port_returns[1] - returns_before[1]);
      @(stepped);
      if (difference > 3 || difference < -3) begin
        fail($sformatf("ports on one partition do not take turns (%0d and %0d returned)",
                       port_returns[0] - returns_before[0], port_returns[1] - returns_before[1]));
        break;
      end
    end
    wait_returns(draw);
    $display("bench: 96 fetches on one partition returned in %0d cycles", tick - start);
    if (tick - start > 96 + 40)
      fail($sformatf("96 fetches on one partition took %0d cycles, expected about one line a cycle", tick - start));

    // Both ports on one line in the same cycle
    for (int i = 0; i < 16; i++) begin
      int slot = random_below(2);
      int line = random_below(64);
      push_fetch(0, draw, slot, line);
      push_fetch(1, draw, slot, line);
    end
    wait_returns(draw);

    // Port 0 on lane 0 of partition 0 every cycle while updates target that lane
    for (int i = 0; i < 240; i++)
      push_fetch(0, draw, 0, 8 * (i % 8));
    wait_cycles(8);
    start = tick;
    for (int i = 0; i < 40; i++)
      push_update(1, 8 * (i % 8), random_line(), partial_enables());
    wait_updates_taken();
    if (tick - start > 400)
      fail($sformatf("40 merges into a lane under fetch load took %0d cycles", tick - start));
    $display("bench: 40 merges into a fetched lane took %0d cycles", tick - start);
    open_draw(later);
    fetch_slot(later, 1);
    close_draw(draw);
    close_draw(later);
  endtask

  // R4: begins ordered with updates, begins at full rate, draw number reuse
  task automatic case_begin_order();
    int      draw [12];
    int      reuse;
    int      behind;
    int      seen;
    start_case("R4 begin order");

    // U, B, U' on one slot in consecutive cycles, then on one edge
    for (int trial = 0; trial < 6; trial++) begin
      int line = random_below(64);
      push_update(6, line, random_line(), partial_enables());
      if (trial % 3 != 0)
        wait_cycles(1);
      draw[0] = take_draw_id();
      push_begin(draw[0]);
      if (trial % 3 != 1)
        wait_cycles(1);
      push_update(6, line, random_line(), partial_enables());
      wait_bound(draw[0]);
      push_fetch(0, draw[0], 6, line);
      push_fetch(1, draw[0], 6, line ^ 1);
      close_draw(draw[0]);
    end

    // A begin on the edge of an update that makes a new version, then a later
    // update to that slot: the draw must not see the later update
    fill_slot(6);
    for (int trial = 0; trial < 4; trial++) begin
      int holder;
      int line = random_below(64);
      open_draw(holder);
      draw[0] = take_draw_id();
      push_update(6, (line + 1) % 64, random_line(), partial_enables());
      push_begin(draw[0]);
      wait_cycles(4 + 4 * trial);
      push_update(6, line, random_line(), '1);
      wait_bound(draw[0]);
      push_fetch(0, draw[0], 6, line);
      push_fetch(1, draw[0], 6, (line + 1) % 64);
      close_draw(holder);
      close_draw(draw[0]);
    end

    // An update 0 to 8 cycles after a begin, with and without another draw in
    // flight on the same version: the draw keeps the data from before it
    for (int trial = 0; trial < 18; trial++) begin
      int holder;
      int line = random_below(64);
      if (trial >= 9)
        open_draw(holder);
      draw[0] = take_draw_id();
      push_begin(draw[0]);
      wait_cycles(trial % 9);
      push_update(6, line, random_line(), '1);
      push_update(6, (line + 8) % 64, random_line(), partial_enables());
      wait_bound(draw[0]);
      push_fetch(0, draw[0], 6, line);
      push_fetch(1, draw[0], 6, (line + 8) % 64);
      if (trial >= 9)
        close_draw(holder);
      close_draw(draw[0]);
    end

    // A begin soon after the last done of a version, then an update to it
    for (int trial = 0; trial < 4; trial++) begin
      int holder;
      int line = random_below(64);
      open_draw(holder);
      close_draw(holder);
      wait_cycles(2 + 6 * trial);
      draw[0] = take_draw_id();
      push_begin(draw[0]);
      wait_cycles(2);
      push_update(6, line, random_line(), '1);
      wait_bound(draw[0]);
      push_fetch(0, draw[0], 6, line);
      close_draw(draw[0]);
    end

    // Begins at full rate while new versions are written
    for (int i = 0; i < 12; i++) begin
      draw[i] = take_draw_id();
      push_begin(draw[i]);
      push_update(i % 8, random_below(64), random_line(), partial_enables());
      wait_cycles(1);
    end
    for (int i = 0; i < 12; i++)
      wait_bound(draw[i]);
    for (int i = 0; i < 12; i++)
      for (int j = 0; j < 8; j++)
        push_fetch(j % 2, draw[i], random_below(8), random_below(64));
    for (int i = 0; i < 12; i++)
      close_draw(draw[i]);

    // A number still in flight is held until its done, and later begins wait
    open_draw(reuse);
    fetch_slot(reuse, 6);
    push_begin(reuse);
    behind = take_draw_id();
    push_begin(behind);
    push_update(6, 0, random_line(), partial_enables());
    wait_returns(reuse);
    seen = binds_seen[reuse];
    wait_cycles(60);
    if (binds_seen[reuse] != seen || binds_seen[behind] != bind_target[behind] - 1)
      fail("a begin of a draw number in flight was bound before its done");
    push_done(reuse);
    wait_bound(reuse);
    wait_bound(behind);
    fetch_slot(reuse, 6);
    fetch_slot(behind, 6);
    close_draw(reuse);
    close_draw(behind);

    // The same number again right after its done
    push_begin(reuse);
    wait_bound(reuse);
    push_fetch(0, reuse, 6, 0);
    close_draw(reuse);
    push_begin(reuse);
    wait_bound(reuse);
    close_draw(reuse);
  endtask

  // Two updates to one line of an unbound version, the second 1 to 6 cycles
  // after the first, each fetched once the lane has written both. The first
  // reads its source from the sub-bank, the second finds it in the buffer.
  task automatic case_update_pairs();
    int draw;
    start_case("updates to one line at every spacing");
    for (int trial = 0; trial < 24; trial++) begin
      int line = 4 * (2 * random_below(8) + trial % 2);
      push_update(5, line, random_line(), '1);
      wait_updates_taken();
      wait_cycles(24);
      push_update(5, line, random_line(), partial_enables());
      wait_cycles(1 + (trial / 2) % 6);
      push_update(5, line, random_line(), (trial % 4 == 1) ? '1 : partial_enables());
      wait_updates_taken();
      wait_cycles(40);
      draw = take_draw_id();
      push_begin(draw);
      wait_bound(draw);
      push_fetch(trial % 2, draw, 5, line);
      close_draw(draw);
    end
  endtask

  // Fetches on one port to written lines of one lane, one offered in every
  // cycle, so that the lane's merges wait for their slots
  bit  lane_load_on = 0;
  int  lane_load_port = 0;
  int  lane_load_draw = 0;
  int  lane_load_slot = 0;
  int  lane_load_base = 0;
  int  lane_load_next = 0;

  initial begin
    forever begin
      @(stepped);
      if (lane_load_on && rst_n)
        while ((lane_load_port == 0) ? fetch_queue0.size() < 2 : fetch_queue1.size() < 2) begin
          push_fetch(lane_load_port, lane_load_draw, lane_load_slot, lane_load_base + 8 * (lane_load_next % 8));
          lane_load_next++;
        end
    end
  end

  // A fetch from the cycle after the bind, of a line whose merge is still in
  // the write-combining buffer while 0 to 2 merges to other lines of its lane
  // stand in the younger entries. The other port fetches from the lane in
  // every cycle until the bind, so the tested merge has not read its source
  // when the fetch looks. Each group of three trials moves the line through
  // every entry. The line is clean, then has a
  // poisoned word 0 that the merges keep. Lines of partition 0, both lanes.
  task automatic case_buffer_lookups();
    int draw;
    int holder;
    start_case("fetches of a held line behind younger merges in its lane");
    for (int lane = 0; lane < model.lanes; lane++) begin
      int base = 4 * lane;
      int tested [2] = '{base + 32, base + 8};
      int others [2] = '{base + 40, base + 48};
      for (int k = 0; k < 8; k++) begin
        if (base + 8 * k == tested[1])
          arm_injection_quick(2, 0, 8'h01);
        push_update(3, base + 8 * k, random_line(), '1);
        wait_updates_taken();
      end
      wait_cycles(30);
      open_draw(holder);
      lane_load_draw = holder;
      lane_load_slot = 3;
      lane_load_base = base;
      for (int trial = 0; trial < 18; trial++) begin
        int line = tested[trial / 9];
        int younger = (trial % 9) / 3;
        bit [63:0] be = partial_enables();
        be[7:0] = 8'(random_below(255));
        lane_load_port = 1 - trial % 2;
        lane_load_on = 1;
        wait_cycles(12);
        push_update(3, line, random_line(), be);
        draw = take_draw_id();
        push_begin(draw);
        for (int k = 0; k < younger; k++)
          push_update(3, others[k], random_line(), partial_enables());
        wait_bound(draw);
        lane_load_on = 0;
        push_fetch(trial % 2, draw, 3, line);
        wait_returns(draw);
        close_draw(draw);
        if (younger == 2)
          push_update(3, others[0], random_line(), partial_enables());
        wait_cycles(24);
      end
      close_draw(holder);
    end
  endtask

  // A fetch from the cycle after the bind, of a line whose merge waits behind
  // one or two older merges in its lane while the other port loads the lane,
  // so that the fetch finds the merge before its source read. One word of the
  // source holds two upset bits and is not wholly enabled, so the return must
  // flag it. Lines of partition 0, both lanes, each word in turn.
  task automatic case_fetch_behind_older_merges();
    int draw;
    int holder;
    int position [8][2];
    start_case("fetches of a merge behind older merges over an upset word");
    fill_line_columns();
    for (int lane = 0; lane < model.lanes; lane++) begin
      int base = 4 * lane;
      for (int k = 0; k < 8; k++)
        push_update(2, base + 8 * k, random_line(), '1);
      wait_updates_taken();
      wait_cycles(30);
      open_draw(holder);
      lane_load_draw = holder;
      lane_load_slot = 2;
      lane_load_base = base;
      for (int trial = 0; trial < 16; trial++) begin
        int        line = base + 32;
        int        older = 1 + trial / 8;
        int        word = trial % 8;
        bit [63:0] be = partial_enables();
        push_update(0, line, random_line(), '1);
        for (int k = 0; k < older; k++)
          push_update(0, base + 8 * (k + 1), random_line(), '1);
        wait_updates_taken();
        wait_cycles(SPACING);
        for (int w = 0; w < 8; w++) begin
          position[w][0] = (w == word) ? random_below(72) : -1;
          position[w][1] = (w == word) ? (position[w][0] + random_range(1, 71)) % 72 : -1;
        end
        list_line_upsets(model.current_data(0, line), position);
        model.upset_words(0, line, 8'(1 << word), cbr_ref::DOUBLE);
        apply_upsets($sformatf("trial %0d", trial));

        be[8*word +: 8] = 8'(random_below(255));
        lane_load_port = 1 - trial % 2;
        lane_load_on = 1;
        wait_cycles(12);
        for (int k = 0; k < older; k++)
          push_update(0, base + 8 * (k + 1), random_line(), partial_enables());
        push_update(0, line, random_line(), be);
        wait_updates_taken();
        draw = take_draw_id();
        push_begin(draw);
        wait_bound(draw);
        push_fetch(trial % 2, draw, 0, line);
        wait_returns(draw);
        lane_load_on = 0;
        close_draw(draw);
        wait_cycles(24);
      end
      close_draw(holder);
    end
  endtask

  // A reading merge to another line of the lane, then a reading merge and a
  // write-only merge (whole line, or a partial one that finds its source in
  // the buffer) to the tested line, at every pair of spacings. A lane writes
  // its merges in arrival order, so the line holds the last update. Lines of
  // partition 0, both lanes.
  task automatic case_write_order();
    int draw;
    start_case("lane write order behind a delayed read");
    for (int lane = 0; lane < model.lanes; lane++) begin
      int line = 40 + 4 * lane;
      int other = line + 8;
      push_update(1, line, random_line(), '1);
      push_update(1, other, random_line(), '1);
      wait_updates_taken();
      wait_cycles(30);
      for (int trial = 0; trial < 36; trial++) begin
        int first = 1 + trial % 6;
        int second = 1 + (trial / 6) % 3;
        push_update(1, other, random_line(), partial_enables());
        wait_updates_taken();
        wait_cycles(first - 1);
        push_update(1, line, random_line(), partial_enables());
        wait_updates_taken();
        wait_cycles(second - 1);
        push_update(1, line, random_line(), (trial < 18) ? '1 : partial_enables());
        wait_updates_taken();
        wait_cycles(24);
        draw = take_draw_id();
        push_begin(draw);
        wait_bound(draw);
        push_fetch(trial % 2, draw, 1, line);
        close_draw(draw);
        wait_cycles(10);
      end
    end
  endtask

  // R10: free, reallocate and rewrite lines
  task automatic case_reallocation();
    int draw [3];
    start_case("R10 free, reallocate, rewrite");
    for (int round = 0; round < 3; round++) begin
      for (int j = 0; j < 8; j++)
        push_update(7, 5 + 8 * j, random_line(), (round == 1) ? '1 : partial_enables());
      open_draw(draw[round]);
      if (round == 1)
        close_draw(draw[0]);
    end
    fetch_slot(draw[1], 7);
    fetch_slot(draw[2], 7);
    close_draw(draw[1]);
    for (int j = 0; j < 8; j++)
      push_update(7, 5 + 8 * j, random_line(), partial_enables());
    open_draw(draw[0]);
    fetch_slot(draw[0], 7);
    fetch_slot(draw[2], 7);
    close_draw(draw[2]);
    close_draw(draw[0]);
    check_status("after reallocation");
  endtask

  // The last draw that binds a slot's version ends with none of its own
  // fetches out, while fetches of another draw accepted before the done are
  // still out. The slot stays bound until they have returned, so an update
  // 1 to 24 cycles after the done may not merge in place before that, and
  // must once eight cycles have passed after it. The next bind shows which
  // way each update went.
  task automatic case_done_with_other_fetches();
    int other;
    int last;
    int check;
    start_case("done while another draw's fetches are out");
    for (int trial = 0; trial < 24; trial++) begin
      open_draw(other);
      push_update(6, 12, random_line(), partial_enables());
      open_draw(last);

      // Both ports on partition 0, so the fetches stay out longer
      for (int k = 0; k < 6; k++) begin
        push_fetch(0, other, random_below(8), 8 * k);
        push_fetch(1, other, random_below(8), 8 * k + 4);
      end
      while (fetch_queue0.size() > 0 || fetch_queue1.size() > 0)
        @(stepped);
      push_done(last);
      wait_cycles(1 + trial);
      push_update(6, 12, random_line(), partial_enables());
      wait_updates_taken();
      open_draw(check);
      close_draw(check);
      close_draw(other);
    end
    check_status("after dones with another draw's fetches out");
  endtask

  // Done right after a fetch that waits in a port, then its lines are reused
  task automatic case_done_with_fetch_waiting();
    int draw;
    longint waiting;
    start_case("S1 done with a fetch waiting in the port");
    for (int trial = 0; trial < 4; trial++) begin
      int slot = 2;
      int line = 1 + 4 * random_below(16);
      for (int k = 0; k < 16; k++)
        push_update(slot, 1 + 4 * k, random_line(), '1);
      open_draw(draw);
      for (int k = 0; k < 16; k++)
        push_update(slot, 1 + 4 * k, random_line(), partial_enables());
      wait_updates_taken();

      // Both ports on partition 1, so the last fetches sit in the skid
      for (int k = 0; k < 6; k++) begin
        push_fetch(trial % 2, draw, slot, line);
        push_fetch(1 - trial % 2, draw, slot, 1 + 4 * random_below(16));
      end
      while (fetch_queue0.size() > 0 || fetch_queue1.size() > 0)
        @(stepped);
      waiting = read_after_done;
      push_done(draw);

      // Reuse the freed lines at once
      for (int k = 0; k < 24; k++)
        push_update(3 + k % 2, line % 8 + 8 * (k % 8), random_line(), '1);
      wait_updates_taken();
      drain();
      if (read_after_done == waiting)
        fail("S1: no fetch accepted before the done read the map after it, so the case tested nothing");
    end
    check_status("after done with fetches waiting");
  endtask

  // Lines shared by 41 versions, so every count field of a partition passes
  // 32, then freed as the draws end in random order
  task automatic case_shared_counts();
    int  draw [40];
    int  order [40];
    start_case("lines shared by 41 versions");
    fill_slot(7);
    for (int i = 0; i < 40; i++) begin
      open_draw(draw[i]);
      order[i] = i;
      push_update(7, 1 + 4 * (i % 16), random_line(), partial_enables());
    end
    wait_updates_taken();
    for (int i = 0; i < 40; i++)
      push_fetch(i % 2, draw[i], 7, 4 * random_below(16));
    check_status("41 versions share the lines of slot 7");
    order.shuffle();
    for (int i = 0; i < 40; i++) begin
      close_draw(draw[order[i]]);
      if (i % 10 == 9)
        check_status($sformatf("%0d of 40 sharing draws done", i + 1));
    end
    fetch_and_check(7, 0);
  endtask

  // Lines replaced while their increments for a new version may be unsent
  task automatic case_unsent_increment();
    int draw;
    int later;
    int replaced [8] = '{0, 63, 31, 32, 17, 46, 5, 58};
    start_case("S2 update while the increments of a new version are unsent");
    for (int trial = 0; trial < 4; trial++) begin
      fill_slot(1);
      open_draw(draw);

      // The first update copies 64 entries, and the next ones replace lines at
      // both ends of the row before their increments can all have gone out
      push_update(1, (11 * trial + 7) % 64, random_line(), partial_enables());
      for (int k = 0; k < 8; k++)
        push_update(1, (replaced[k] + trial) % 64, random_line(), (k % 2) ? '1 : partial_enables());
      open_draw(later);
      fetch_slot(draw, 1);
      fetch_slot(later, 1);
      close_draw(draw);

      // The old version's lines are freed now; take them again at once
      for (int k = 0; k < 64; k++)
        push_update(2 + trial % 2, k, random_line(), '1);
      wait_updates_taken();
      fetch_slot(later, 1);
      close_draw(later);
      check_status($sformatf("unsent increments, trial %0d", trial));
    end
  endtask

  // Fetches that hold two map banks busy, one on each port
  task automatic hold_banks(int draw, int slot, int bank, int count);
    for (int i = 0; i < count; i++) begin
      push_fetch(0, draw, slot, bank + 8 * (i % 8));
      push_fetch(1, draw, slot, (bank + 1) % 8 + 8 * ((i + 3) % 8));
    end
  endtask

  // A new version bound at once while fetches hold its banks, then updates that
  // need another version and a fetch of every line of the bound one
  task automatic case_version_chain();
    int first;
    int second;
    int third;
    start_case("S3 new version bound while its map words are unwritten");
    for (int trial = 0; trial < 6; trial++) begin
      int line = random_below(64);
      open_draw(first);
      if (trial >= 2)
        hold_banks(first, 0, line % 8, 24 * trial);
      wait_cycles(4);
      push_update(3, line, random_line(), partial_enables());
      wait_cycles(trial % 2);
      second = take_draw_id();
      push_begin(second);
      wait_cycles(1 + trial % 3);
      push_update(3, line, random_line(), partial_enables());
      push_update(3, (line + 1) % 64, random_line(), partial_enables());
      push_update(3, (line + 9) % 64, random_line(), partial_enables());
      wait_bound(second);
      push_fetch(0, second, 3, line);
      push_fetch(1, second, 3, (line + 1) % 64);
      push_fetch(0, first, 3, line);
      open_draw(third);
      fetch_slot(second, 3);
      fetch_slot(third, 3);
      close_draw(first);
      close_draw(second);
      close_draw(third);
    end
  endtask

  // Fetches on both ports every cycle, each port on one map bank
  bit  hammer_on = 0;
  int  hammer_draw = 0;
  int  hammer_bank = 0;

  initial begin
    forever begin
      @(stepped);
      if (hammer_on && rst_n) begin
        if (fetch_queue0.size() < 2)
          push_fetch(0, hammer_draw, random_below(8), hammer_bank + 8 * random_below(8));
        if (fetch_queue1.size() < 2)
          push_fetch(1, hammer_draw, random_below(8), (hammer_bank + 1) % 8 + 8 * random_below(8));
      end
    end
  end

  // The waits of map writes and retire reads are bounded: a version's copy, its
  // bind and a retire complete while fetches read two banks in every cycle
  task automatic case_held_banks();
    int holder;
    int first;
    int second;
    start_case("S3 bounded waits of map writes and retire reads on held banks");
    for (int trial = 0; trial < 4; trial++) begin
      int line = 2 * trial + 8 * random_below(8);
      open_draw(holder);
      hammer_draw = holder;
      hammer_bank = line % 8;
      hammer_on = 1;
      wait_cycles(8);

      // A copy and a bind on held banks
      push_update(4, line, random_line(), partial_enables());
      push_update(4, (line + 1) % 64, random_line(), partial_enables());
      wait_updates_taken();
      open_draw(first);
      push_fetch(0, first, 4, line);
      push_fetch(1, first, 4, (line + 1) % 64);

      // A retire of the first draw's version, which only that draw binds
      push_update(4, line, random_line(), partial_enables());
      wait_updates_taken();
      second = take_draw_id();
      push_begin(second);
      wait_bound(second);
      push_fetch(0, second, 4, line);
      close_draw(first);
      check_status($sformatf("retire on held banks %0d and %0d", line % 8, (line + 1) % 8));
      hammer_on = 0;
      close_draw(second);
      wait_returns(holder);
      close_draw(holder);
    end
  endtask

  int dirty_trials = 32;

  // New versions taken while a map word of the slot is dirty and its bank
  // still holds another word. Each trial updates one slot in banks b + 3 and
  // b + 5, then the other word of bank b and last the tested word, on
  // consecutive edges while fetches hold banks b and b + 1. The begin follows
  // 0 or 1 edges after the last update, and the update that needs the new
  // version 1 to 3 edges after it. Both words of bank b are updated in lines
  // not yet written in the version, so that the updates change them. The
  // trial's draw fetches the updated lines of the old version, and the next
  // trial's draw those of the new one. The 32 trials test each slot in both
  // words of banks s and s + 4, and 128 trials test every word.
  task automatic case_version_over_dirty_words();
    int holder;
    int draw;
    int slot;
    int lines [4];
    start_case("new versions while map words of their slots are dirty");
    open_draw(holder);
    hammer_draw = holder;

    // Every slot leaves the version that the holder binds
    for (int s = 0; s < 8; s++)
      push_update(s, (s + 3) % 8, random_line(), '1);
    wait_updates_taken();
    wait_cycles(120);

    for (int trial = 0; trial < dirty_trials; trial++) begin
      int  half = (trial / 8) % 2;
      int  bank = (trial % 8 + 4 * (trial / 16) + trial / 32) % 8;
      int  offset = 1 + trial % 3;
      int  begin_gap = ((trial / 3) % 2) % offset;
      int  last_slot = slot;
      int  last_lines [4] = lines;
      slot = trial % 8;

      // Two other banks, the other word of the held bank, then the tested word
      lines[0] = (bank + 3) % 8 + 8 * random_below(8);
      lines[1] = (bank + 5) % 8 + 8 * random_below(8);
      lines[2] = bank + 32 * (1 - half) + 8 * random_below(4);
      lines[3] = bank + 32 * half + 8 * random_below(4);

      hammer_bank = bank;
      hammer_on = 1;
      wait_cycles(5);

      // Updates on consecutive edges
      foreach (lines[k])
        push_update(slot, lines[k], random_line(), partial_enables());

      // Begin, then the update that needs a new version
      while (update_queue.size() > 1)
        @(stepped);
      wait_cycles(begin_gap);
      draw = take_draw_id();
      push_begin(draw);
      while (begin_queue.size() > 0)
        @(stepped);
      wait_cycles(offset - 1 - begin_gap);
      push_update(slot, lines[0], random_line(), partial_enables());
      wait_bound(draw);
      hammer_on = 0;

      // This slot's old version and the last slot's new one
      foreach (lines[k])
        push_fetch(k % 2, draw, slot, lines[k]);
      if (trial > 0)
        foreach (last_lines[k])
          push_fetch(1 - k % 2, draw, last_slot, last_lines[k]);
      close_draw(draw);

      // The next trial's updates come 8 edges after the done, and the holding
      // fetches resume 4 edges after it, so that the slot is released by then
      wait_returns(holder);
      wait_cycles(3);
    end

    // The last slot's new version
    wait_updates_taken();
    open_draw(draw);
    foreach (lines[k])
      push_fetch(k % 2, draw, slot, lines[k]);
    close_draw(draw);
    close_draw(holder);
    check_status("after new versions over dirty map words");
  endtask

  // Every one of the 128 versions is taken, then an update waits for one
  task automatic case_all_versions();
    int draw [17];
    int later;
    int seen;
    start_case("all 128 versions taken");
    for (int r = 0; r < 15; r++) begin
      open_draw(draw[r]);
      for (int s = 0; s < 8; s++)
        push_update(s, random_below(64), random_line(), partial_enables());
      wait_updates_taken();
    end

    // The last eight versions are bound, so the next update finds none free
    open_draw(draw[15]);
    push_update(5, random_below(64), random_line(), partial_enables());
    wait_updates_taken();
    later = take_draw_id();
    push_begin(later);
    seen = binds_seen[later];
    wait_cycles(200);
    if (binds_seen[later] != seen)
      fail("a begin behind an update that needs a 129th version was bound");
    for (int r = 0; r < 16; r++)
      push_fetch(r % 2, draw[r], random_below(8), random_below(64));
    wait_returns(draw[0]);
    close_draw(draw[0]);
    wait_bound(later);
    for (int r = 1; r < 16; r++) begin
      push_fetch(r % 2, draw[r], random_below(8), random_below(64));
      close_draw(draw[r]);
    end
    fetch_slot(later, 5);
    close_draw(later);
  endtask

  // R8: the fetch path is ten edges without contention, on every partition,
  // lane and bank, from both ports
  task automatic case_fetch_latency();
    int      draw;
    longint  checked;
    start_case("R8 fetch path of ten edges");
    open_draw(draw);
    wait_cycles(MERGE_WINDOW + 8);
    checked = clean_checked;
    for (int l = 0; l < 64; l++) begin
      push_fetch(l % 2, draw, random_below(8), l);
      push_fetch(1 - l % 2, draw, random_below(8), (l + 2) % 64);
      wait_cycles(CHAIN_WINDOW + 2);
    end
    wait_returns(draw);
    if (clean_checked - checked < 128)
      fail($sformatf("only %0d of 128 quiet fetches were timed", clean_checked - checked));
    close_draw(draw);
  endtask

  // R9: every bit of the update, merge and return buses both ways, on all
  // four partitions at once
  task automatic case_bus_patterns();
    int          draw;
    bit [511:0]  pattern [4];
    bit [63:0]   enables [4] = '{'1, 64'h5555_5555_5555_5555, 64'haaaa_aaaa_aaaa_aaaa, 64'h0f0f_f0f0_3c3c_c3c3};
    start_case("R9 wide buses, every bit both ways");
    pattern[0] = '1;
    pattern[1] = {64{8'h55}};
    pattern[2] = {64{8'haa}};
    pattern[3] = '0;
    for (int round = 0; round < 4; round++) begin
      for (int l = 0; l < 64; l++)
        push_update(2, l, (pattern[(round + l) % 4] << l) | (pattern[(round + l + 1) % 4] >> (512 - l)),
                    enables[(round + l) % 4]);
      open_draw(draw);
      for (int k = 0; k < 2; k++)
        for (int l = 0; l < 64; l++)
          push_fetch(l % 2, draw, 2, (l + 16 * k) % 64);
      close_draw(draw);
    end
  endtask

  // R7: core reset in mid-traffic, then every line of each lane of partition
  // 0 in turn, and a late done
  task automatic case_reset_and_exhaust();
    int      earlier_draw;
    int      draw [4];
    int      rounds;
    int      lane_lines [$];
    start_case("R7 reset in mid-traffic, every line of each lane");
    open_draw(earlier_draw);
    agent_defaults();
    agent_on = 1;
    wait_cycles(random_range(200, 500));
    pulse_core_reset(16);
    agent_on = 0;
    settle_after_core_reset();

    // A done for a draw begun before the reset is dropped
    push_done(earlier_draw);
    wait_cycles(2);

    // Each lane of partition 0 in turn, every line
    for (int lane = 0; lane < model.lanes; lane++) begin
      lane_lines.delete();
      for (int l = 0; l < 64; l++)
        if (l % 4 == 0 && model.lane_of(l) == lane)
          lane_lines.push_back(l);
      rounds = 256 / (8 * lane_lines.size());
      for (int r = 0; r < rounds; r++) begin
        for (int s = 0; s < 8; s++)
          foreach (lane_lines[i])
            push_update(s, lane_lines[i], random_line(), (r % 2) ? '1 : partial_enables());
        wait_updates_taken();
        if (r < rounds - 1)
          open_draw(draw[r]);
      end
      if (model.allocated[0][lane] != 256)
        fail($sformatf("bench: lane %0d of partition 0 holds %0d lines, not 256", lane, model.allocated[0][lane]));
      open_draw(draw[rounds - 1]);
      for (int i = 0; i < 64; i++)
        push_fetch(i % 2, draw[random_below(rounds)], random_below(8), lane_lines[random_below(lane_lines.size())]);
      drain();
      check_status($sformatf("every line of lane %0d taken", lane));
      for (int r = 0; r < rounds; r++)
        close_draw(draw[r]);
    end
    check_status("lane freed again");
  endtask

  task automatic test_directed();
    int draw;

    // A begin and an update in the first cycle after reset
    pulse_core_reset(16);
    settle_after_core_reset();

    run_case(CASE_R1);
    run_case(CASE_R2);
    run_case(CASE_R3);
    run_case(CASE_R4);
    run_case(CASE_R8);
    run_case(CASE_R9);
    run_case(CASE_R10);
    case_update_pairs();
    run_case(CASE_R7);

    // Every slot of a last draw
    open_draw(draw);
    fetch_all(draw);
    close_draw(draw);
    check_status("end of directed cases");
  endtask

  // Cases of the second review
  task automatic test_races();
    int draw;
    pulse_core_reset(16);
    settle_after_core_reset();
    case_shared_counts();
    run_case(CASE_S1);
    run_case(CASE_S2);
    run_case(CASE_S3);
    run_case(CASE_HELD_BANKS);
    run_case(CASE_VERSIONS);
    run_case(CASE_FREE_RACE);
    open_draw(draw);
    fetch_all(draw);
    close_draw(draw);
    check_status("end of the second review's cases");

    // The list holds twelve runs at most, so the models' cases come here too
    run_case(CASE_MODELS);
    case_done_with_other_fetches();
    case_version_over_dirty_words();
  endtask

  // ==========================================================================
  // Counterexamples of the protocol models
  // ==========================================================================
  // Each case starts from a core reset and follows the protocol models' table
  // of testbench cases. Lines 0, 8 and 32 lie in partition 0, lane 0, bank 0.

  // Waits until the head of each named queue has transferred
  task automatic wait_offered(bit updates, bit begins, bit fetches);
    longint start = tick;
    while ((updates && update_queue.size() > 0) || (begins && begin_queue.size() > 0)
           || (fetches && (fetch_queue0.size() > 0 || fetch_queue1.size() > 0))) begin
      @(stepped);
      if (tick - start > STALL_LIMIT) begin
        fail("a request of a model case was not taken");
        return;
      end
    end
  endtask

  task automatic fresh_core();
    pulse_core_reset(16, 0);
    wait_cycles(READY_RISE + 8);
    drain();
  endtask

  task automatic models_s1();
    bit [6:0] first_version;
    start_case("model S1 done the cycle after a fetch held by a merge");
    fresh_core();
    push_begin(1);
    wait_bound(1);
    first_version = model.version_of(1, 0);
    push_update(0, 0, random_line(), partial_enables());
    push_begin(3);
    wait_offered(1, 0, 0);
    wait_cycles(3);
    push_fetch(0, 1, 0, 0);
    wait_offered(0, 0, 1);
    push_done(1);
    watch_version = first_version;
    watch_on = 1;
    for (int s = 1; s < 8; s++)
      push_update(s, 8 * s, random_line(), '1);
    push_begin(4);
    wait_returns(1);
    watch_on = 0;
    wait_bound(4);
    close_draw(3);
    close_draw(4);
    check_status("model S1");
  endtask

  task automatic models_s2();
    start_case("model S2 update that creates the version replaces its own line");
    fresh_core();
    push_update(0, 0, random_line(), '1);
    wait_offered(1, 0, 0);
    push_begin(1);
    wait_bound(1);
    push_fetch(0, 1, 0, 0);
    wait_returns(1);
    push_update(0, 0, random_line(), '1);
    wait_offered(1, 0, 0);
    push_done(1);
    wait_cycles(1);
    push_begin(2);
    wait_bound(2);
    push_fetch(0, 2, 0, 0);
    close_draw(2);
    drain();
    check_status("model S2");
  endtask

  task automatic models_s3();
    start_case("model S3 update behind a version whose words are unwritten");
    fresh_core();
    push_begin(1);
    wait_bound(1);
    hammer_draw = 1;
    hammer_bank = 0;
    hammer_on = 1;
    wait_cycles(8);
    push_update(0, 32, random_line(), '1);
    push_begin(2);
    wait_offered(1, 1, 0);
    push_update(0, 0, random_line(), '1);
    wait_bound(2);
    hammer_on = 0;
    push_fetch(0, 2, 0, 32);
    push_fetch(1, 2, 0, 0);
    close_draw(2);
    close_draw(1);
    check_status("model S3");
  endtask

  task automatic models_m1();
    start_case("model M1 update the cycle after a done with a fetch in flight");
    fresh_core();
    push_update(0, 0, random_line(), '1);
    wait_offered(1, 0, 0);
    push_update(0, 0, random_line(), '1);
    push_begin(1);
    wait_bound(1);
    push_fetch(0, 1, 0, 0);
    wait_offered(0, 0, 1);
    push_done(1);
    wait_cycles(1);
    push_update(0, 0, random_line(), '1);
    wait_offered(1, 0, 0);
    push_begin(2);
    wait_bound(2);
    push_fetch(0, 2, 0, 0);
    close_draw(2);
    check_status("model M1");
  endtask

  task automatic models_m2();
    start_case("model M2 update behind a version with increments unsent");
    fresh_core();
    push_update(0, 0, random_line(), '1);
    wait_offered(1, 0, 0);
    push_begin(1);
    wait_bound(1);
    push_update(0, 8, random_line(), '1);
    wait_offered(1, 0, 0);
    push_begin(2);
    wait_offered(0, 1, 0);
    push_update(0, 0, random_line(), '1);
    wait_bound(2);
    push_fetch(0, 1, 0, 0);
    push_fetch(1, 2, 0, 0);
    push_fetch(1, 2, 0, 8);
    close_draw(1);
    close_draw(2);
    drain();
    check_status("model M2");
  endtask

  task automatic models_m3();
    start_case("model M3 done the cycle after a fetch of a line that its retire frees");
    fresh_core();
    push_update(0, 0, random_line(), '1);
    wait_offered(1, 0, 0);
    push_begin(1);
    wait_bound(1);
    push_update(0, 0, random_line(), '1);
    wait_offered(1, 0, 0);
    push_fetch(0, 1, 0, 0);
    wait_offered(0, 0, 1);
    push_done(1);
    for (int k = 0; k < 8; k++)
      push_update(1 + k % 7, 0, random_line(), '1);
    wait_returns(1);
    drain();
    check_status("model M3");
  endtask

  task automatic models_r2();
    int draw;
    start_case("model R2 lines of one map word on consecutive cycles");
    fresh_core();
    push_update(0, 0, random_line(), '1);
    wait_offered(1, 0, 0);
    push_update(0, 8, random_line(), '1);
    wait_offered(1, 0, 0);
    push_begin(1);
    wait_bound(1);
    push_fetch(0, 1, 0, 0);
    push_fetch(1, 1, 0, 8);
    close_draw(1);
    check_status("model R2");
  endtask

  task automatic test_models();
    models_s1();
    models_s2();
    models_s3();
    models_m1();
    models_m2();
    models_m3();
    models_r2();
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  // Each further seed of the list starts from a core reset, with the generator
  // seeded afresh
  task automatic test_random();
    int length = 1500 * run_scale;
    foreach (seed_list[k]) begin
      if (k > 0) begin
        pulse_core_reset(16, 0);
        settle_after_core_reset();
        generator.seed(seed_list[k]);
        start_case($sformatf("seed %0d", seed_list[k]));
      end
      for (int phase = 0; phase < phases; phase++) begin
        agent_randomize();
        if (phase == 0)
          agent_defaults();
        agent_ring_percent = 2;
        agent_on = 1;
        wait_cycles(length);
      end
      agent_finish();
      check_status($sformatf("end of random traffic, seed %0d", seed_list[k]));
    end
  endtask

  // ==========================================================================
  // Error injection
  // ==========================================================================
  // Updates to one line are spaced so that each merge reads its source from
  // the sub-bank, which makes the counters exact.
  localparam int SPACING = 80;

  task automatic fetch_and_check(int slot, int line, int copies = 1);
    int draw;
    open_draw(draw);
    for (int i = 0; i < copies; i++)
      push_fetch(i % 2, draw, slot, line);
    close_draw(draw);
  endtask

  function automatic bit [63:0] merged_word(bit [511:0] old, bit [511:0] data, bit [63:0] be, int word);
    bit [63:0] value;
    for (int b = 0; b < 8; b++)
      value[8*b +: 8] = be[8*word + b] ? data[64*word + 8*b +: 8] : old[64*word + 8*b +: 8];
    return value;
  endfunction

  // ==========================================================================
  // Stored-bit upsets
  // ==========================================================================
  // The SRAM models upset the stored words that a test lists by content, which
  // reaches the data bits that INJECT cannot, with no path into the design.
  // Line words and map words lie in the SRAMs as the interface specification,
  // section 9, gives them. Only this section names the models' packages.
  localparam int UPSET_SLOT  = 6;
  localparam int UPSET_LINES = 32;

  bit [7:0] line_columns [64];
  int       upsets_expected [2] = '{0, 0};

  // Data bit j below 56 has the j-th value of weight 3, and bit 56+k the k-th of weight 5
  function automatic void fill_line_columns();
    int rank [2] = '{0, 0};
    for (int value = 0; value < 256; value++)
      case ($countones(8'(value)))
        3: begin
          if (rank[0] < 56)
            line_columns[rank[0]] = 8'(value);
          rank[0]++;
        end
        5: begin
          if (rank[1] < 8)
            line_columns[56 + rank[1]] = 8'(value);
          rank[1]++;
        end
        default: ;
      endcase
  endfunction

  // Map entry {check, valid, line} of the (16,10) code
  function automatic bit [15:0] map_entry(bit [9:0] data);
    bit [5:0] columns [10] = '{6'h07, 6'h38, 6'h0b, 6'h34, 6'h15, 6'h2a, 6'h29, 6'h16, 6'h13, 6'h2c};
    bit [5:0] check = '0;
    for (int j = 0; j < 10; j++)
      if (data[j])
        check ^= columns[j];
    return {check, data};
  endfunction

  function automatic bit [7:0] line_check(bit [63:0] word);
    bit [7:0] check = '0;
    for (int j = 0; j < 64; j++)
      if (word[j])
        check ^= line_columns[j];
    return check;
  endfunction

  // Lists the upsets of one line: position[w][n] is a bit of word w, 0 to 63 for
  // data and 64 to 71 for check bits, or negative for none
  function automatic void list_line_upsets(bit [511:0] data, int position [8][2]);
    bit [63:0]  check_word;
    bit [63:0]  check_flip = '0;
    bit [127:0] data_flip [4] = '{default: '0};
    for (int w = 0; w < 8; w++) begin
      check_word[8*w +: 8] = line_check(data[64*w +: 64]);
      for (int n = 0; n < 2; n++)
        if (position[w][n] >= 64)
          check_flip[8*w + position[w][n] - 64] = 1'b1;
        else if (position[w][n] >= 0)
          data_flip[w / 2][64*(w % 2) + position[w][n]] = 1'b1;
    end
    for (int k = 0; k < 4; k++)
      if (data_flip[k] != '0) begin
        fakeram_256x128_upset::match.push_back(data[128*k +: 128]);
        fakeram_256x128_upset::address.push_back(-1);
        fakeram_256x128_upset::flip.push_back(data_flip[k]);
        upsets_expected[0]++;
      end
    if (check_flip != '0) begin
      fakeram_256x64_upset::match.push_back(check_word);
      fakeram_256x64_upset::address.push_back(-1);
      fakeram_256x64_upset::flip.push_back(check_flip);
      upsets_expected[1]++;
    end
  endfunction

  // A map word that several banks hold alike is listed once and found in each
  function automatic void list_map_upset(bit [63:0] word, int address, bit [63:0] flip, int banks);
    fakeram_256x64_upset::match.push_back(word);
    fakeram_256x64_upset::address.push_back(address);
    fakeram_256x64_upset::flip.push_back(flip);
    upsets_expected[1] += banks;
  endfunction

  // The words at one address of every 256x64 SRAM, map banks and check SRAMs alike
  task automatic peek_words(int address, output bit [63:0] words [$]);
    fakeram_256x64_upset::peeked.delete();
    fakeram_256x64_upset::peek_address = address;
    fakeram_256x64_upset::peek++;
    wait_cycles(2);
    words = fakeram_256x64_upset::peeked;
  endtask

  // Every listed word must be found as often as expected. A model applies one
  // upset a cycle, and a lane holds four of the listed lines.
  task automatic apply_upsets(string where);
    int wide_hits   = fakeram_256x128_upset::hits;
    int narrow_hits = fakeram_256x64_upset::hits;
    fakeram_256x128_upset::request++;
    fakeram_256x64_upset::request++;
    wait_cycles(12);
    wide_hits   = fakeram_256x128_upset::hits - wide_hits;
    narrow_hits = fakeram_256x64_upset::hits - narrow_hits;
    if (wide_hits != upsets_expected[0] || narrow_hits != upsets_expected[1])
      fail($sformatf("%s: upsets found %0d of %0d words in the 256x128 SRAMs and %0d of %0d in the 256x64 SRAMs",
                     where, wide_hits, upsets_expected[0], narrow_hits, upsets_expected[1]));
    upsets_expected = '{0, 0};
    fakeram_256x128_upset::match.delete();
    fakeram_256x128_upset::address.delete();
    fakeram_256x128_upset::flip.delete();
    fakeram_256x64_upset::match.delete();
    fakeram_256x64_upset::address.delete();
    fakeram_256x64_upset::flip.delete();
  endtask

  // Each word of lines 0 to 31, four lines a lane, takes every one of its 72 bit
  // positions in turn, then two positions at once. Every third round a merge in
  // place reads the lines before the fetches.
  task automatic case_stored_upsets();
    int draw;
    int position [8][2];
    start_case("ecc stored upsets of every bit position");
    fill_line_columns();
    for (int round = 0; round < 26; round++) begin
      bit two = round >= 18;
      for (int line = 0; line < UPSET_LINES; line++)
        push_update(UPSET_SLOT, line, random_line(), '1);
      wait_updates_taken();
      wait_cycles(SPACING);

      for (int line = 0; line < UPSET_LINES; line++) begin
        for (int w = 0; w < 8; w++) begin
          position[w][0] = (4 * round + line / 8 + 9 * w) % 72;
          position[w][1] = two ? (position[w][0] + random_range(1, 71)) % 72 : -1;
        end
        list_line_upsets(model.current_data(UPSET_SLOT, line), position);
        model.upset_words(UPSET_SLOT, line, 8'hff, two ? cbr_ref::DOUBLE : cbr_ref::SINGLE);
      end
      apply_upsets($sformatf("round %0d", round));

      if (round % 3 == 2) begin
        for (int line = 0; line < UPSET_LINES; line++)
          push_update(UPSET_SLOT, line, random_line(), partial_enables());
        wait_updates_taken();
        wait_cycles(SPACING);
      end

      open_draw(draw);
      for (int line = 0; line < UPSET_LINES; line++)
        push_fetch((line % 4) / 2, draw, UPSET_SLOT, line);
      close_draw(draw);
    end
    check_status("stored upsets of every bit position");
  endtask

  // Map entries of lines 0 to 31, written in a new version each round. Their
  // rows are the partitions' choice, so the bench takes the map words at the
  // version's address (interface specification, section 9) from every 256x64
  // SRAM and keeps those whose four fields are valid entries of one lane. Each
  // entry takes every one of its 16 bit positions over four rounds, then two
  // positions at once. Fetches read the entries, and the retire reads them
  // again once the next round has replaced every line.
  task automatic case_entry_upsets();
    int        draw = -1;
    bit [63:0] words [$];
    start_case("ecc stored upsets of map entries");
    for (int round = 0; round <= 6; round++) begin
      bit        two = round >= 4;
      int        address;
      bit [63:0] flip = '0;
      bit [63:0] found [$];
      int        banks [$];

      for (int line = 0; line < UPSET_LINES; line++)
        push_update(UPSET_SLOT, line, random_line(), '1);
      wait_updates_taken();
      if (draw >= 0)
        close_draw(draw);
      if (round == 6)
        break;
      wait_cycles(SPACING);
      open_draw(draw);
      address = 2 * model.version_of(draw, UPSET_SLOT);
      peek_words(address, words);

      // Four valid entries of one lane and four rows. An SRAM filled with ones
      // holds a valid entry four times over.
      foreach (words[i]) begin
        bit entries_valid = 1;
        for (int j = 0; j < 4; j++) begin
          entries_valid &= words[i][16*j + 9] && words[i][16*j + 8] == words[i][8]
                           && map_entry(words[i][16*j +: 10]) == words[i][16*j +: 16];
          for (int other = 0; other < j; other++)
            entries_valid &= words[i][16*j +: 8] != words[i][16*other +: 8];
        end
        if (entries_valid) begin
          int k = 0;
          while (k < found.size() && found[k] != words[i])
            k++;
          if (k == found.size()) begin
            found.push_back(words[i]);
            banks.push_back(0);
          end
          banks[k]++;
        end
      end
      if (banks.sum() != 8)
        fail($sformatf("map round %0d: %0d map words of 8 found at address %0d", round, banks.sum(), address));

      for (int j = 0; j < 4; j++) begin
        int first = (4 * round + j) % 16;
        flip[16*j + first] = 1'b1;
        if (two)
          flip[16*j + (first + 1 + random_below(15)) % 16] = 1'b1;
      end
      foreach (found[k])
        list_map_upset(found[k], address, flip, banks[k]);
      for (int line = 0; line < UPSET_LINES; line++)
        model.upset_entry(UPSET_SLOT, line, two ? cbr_ref::DOUBLE : cbr_ref::SINGLE);
      apply_upsets($sformatf("map round %0d", round));

      for (int line = 0; line < UPSET_LINES; line++)
        push_fetch((line % 4) / 2, draw, UPSET_SLOT, line);
      wait_returns(draw);
    end
    check_status("map entry upsets");
  endtask

  task automatic test_ecc();
    int          draw;
    int          poisoned [8];
    bit [63:0]   words_seen [$];
    bit [511:0]  data;
    bit [63:0]   be;

    // Single error in one line word: fetch, in-place merge and copy merge
    start_case("ecc single line error");
    arm_injection(1, 0, 8'h01);
    push_update(0, 5, random_line(), '1);
    wait_disarmed();
    wait_cycles(SPACING);
    fetch_and_check(0, 5, 3);
    check_status("single error fetched three times");
    push_update(0, 5, random_line(), partial_enables());
    wait_cycles(SPACING);
    fetch_and_check(0, 5);
    check_status("single error merged in place");

    // Single errors in every word count once a read
    arm_injection(1, 0, 8'hff);
    push_update(0, 6, random_line(), '1);
    wait_disarmed();
    wait_cycles(SPACING);
    fetch_and_check(0, 6, 2);
    open_draw(draw);
    push_update(0, 6, random_line(), partial_enables());
    wait_cycles(SPACING);
    close_draw(draw);
    fetch_and_check(0, 6);
    check_status("single errors in every word, fetched and copied");

    // Double error: fetch, poisoned merge, all eight bytes clear the word
    start_case("ecc double line error");
    arm_injection(2, 0, 8'h04);
    push_update(0, 7, random_line(), '1);
    wait_disarmed();
    wait_cycles(SPACING);
    fetch_and_check(0, 7);
    be = random64();
    be[23:16] = 8'h0f;
    push_update(0, 7, random_line(), be);
    wait_cycles(SPACING);
    fetch_and_check(0, 7);
    be = random64();
    be[23:16] = 8'hff;
    push_update(0, 7, random_line(), be);
    wait_cycles(SPACING);
    fetch_and_check(0, 7);
    check_status("double error poisoned then cleared");

    // Double error copied into a new version
    arm_injection(2, 0, 8'h80);
    push_update(0, 8, random_line(), '1);
    wait_disarmed();
    wait_cycles(SPACING);
    open_draw(draw);
    push_update(0, 8, random_line(), partial_enables() & ~64'hff00_0000_0000_0000);
    wait_cycles(SPACING);
    push_fetch(0, draw, 0, 8);
    close_draw(draw);
    fetch_and_check(0, 8);
    push_update(0, 8, random_line(), '1);
    wait_cycles(SPACING);
    fetch_and_check(0, 8);
    check_status("double error copied, then overwritten whole");

    // Poison over many data values: one poisoned word a line
    start_case("ecc poison over 256 word values");
    for (int i = 0; i < 8; i++) begin
      poisoned[i] = 40 + i;
      arm_injection(2, 0, 8'(1 << i));
      push_update(1, poisoned[i], random_line(), '1);
      wait_disarmed();
    end
    wait_cycles(SPACING);
    for (int round = 0; round < 40 && words_seen.size() < 256; round++) begin
      for (int i = 0; i < 8; i++) begin
        data = random_line();
        be = random64();
        be[8*i +: 8] = 8'(random_range(1, 254));
        words_seen.push_back(merged_word(model.current_data(1, poisoned[i]), data, be, i));
        push_update(1, poisoned[i], data, be);
      end
      wait_cycles(SPACING);
      open_draw(draw);
      for (int i = 0; i < 8; i++)
        push_fetch(i % 2, draw, 1, poisoned[i]);
      close_draw(draw);
      words_seen.sort();
      for (int i = words_seen.size() - 1; i > 0; i--)
        if (words_seen[i] == words_seen[i - 1])
          words_seen.delete(i);
    end
    $display("bench: %0d distinct poisoned word values fetched", words_seen.size());
    if (words_seen.size() < 256)
      fail($sformatf("bench: only %0d distinct poisoned words", words_seen.size()));
    for (int i = 0; i < 8; i++) begin
      be = random64();
      be[8*i +: 8] = 8'hff;
      push_update(1, poisoned[i], random_line(), be);
    end
    wait_cycles(SPACING);
    open_draw(draw);
    fetch_slot(draw, 1);
    close_draw(draw);
    check_status("poisoned words merged and cleared");

    // Map entry errors: fetch and retire
    start_case("ecc map entry errors");
    arm_injection(1, 1, 8'h00);
    push_update(2, 9, random_line(), partial_enables());
    wait_disarmed();
    wait_cycles(SPACING);
    open_draw(draw);
    push_fetch(0, draw, 2, 9);
    push_fetch(1, draw, 2, 17);
    push_fetch(0, draw, 2, 9);
    push_update(2, 33, random_line(), partial_enables());
    close_draw(draw);
    check_status("single entry error fetched and retired");

    arm_injection(2, 1, 8'h00);
    push_update(3, 12, random_line(), partial_enables());
    wait_disarmed();
    wait_cycles(SPACING);
    open_draw(draw);
    push_fetch(0, draw, 3, 12);
    push_fetch(1, draw, 3, 4);
    push_update(3, 12, random_line(), partial_enables());
    wait_cycles(SPACING);
    push_fetch(0, draw, 3, 12);
    close_draw(draw);
    fetch_and_check(3, 12);
    check_status("double entry error fetched and lost in retire");

    // Two INJECT writes in consecutive ring cycles: the last value wins
    start_case("ecc INJECT writes merged");
    ring_queue.push_back('{1'b1, REG_INJECT, {21'd0, 8'h01, 1'b0, 2'd1}, 0});
    ring_queue.push_back('{1'b1, REG_INJECT, {21'd0, 8'h02, 1'b0, 2'd2}, 0});
    while (ring_queue.size() > 0)
      @(ring_stepped);
    begin
      longint    written = ring_tick;
      bit [31:0] readback;
      do
        ring_read(REG_INJECT, readback);
      while (readback[10:0] != 11'h012 && ring_tick - written <= 32);
      if (readback[10:0] != 11'h012)
        fail($sformatf("INJECT reads %h %0d ring cycles after writes of 009 and 012, expected the last",
                       readback, ring_tick - written));
    end
    inject_mode = 2;
    inject_map = 0;
    inject_words = 8'h02;
    push_update(4, 21, random_line(), '1);
    wait_disarmed();
    wait_cycles(SPACING);
    fetch_and_check(4, 21);
    check_status("INJECT writes merged");

    // Merges while the line is held in the buffer read no line, so the
    // counters are exact again only after the clear below
    case_buffer_poison();
    case_fetch_behind_merge();

    // Counters clear, then a dropped done counts
    ring_write(REG_CONTROL, 32'h1);
    wait_ring_cycles(40);
    model.clear_counters();
    check_status("counters cleared");

    // An uncorrectable entry names no line, so its fetch reads none and only
    // the entry is counted, although the line holds a poisoned word
    start_case("ecc uncorrectable entry over a poisoned line");
    for (int lane = 0; lane < model.lanes; lane++) begin
      int line = 24 + 4 * lane;
      int holder;
      arm_injection(2, 0, 8'h10);
      push_update(7, line, random_line(), '1);
      wait_disarmed();
      wait_cycles(SPACING);
      open_draw(holder);
      arm_injection(2, 1, 8'h00);
      be = partial_enables();
      be[39:32] = 8'h0f;
      push_update(7, line, random_line(), be);
      wait_disarmed();
      wait_cycles(SPACING);
      fetch_and_check(7, line, 2);
      close_draw(holder);
      check_status($sformatf("uncorrectable entry over a poisoned line, lane %0d", lane));
    end
    push_done(take_draw_id());
    wait_cycles(4);
    check_status("dropped done");

    case_entry_upsets();
    case_stored_upsets();
    case_inject_rewritten();
    case_inject_behind_waiting();
  endtask

  // INJECT written again around the use of the armed injection. The second
  // write arms one injection for the next update accepted after it reaches
  // the core, also when it arrives in the core cycle of the first one's use
  // (interface specification, section 8). Each trial puts the second write
  // on the ring at a ring edge that lies a fixed part of a core cycle after a
  // core edge, so that the clocks keep their timing from trial to trial, and
  // offers the update REWRITE_LAST down to REWRITE_LAST - REWRITE_POINTS + 1
  // core cycles later, one count a trial. Once the write has certainly
  // arrived and a status copy from after it has crossed, STATUS tells whether
  // the update came before the write and took the first setting, so that the
  // next update takes the second, or came after it and took the second.
  localparam int  REWRITE_LAST   = 27;
  localparam int  REWRITE_POINTS = 8;
  localparam real REWRITE_PHASE  = 0.05;

  realtime clk_rise_time = 0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  task automatic case_inject_rewritten();
    bit [31:0] second = {21'd0, 8'hf0, 1'b0, 2'd2};
    bit [31:0] status;
    int        first_taken = 0;
    int        draw;
    start_case("ecc INJECT written again as the armed injection is taken");
    for (int k = 0; k < REWRITE_POINTS; k++) begin
      int  line = 2 * k;
      real phase;
      arm_injection_quick(1, 0, 8'h0f);

      // Ring edges step by about half a core cycle against the core edges
      for (int tries = 0; tries < 8; tries++) begin
        @(ring_stepped);
        phase = ($realtime - clk_rise_time) / period_ns;
        if (phase >= REWRITE_PHASE && phase < REWRITE_PHASE + 0.45)
          break;
      end
      ring_queue.push_back('{1'b1, REG_INJECT, second, 0});
      while (ring_queue.size() > 0)
        @(stepped);
      wait_cycles(REWRITE_LAST - k);
      inject_mode = 0;
      push_update(6, line, random_line(), '1);
      wait_updates_taken();

      // The write reaches the core within 16 ring cycles of the stop, and a
      // copy is sampled at least once in every 16
      wait_ring_cycles(32);
      ring_read(REG_STATUS, status);
      if (status[1]) begin
        model.inject_last_update(6, line, 1, 8'h0f);
        inject_mode = 2;
        inject_map = 0;
        inject_words = 8'hf0;
        first_taken++;
      end else begin
        model.inject_last_update(6, line, 2, 8'hf0);
      end
      $display("bench: update %0d cycles after the second INJECT write took the %s setting", REWRITE_LAST - k,
               status[1] ? "first" : "second");
      push_update(6, line + 1, random_line(), '1);
      wait_updates_taken();
    end
    wait_disarmed();
    if (first_taken == 0 || first_taken == REWRITE_POINTS)
      fail($sformatf("every update of the INJECT sweep took the %s setting, so the sweep missed the write's arrival",
                     first_taken == 0 ? "second" : "first"));
    open_draw(draw);
    for (int l = 0; l < 2 * REWRITE_POINTS; l++)
      push_fetch(l % 2, draw, 6, l);
    close_draw(draw);
    check_status("INJECT written again as the armed injection is taken");
  endtask

  // An injection armed while accepted updates wait inside for free versions
  // goes to the first update accepted after the write, not to the first one
  // that leaves the queue. Fifteen draws, each followed by an update to every
  // slot, take all 128 versions, so the updates after the sixteenth wait
  // inside, and the update after the INJECT write transfers once the draws
  // end.
  task automatic case_inject_behind_waiting();
    int draw [16];
    int reader;
    start_case("ecc injection armed while updates wait for versions");
    fresh_core();
    for (int r = 0; r < 16; r++) begin
      open_draw(draw[r]);
      for (int s = 0; s < ((r < 15) ? 8 : 4); s++)
        push_update(s, 56 - 2 * s, random_line(), partial_enables());
      wait_updates_taken();
    end
    arm_injection(2, 0, 8'hff);
    push_update(3, 50, random_line(), '1);
    for (int r = 0; r < 16; r++)
      close_draw(draw[r]);
    wait_updates_taken();
    wait_disarmed();
    open_draw(reader);
    for (int s = 0; s < 4; s++)
      push_fetch(s % 2, reader, s, 56 - 2 * s);
    push_fetch(0, reader, 3, 50);
    close_draw(reader);
    check_status("injection armed while updates wait for versions");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Sweeps a core reset over a write of INJECT crossing to the core. If the
  // injection survives it must act on the next update.
  task automatic sweep_injection_core(int points, int step_cycles, bit with_ring);
    bit [31:0] status;
    for (int k = 0; k < points; k++) begin
      bit [31:0] value = {21'd0, 8'h01, 1'b0, 2'd1};
      ring_queue.push_back('{1'b1, REG_INJECT, value, 0});
      wait_cycles(k * step_cycles);
      start_core_reset(16, 0);
      if (with_ring)
        start_ring_reset(4, 0);
      wait_resets();
      wait_cycles(READY_RISE + 8);
      wait_ring_cycles(40);
      ring_read(REG_STATUS, status);
      if (status[0])
        fail("STATUS.core_reset still 1 long after the core reset");
      if (status[1]) begin
        inject_mode = 1;
        inject_map = 0;
        inject_words = 8'h01;
      end
      push_update(0, 0, random_line(), '1);
      wait_updates_taken();
      wait_cycles(SPACING);
      fetch_and_check(0, 0);
      expect_status_bit(1, 0, 48, "after the sweep update");
      check_status($sformatf("core reset %0d cycles after an INJECT write", k * step_cycles));
    end
  endtask

  task automatic test_reset_core();
    bit [31:0] status;
    bit [31:0] id;

    // Resets at random points of random traffic, at the minimum length
    for (int round = 0; round < 6; round++) begin
      agent_randomize();
      agent_on = 1;
      wait_cycles(random_range(150, 600));
      pulse_core_reset(round < 3 ? 16 : random_range(16, 40));
      agent_on = 0;
      settle_after_core_reset();
      agent_on = 1;
      wait_cycles(random_range(100, 300));
      agent_finish();
      check_status($sformatf("reset round %0d", round));
    end

    // A long reset seen over the ring
    agent_defaults();
    agent_on = 1;
    wait_cycles(200);
    start_core_reset(60 * 14, 1);
    wait_ring_cycles(36);
    ring_read(REG_ID, id);
    ring_read(REG_STATUS, status);
    if (!status[0])
      fail("STATUS.core_reset reads 0 during a long core reset");

    // Status copies read zero, and a write and a done are dropped, in the reset
    for (int i = 0; i < 7; i++) begin
      bit [15:0] addr = (i < 6) ? REG_CORRECTED + 16'(i) : REG_INJECT;
      bit [31:0] value;
      ring_read(addr, value);
      if (value != 0)
        fail($sformatf("register %h reads %h while STATUS.core_reset is 1", addr, value));
    end
    ring_write(REG_INJECT, {21'd0, 8'hff, 1'b0, 2'd2});
    push_done(random_below(64));
    wait_resets();
    agent_on = 0;
    settle_after_core_reset();
    wait_ring_cycles(24);
    ring_read(REG_STATUS, status);
    if (status[0])
      fail("STATUS.core_reset reads 1 after the core reset");
    if (status[1])
      fail("an INJECT write given during the core reset armed an injection");
    check_status("after a long reset");

    // Every line of a lane after a reset in mid-traffic
    run_case(CASE_R7);

    // Reset over the ring-to-core crossing
    run_case(CASE_SWEEP_CORE);

    // Status registers in the first ring cycles of a core reset
    case_status_at_core_reset();
  endtask

  task automatic test_reset_ring();
    bit [31:0] value;
    case_power_up();
    agent_defaults();
    agent_ring_percent = 20;
    agent_on = 1;

    // Ring resets in mid-traffic, at the minimum length
    for (int round = 0; round < 8; round++) begin
      wait_ring_cycles(random_range(4, 40));
      pulse_ring_reset(round < 4 ? 4 : random_range(4, 9));
      ring_read(REG_ID, value);
    end
    agent_finish();
    check_status("ring resets in mid-traffic");

    // Reset over an INJECT write: the injection is lost or acts on the next update
    for (int k = 0; k < 18; k++) begin
      bit [31:0] armed = {21'd0, 8'h01, 1'b0, 2'd1};
      ring_queue.push_back('{1'b1, REG_INJECT, armed, 0});
      wait_ring_cycles(k);
      pulse_ring_reset(4, 0);
      wait_ring_cycles(40);
      ring_read(REG_STATUS, value);
      if (value[1]) begin
        inject_mode = 1;
        inject_map = 0;
        inject_words = 8'h01;
      end
      push_update(0, 1, random_line(), '1);
      wait_updates_taken();
      wait_cycles(SPACING);
      fetch_and_check(0, 1);
      expect_status_bit(1, 0, 48, "after the sweep update");
      check_status($sformatf("ring reset %0d ring cycles after an INJECT write", k));
    end

    // Reset over the status copy: counters live in the core
    for (int k = 0; k < 18; k++) begin
      push_done(take_draw_id());
      wait_ring_cycles(k);
      pulse_ring_reset(4, 1);
      check_status($sformatf("ring reset %0d ring cycles after a counter moved", k));
    end

    // Reset over a CONTROL write: cleared or not, never half
    for (int k = 0; k < 18; k++) begin
      push_done(take_draw_id());
      wait_cycles(20);
      check_status("before the CONTROL sweep point");
      ring_queue.push_back('{1'b1, REG_CONTROL, 32'h1, 0});
      wait_ring_cycles(k);
      pulse_ring_reset(4, 1);
      wait_ring_cycles(40);
      check_status($sformatf("ring reset %0d ring cycles after a CONTROL write", k), 1);
    end
  endtask

  task automatic test_reset_both();
    case_power_up();
    for (int round = 0; round < 8; round++) begin
      agent_randomize();
      agent_ring_percent = 10;
      agent_on = 1;
      wait_cycles(random_range(150, 500));
      case (round % 4)
        // Core first, ring inside it
        0: begin
          start_core_reset(16 + 14 * 6);
          start_ring_reset(4, 1, 1);
        end
        // Ring first, core starting inside it
        1: begin
          start_ring_reset(4);
          start_core_reset(16, 1, random_range(0, 40));
        end
        // Both at once, at the minimum lengths
        2: begin
          start_core_reset(16);
          start_ring_reset(4);
        end
        // Ring ends inside the core reset
        default: begin
          start_core_reset(16 + 14 * 8);
          start_ring_reset(4, 1, 2);
        end
      endcase
      wait_resets();
      agent_on = 0;
      settle_after_core_reset();
      agent_on = 1;
      wait_cycles(random_range(100, 300));
      agent_finish();
      check_status($sformatf("both resets, round %0d", round));
    end

    // Both resets over a crossing INJECT write
    run_case(CASE_SWEEP_BOTH);
  endtask

  // ==========================================================================
  // Power-up and status at a core reset
  // ==========================================================================
  // After the power-up order no injection is armed, since INJECT was never
  // written, and the first update is written clean
  task automatic case_power_up();
    bit [31:0] status;
    start_case($sformatf("power-up order, ring clock from %0.1f ns", power_up_ring_edge()));
    ring_read(REG_STATUS, status);
    if (status[1])
      fail($sformatf("STATUS reads %h after power-up: an injection is armed with no INJECT written", status));
    push_update(0, 0, random_line(), '1);
    wait_updates_taken();
    wait_cycles(SPACING);
    fetch_and_check(0, 0);
    check_status("first update after power-up");
  endtask

  // Status registers at the start of a core reset. rst_n falls 1 ns after a ring
  // edge, as after a status copy request sampled on that edge, and STATUS is read
  // in every ring cycle around it with an injection armed, so that a read with
  // core_reset = 1 and inject_armed = 1 shows a copy read in reset. The first
  // cycle of the reset comes at the same place after each such fall, since the
  // fall lies far from the next edge, and each further reset reads one other
  // register there. A reset of 16 cycles is longer than a ring cycle, so when no
  // STATUS read around the probe shows it, the probe's cycle did. The edge of the
  // fall moves over the ring cycles of a copy from one reset to the next.
  task automatic case_status_at_core_reset();
    bit [15:0] probe [8] = '{REG_STATUS, REG_CORRECTED, REG_UNCORRECTABLE, REG_LOST,
                             REG_DROPPED, REG_FREE01, REG_FREE23, REG_INJECT};
    int        first = -1;
    start_case("status registers at the start of a core reset");
    for (int trial = 0; trial < 8; trial++) begin
      int            shift = trial % 6;
      int            count = shift + 8;
      int            place = -1;
      int            tags [$];
      bit [15:0]     addresses [$];
      bit [31:0]     values [$];
      bit            seen_before;
      bit            seen_after;

      // A dropped done and an armed injection, so that the copy is not zero
      expect_status_bit(0, 0, 48, "before a reset of the status sweep");
      push_done(take_draw_id());
      arm_injection(2, 0, 8'hff);

      // A read in every ring cycle, the probe in the first one of the reset
      if (trial > 0)
        place = shift + first;
      @(ring_stepped);
      for (int i = 0; i < count; i++) begin
        ring_message_t m;
        m.write = 0;
        m.addr = (i == place) ? probe[trial] : REG_STATUS;
        m.data = 32'(random64());
        m.tag = ring_next_tag;
        ring_next_tag++;
        ring_state[m.tag] = 0;
        ring_queue.push_back(m);
        tags.push_back(m.tag);
        addresses.push_back(m.addr);
      end
      repeat (shift) @(posedge ring_clk);
      #1.0;
      rst_n = 0;
      repeat (16) @(posedge clk);
      #(period_ns * 0.5);
      rst_n = 1;

      // STATUS verdicts
      seen_before = 0;
      seen_after = 0;
      for (int i = 0; i < count; i++) begin
        while (ring_state[tags[i]] == 0)
          @(ring_stepped);
        values.push_back(ring_result[tags[i]]);
        ring_state.delete(tags[i]);
        ring_result.delete(tags[i]);
        if (i == place)
          continue;
        if (values[i][0] && values[i][1])
          fail($sformatf("STATUS reads %h %0d ring cycles after rst_n fell, inject_armed from a copy while core_reset is 1",
                         values[i], i - shift));
        if (trial == 0 && first < 0 && values[i][0])
          first = i - shift;
        if (i < place)
          seen_before |= values[i][0];
        else
          seen_after |= values[i][0];
      end
      if (first < 1 || first > 5) begin
        fail($sformatf("STATUS.core_reset first reads 1 %0d ring cycles after rst_n fell (-1 for never), outside the reads",
                       first));
        break;
      end

      // Probe verdict
      if (trial > 0) begin
        if ((values[place - 1][0] && values[place + 1][0]) || (!seen_before && !seen_after)) begin
          if (values[place] != 0)
            fail($sformatf("register %h reads %h in the first ring cycle in which STATUS.core_reset reads 1",
                           addresses[place], values[place]));
        end else begin
          fail($sformatf("the read of register %h was not placed in the core reset (STATUS before %h, after %h)",
                         addresses[place], values[place - 1], values[place + 1]));
        end
      end
      settle_after_core_reset();
    end
    check_status("after the status sweep");
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================
  // Both ports fetch every cycle on lines two partitions apart, one partial
  // update is offered every cycle, and one draw begins every 64 cycles.
  longint window_stalls = 0;

  // Updates visit the lanes in a fixed rotation. With +order=shuffled each
  // group of eight still visits every lane once, in a random order.
  bit shuffled_order = 0;

  // With one_slot set every update goes to lines 0 to 7 of slot 0 in turn, so
  // that each begin's new version follows the slot's own update of the cycle
  // before. The enables leave half of every word unwritten.
  bit one_slot = 0;
  localparam bit [63:0] ONE_SLOT_ENABLES = 64'h0f0f_0f0f_0f0f_0f0f;

  task automatic run_workload(int cycles, int begin_interval, bit churn, output real fetch_rate, output real merge_rate);
    int      fetching [$];
    int      closing [$];
    longint  bound_tick [64];
    int      fetch_index [2] = '{0, 34};
    int      update_index;
    int      lane_order [8] = '{0, 5, 2, 7, 4, 1, 6, 3};
    longint  start;
    longint  window_start;
    longint  returns_start;
    longint  updates_start;
    longint  begins_before = begin_transfers;
    longint  versions_start;
    longint  stalls_start;

    for (int i = 0; i < 4; i++) begin
      int id;
      open_draw(id);
      fetching.push_back(id);
      bound_tick[id] = tick;
    end
    start = tick;
    window_start = start + 2 * begin_interval;
    while (tick - start < cycles) begin
      @(stepped);

      // Window
      if (tick == window_start) begin
        returns_start = fetch_returns;
        updates_start = update_transfers;
        stalls_start = update_stalls;
        versions_start = model.versions_created;
      end

      // One begin an interval, draws fetch for four intervals
      if ((tick - start) % begin_interval == 0 && free_draw_ids() > 8) begin
        int id = take_draw_id();
        push_begin(id);
      end
      for (int d = 0; d < 64; d++)
        if (binds_seen[d] == bind_target[d] && bind_target[d] > 0 && model.is_in_flight(d)
            && !listed(fetching, d) && !listed(closing, d)) begin
          fetching.push_back(d);
          bound_tick[d] = tick;
        end
      foreach (fetching[i])
        if (tick - bound_tick[fetching[i]] > 4 * begin_interval && fetching.size() > 2) begin
          closing.push_back(fetching[i]);
          fetching.delete(i);
          break;
        end
      foreach (closing[i])
        if (outstanding[closing[i]] == 0) begin
          push_done(closing[i]);
          closing.delete(i);
          break;
        end

      // Fetches
      while (fetch_queue0.size() < 3) begin
        int line = fetch_index[0] % 64;
        push_fetch(0, fetching[random_below(fetching.size())], random_below(8), line);
        fetch_index[0]++;
      end
      while (fetch_queue1.size() < 3) begin
        int line = fetch_index[1] % 64;
        push_fetch(1, fetching[random_below(fetching.size())], random_below(8), line);
        fetch_index[1]++;
      end

      // Updates, one offered in every cycle. The slot moves on when a begin
      // transfers, so that every begin costs exactly one new version.
      if (update_queue.size() == 0) begin
        int slot = churn ? random_below(8) : int'((begin_transfers - begins_before) % 8);
        int line = (update_index * 5) % 64;
        if (shuffled_order) begin
          if (update_index % 8 == 0)
            lane_order.shuffle();
          line = lane_order[update_index % 8] + 8 * ((update_index / 8 * 3) % 8);
        end
        if (one_slot)
          push_update(0, update_index % 8, random_line(), ONE_SLOT_ENABLES);
        else
          push_update(slot, line, random_line(), partial_enables());
        update_index++;
      end
    end
    fetch_rate = real'(fetch_returns - returns_start) / real'(tick - window_start);
    merge_rate = real'(update_transfers - updates_start) / real'(tick - window_start);
    window_stalls = update_stalls - stalls_start;
    $display("bench: window of %0d cycles: %0d returns, %0d updates, %0d new versions",
             tick - window_start, fetch_returns - returns_start, update_transfers - updates_start,
             model.versions_created - versions_start);

    // Wind down
    foreach (fetching[i])
      closing.push_back(fetching[i]);
    fetching.delete();
    drain();
    foreach (closing[i]) begin
      wait_returns(closing[i]);
      push_done(closing[i]);
    end
    drain();
    close_all_draws();
  endtask

  // The window's edges cost a few returns, so 1% is allowed below the rates
  function automatic void check_rates(string order, real fetch_rate, real merge_rate);
    if (fetch_rate < 1.98)
      fail($sformatf("fch0 and fch1 together returned %0.4f lines a cycle under even load (%s), expected 2",
                     fetch_rate, order));
    if (merge_rate < 0.99)
      fail($sformatf("update port took %0.4f partial updates a cycle under even load (%s), expected 1",
                     merge_rate, order));

    // At one new version in 64 cycles the counts keep up, so upd_ready stays high
    if (window_stalls > 0)
      fail($sformatf("upd_ready fell in %0d cycles of the steady window with an update offered, at one new version in 64 cycles (%s)",
                     window_stalls, order));
  endfunction

  task automatic test_workload();
    real fetch_rate;
    real merge_rate;
    fill_slot(0);
    run_workload(2600 * run_scale, 64, 0, fetch_rate, merge_rate);
    $display("FIGURE fetch_lines_per_cycle %0.4f", fetch_rate);
    $display("FIGURE merges_per_cycle %0.4f", merge_rate);
    check_rates(shuffled_order ? "lanes shuffled" : "lanes in rotation", fetch_rate, merge_rate);
    check_status("end of workload");
  endtask

  task automatic test_churn();
    real     fetch_rate;
    real     merge_rate;
    longint  stalls_before;
    bit      order_given = shuffled_order;
    stalls_before = update_stalls;
    run_workload(2000 * run_scale, 8, 1, fetch_rate, merge_rate);
    $display("bench: churn: %0.3f lines and %0.3f merges a cycle, %0d update stall cycles",
             fetch_rate, merge_rate, update_stalls - stalls_before);
    if (update_stalls == stalls_before)
      fail("upd_ready never fell while new versions came faster than one in 64 cycles");
    check_status("end of churn");

    // Back at the specified rate of new versions, the rates hold for any even
    // order of the lanes. A shuffled order brings two merges to one lane closer
    // together than the rotation does.
    fill_slot(0);
    shuffled_order = 1;
    run_workload(2600 * run_scale, 64, 0, fetch_rate, merge_rate);
    shuffled_order = order_given;
    $display("bench: lanes shuffled: %0.4f lines and %0.4f merges a cycle", fetch_rate, merge_rate);
    check_rates("lanes shuffled", fetch_rate, merge_rate);
    check_status("end of the shuffled window");

    // The same rates with one slot updated throughout
    start_case("workload with one slot updated throughout");
    fill_slot(0);
    one_slot = 1;
    run_workload(1000 * run_scale, 64, 0, fetch_rate, merge_rate);
    one_slot = 0;
    $display("bench: one slot: %0.4f lines and %0.4f merges a cycle", fetch_rate, merge_rate);
    check_rates("one slot updated throughout", fetch_rate, merge_rate);
    check_status("end of the one-slot window");
  endtask

  // ==========================================================================
  // Line freed under a fetch
  // ==========================================================================
  // Lane 0 of partition 1 is filled to its last line, so that the one line that a
  // retire frees is granted at once to an update waiting for it. The draw that
  // holds the retired version fetches that line and is done on the next edge, so
  // the line is freed, taken again and rewritten while those fetches are in flight.
  // Each fetch must still return the line as it was at the draw's bind. The case
  // runs alone (test free_race) and at the end of the review's race cases.
  task automatic case_free_race();
    int      draw [3];
    int      holder;
    int      reader;
    int      lane_lines [$];
    int      raced;
    int      waiting;
    longint  done_tick;
    for (int l = 0; l < 64; l++)
      if (l % 4 == 1 && model.lane_of(l) == 0)
        lane_lines.push_back(l);
    raced = lane_lines[0];
    waiting = lane_lines[1];

    for (int trial = 0; trial < 4; trial++) begin
      pulse_core_reset(16);
      settle_after_core_reset();
      start_case($sformatf("free race, trial %0d", trial));

      // Three rounds held by draws, and a fourth that leaves one line free
      for (int r = 0; r < 4; r++) begin
        for (int s = 0; s < 8; s++)
          foreach (lane_lines[i])
            if (r < 3 || s < 7 || i < lane_lines.size() - 1)
              push_update(s, lane_lines[i], random_line(), (r % 2) ? '1 : partial_enables());
        wait_updates_taken();
        if (r < 3)
          open_draw(draw[r]);
      end

      // The holder binds the fourth round, and the raced line of slot 0 is then
      // replaced in a new version, which takes the last free line
      open_draw(holder);
      push_update(0, raced, random_line(), partial_enables());
      wait_updates_taken();
      drain();
      if (model.allocated[1][0] != 256)
        fail($sformatf("lane 0 of partition 1 holds %0d lines, not 256", model.allocated[1][0]));

      // An update that needs a new line of the lane waits for the freed one
      push_update(0, waiting, random_line(), partial_enables());
      wait_cycles(16);

      // Fetches of the raced line, and the done on the edge after the last. The
      // other port keeps partition 1 busy with fetches of other lines meanwhile, so
      // that fetches are in flight in the partition when the line's count reaches zero.
      for (int k = 0; k < 2 + trial; k++)
        push_fetch(trial % 2, holder, 0, raced);
      for (int k = 0; k < 32; k++)
        push_fetch(1 - trial % 2, draw[2], k % 8, lane_lines[(k + 1) % 8]);
      while ((trial % 2 == 0) ? fetch_queue0.size() > 0 : fetch_queue1.size() > 0)
        @(stepped);
      push_done(holder);
      done_tick = tick + 1;
      wait_updates_taken();
      drain();

      // The freed line holds the waiting update
      open_draw(reader);
      push_fetch(0, reader, 0, waiting);
      push_fetch(1, reader, 0, raced);
      close_draw(reader);
      check_status($sformatf("free race, trial %0d", trial));
      foreach (draw[r])
        close_draw(draw[r]);
      drain();
      $display("bench: free race trial %0d: done at cycle %0d", trial, done_tick);
    end
  endtask

`ifdef FREE_RACE_PROBE
  // Events of lane 0 of partition 1 for the record of the race, by cycle
  always @(posedge clk) begin
    if (test_name == "free_race") begin
      if (dut.u_part1.u_input.fq_valid_q)
        $display("probe %0d: fetch at the pin register, entry line %0d", tick, dut.u_part1.fetch_line);
      if (dut.u_part1.u_input.rd_valid_q)
        $display("probe %0d: decrement at the pin register, line %0d", tick, dut.u_part1.count_line);
      if (dut.u_part1.u_count.free_valid)
        $display("probe %0d: line %0d into the bitmap", tick, dut.u_part1.u_count.free_line);
      if (dut.u_part1.fl_valid)
        $display("probe %0d: grant of line %0d", tick, dut.u_part1.fl_line);
      if (dut.u_part1.u_input.mq_valid_q)
        $display("probe %0d: merge at the pin register, line %0d", tick, dut.u_part1.merge_line);
      if (dut.u_part1.g_lane[0].u_lane.sram_we)
        $display("probe %0d: sub-bank write, row %0d", tick, dut.u_part1.g_lane[0].u_lane.sram_addr);
      if (dut.u_part1.g_lane[0].u_lane.sram_ce && !dut.u_part1.g_lane[0].u_lane.sram_we)
        $display("probe %0d: sub-bank read, row %0d", tick, dut.u_part1.g_lane[0].u_lane.sram_addr);
      if (dut.u_part1.fr_valid)
        $display("probe %0d: return at the return pin register", tick);
      for (int p = 0; p < 2; p++)
        if (fch_ret_valid[p])
          $display("probe %0d: return at fch%0d", tick, p);
    end
  end
`endif

  // ==========================================================================
  // Case processes
  // ==========================================================================
  // Tests and long cases run in processes of their own, one at a time, so that
  // the simulator's generated functions stay small enough to compile quickly.

  int test_request = 0;
  int case_request = 0;

  task automatic run_test(int number);
    test_request = number;
    wait (test_request == 0);
  endtask

  task automatic run_case(int number);
    case_request = number;
    wait (case_request == 0);
  endtask

  initial begin
    forever begin
      wait (test_request == TEST_DIRECTED);
      test_directed();
      test_request = 0;
    end
  end

  initial begin
    forever begin
      wait (test_request == TEST_RANDOM);
      test_random();
      test_request = 0;
    end
  end

  initial begin
    forever begin
      wait (test_request == TEST_ECC);
      test_ecc();
      test_request = 0;
    end
  end

  initial begin
    forever begin
      wait (test_request == TEST_RESET_CORE);
      test_reset_core();
      test_request = 0;
    end
  end

  initial begin
    forever begin
      wait (test_request == TEST_RESET_RING);
      test_reset_ring();
      test_request = 0;
    end
  end

  initial begin
    forever begin
      wait (test_request == TEST_RESET_BOTH);
      test_reset_both();
      test_request = 0;
    end
  end

  initial begin
    forever begin
      wait (test_request == TEST_WORKLOAD);
      test_workload();
      test_request = 0;
    end
  end

  initial begin
    forever begin
      wait (test_request == TEST_CHURN);
      test_churn();
      test_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_R1);
      case_bind_visibility();
      case_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_R2);
      case_map_words();
      case_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_R3);
      case_fetch_collisions();
      case_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_R4);
      case_begin_order();
      case_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_R10);
      case_reallocation();
      case_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_S1);
      case_done_with_fetch_waiting();
      case_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_S2);
      case_unsent_increment();
      case_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_S3);
      case_version_chain();
      case_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_R7);
      case_reset_and_exhaust();
      case_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_SWEEP_CORE);
      sweep_injection_core(16, (sweep_step > 0) ? sweep_step : 14, 0);
      case_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_SWEEP_BOTH);
      sweep_injection_core(18, (sweep_step > 0) ? sweep_step : 14, 1);
      case_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_R8);
      case_fetch_latency();
      case_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_R9);
      case_bus_patterns();
      case_request = 0;
    end
  end

  initial begin
    forever begin
      wait (test_request == TEST_RACES);
      test_races();
      test_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_HELD_BANKS);
      case_held_banks();
      case_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_VERSIONS);
      case_all_versions();
      case_request = 0;
    end
  end

  initial begin
    forever begin
      wait (test_request == TEST_MODELS);
      test_models();
      test_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_MODELS);
      test_models();
      case_request = 0;
    end
  end

  initial begin
    forever begin
      wait (test_request == TEST_BUFFER);
      test_buffer();
      test_request = 0;
    end
  end

  initial begin
    forever begin
      wait (test_request == TEST_FREE_RACE);
      run_case(CASE_FREE_RACE);
      test_request = 0;
    end
  end

  initial begin
    forever begin
      wait (case_request == CASE_FREE_RACE);
      case_free_race();
      case_request = 0;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    // A list of seeds, separated by commas
    begin
      string list;
      int    value = 0;
      if (!$value$plusargs("seed=%s", list))
        list = "1";
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          seed_list.push_back(value);
          value = 0;
        end else if (list[i] >= "0" && list[i] <= "9")
          value = 10 * value + (list[i] - "0");
        else
          fail($sformatf("seed list %s is not numbers separated by commas", list));
      seed = seed_list[0];
    end
    if (!$value$plusargs("phases=%d", phases))
      phases = 8;
    if (!$value$plusargs("max_failures=%d", max_failures))
      max_failures = 10;
    if (!$value$plusargs("scale=%d", run_scale))
      run_scale = 1;
    if (!$value$plusargs("sweep_step=%d", sweep_step))
      sweep_step = 0;
    model.trace = $test$plusargs("trace");
    if (!$value$plusargs("buffer_trials=%d", buffer_trials))
      buffer_trials = 16;
    if (!$value$plusargs("dirty_trials=%d", dirty_trials))
      dirty_trials = 32;
    begin
      string order;
      if ($value$plusargs("order=%s", order))
        shuffled_order = order == "shuffled";
    end
    if (!$value$plusargs("done_settle=%d", model.done_settle))
      model.done_settle = 8;
    if (!$value$plusargs("hold_edges=%d", model.hold_edges))
      model.hold_edges = 3;
    // Watchdog, about three times the run's length
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      case (test_name)
        "workload", "churn":          watchdog_cycles = 15000;
        "directed", "races":          watchdog_cycles = 30000;
        "free_race":                  watchdog_cycles = 30000;
        "buffer":                     watchdog_cycles = 80000;
        "random":                     watchdog_cycles = 4000 * seed_list.size() * (phases + 2);
        "ecc":                        watchdog_cycles = 70000;
        "reset_core", "reset_both":   watchdog_cycles = 90000;
        default:                      watchdog_cycles = 150000;
      endcase
    generator.seed(seed);
    model.reset_core();
    forget_core_state();
    agent_defaults();
    $display("bench: test %s seed %0d period %0.4f ns", test_name, seed, period_ns);

    // Both resets at their minimum lengths from the start, or in the power-up order
    if (power_up_ring_edge() == 0) begin
      ring_reset_request = 1;
      ring_reset_cycles = 4;
      ring_reset_access = 0;
      ring_reset_delay = 0;
    end
    repeat (16) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    if (power_up_ring_edge() > 0) begin
      #(RING_RELEASE - $realtime);
      ring_rst_n = 1;
    end
    wait_resets();
    wait_cycles(READY_RISE + 8);
    wait_ring_cycles(RING_SETTLE + 2);
    read_lanes();

    case (test_name)
      "directed":    run_test(TEST_DIRECTED);
      "random":      run_test(TEST_RANDOM);
      "ecc":         run_test(TEST_ECC);
      "reset_core":  run_test(TEST_RESET_CORE);
      "reset_ring":  run_test(TEST_RESET_RING);
      "reset_both":  run_test(TEST_RESET_BOTH);
      "workload":    run_test(TEST_WORKLOAD);
      "churn":       run_test(TEST_CHURN);
      "races":       run_test(TEST_RACES);
      "models":      run_test(TEST_MODELS);
      "buffer":      run_test(TEST_BUFFER);
      "free_race":   run_test(TEST_FREE_RACE);
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    $display("bench: %0d updates, %0d binds, %0d returns (%0d checked at %0d cycles, %0d near merges of which %0d after edge %0d, longest %0d), %0d read the map after a done, %0d ring messages, %0d dropped, %0d core resets",
             update_transfers, binds_total, fetch_returns, clean_checked, CLEAN_LATENCY, near_checked, near_late, LATENCY_LIMIT, near_longest, read_after_done,
             ring_passed, ring_dropped, core_resets);
    $display("FIGURE cycles %0d", tick);
    if (failures > 0) begin
      $display("BENCH FAIL %0d failures", failures);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

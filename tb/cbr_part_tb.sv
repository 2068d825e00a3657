// ============================================================================
// cbr_part_tb.sv  Self-checking partition testbench
// ============================================================================

module cbr_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Size and limits
  // ==========================================================================
`ifdef CBR_PART_LANES
  localparam int LANES = `CBR_PART_LANES;
`else
  localparam int LANES = 2;
`endif

  localparam int  ROWS           = 256;
  localparam int  RESET_EDGES    = 16;
  localparam int  RETURN_EDGES   = 5;      // pin edge to the edge that samples fr_valid
  localparam int  BUSY_LEAD      = 4;      // lb_busy in the cycle after E holds pin edge E+4
  localparam int  MERGE_CREDITS  = 3;
  localparam int  LINE_CREDITS   = 4;
  localparam int  WAIT_LIMIT     = 400;
  localparam int  WATCHDOG       = 60000;
  localparam int  STREAM_LINES   = 16;
  localparam int  STREAM_WARMUP  = 200;
  localparam int  STREAM_WINDOW  = 3000;
  localparam real FETCH_RATE     = 0.5;
  localparam real MERGE_RATE     = 0.25;
  localparam real RATE_TOLERANCE = 0.01;
  localparam int  RESOLVE_TRIES  = 4;
  localparam int  MIXED_EDGES    = 3000;
  localparam int  LINES_A_LANE   = 240;    // lines taken at most, since none is freed

  // Map entry check columns of data bits 0 to 9
  localparam bit [5:0] ENTRY_COLUMNS [10] = '{6'h07, 6'h38, 6'h0B, 6'h34, 6'h15,
                                             6'h2A, 6'h29, 6'h16, 6'h13, 6'h2C};

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic              clk = 0;
  logic              rst_n = 0;
  logic              scan_en = 0;
  logic [7:0]        scan_in = '0;
  wire  [7:0]        scan_out;

  logic              fq_valid = 0;
  logic              fq_port = 0;
  logic [15:0]       fq_entry = '0;
  wire               fr_valid;
  wire               fr_port;
  wire  [511:0]      fr_data;
  wire               fr_err;

  wire  [LANES-1:0]  lb_busy;
  logic              mq_valid = 0;
  logic [8:0]        mq_line = '0;
  logic              mq_new = 0;
  logic [15:0]       mq_entry = '0;
  logic              mq_full = 0;
  logic [511:0]      mq_data = '0;
  logic [63:0]       mq_be = '0;
  logic [15:0]       mq_flip = '0;
  wire  [LANES-1:0]  mq_ready;

  logic              ri_valid = 0;
  logic [1:0]        ri_op = '0;
  logic [8:0]        ri_line = '0;
  logic              rd_valid = 0;
  logic [15:0]       rd_entry = '0;
  wire               fl_valid;
  wire  [8:0]        fl_line;
  logic [LANES-1:0]  fl_ready = '0;

  wire  [2:0]        st_corrected;
  wire  [2:0]        st_uncorrectable;
  wire               st_lost;
  wire  [9:0]        st_free;

  cbr_part #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fq_valid         (fq_valid),
    .fq_port          (fq_port),
    .fq_entry         (fq_entry),
    .fr_valid         (fr_valid),
    .fr_port          (fr_port),
    .fr_data          (fr_data),
    .fr_err           (fr_err),
    .lb_busy          (lb_busy),
    .mq_valid         (mq_valid),
    .mq_line          (mq_line),
    .mq_new           (mq_new),
    .mq_entry         (mq_entry),
    .mq_full          (mq_full),
    .mq_data          (mq_data),
    .mq_be            (mq_be),
    .mq_flip          (mq_flip),
    .mq_ready         (mq_ready),
    .ri_valid         (ri_valid),
    .ri_op            (ri_op),
    .ri_line          (ri_line),
    .rd_valid         (rd_valid),
    .rd_entry         (rd_entry),
    .fl_valid         (fl_valid),
    .fl_line          (fl_line),
    .fl_ready         (fl_ready),
    .st_corrected     (st_corrected),
    .st_uncorrectable (st_uncorrectable),
    .st_lost          (st_lost),
    .st_free          (st_free)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // Xorshift, so that a run repeats whatever the simulator seeds
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int bound);
    return int'(random64() % 64'(bound));
  endfunction

  function automatic bit [511:0] random_line();
    bit [511:0] value;
    for (int w = 0; w < 8; w++)
      value[64*w +: 64] = random64();
    return value;
  endfunction

  // Partial enables, never all or none
  function automatic bit [63:0] partial_enables();
    bit [63:0] be;
    case (random_below(3))
      0:       be = random64();
      1:       be = random64() & random64();
      default: be = 64'hff << (8 * random_below(8));
    endcase
    if (&be)
      be[random_below(64)] = 1'b0;
    if (be == '0)
      be[random_below(64)] = 1'b1;
    return be;
  endfunction

  // ==========================================================================
  // Failures
  // ==========================================================================
  int     failures = 0;
  longint edge_count = 0;
  string  case_name = "reset";
  bit     unknown_reported = 0;

  function automatic void start_case(string name);
    case_name = name;
    unknown_reported = 0;
    $display("bench: case %s (edge %0d)", name, edge_count);
  endfunction

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s (edge %0d, %0.3f ns, lanes %0d, case %s)", reason, edge_count, $realtime, LANES, case_name);
    if (failures >= 100) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Clock
  // ==========================================================================
  real period_ns = 0.7407;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // ==========================================================================
  // Model of the storage lines
  // ==========================================================================
  // A merge is applied in pin order, and a fetch sees every merge whose pin edge
  // comes before its own (interface specification, sections 7.2 and 7.4).
  bit [511:0] content [int];
  bit         granted [int];

  function automatic bit [15:0] encode_entry(bit valid, int line);
    bit [9:0] data;
    bit [5:0] check;
    data = {valid, 9'(line)};
    check = '0;
    for (int j = 0; j < 10; j++)
      if (data[j])
        check ^= ENTRY_COLUMNS[j];
    return {check, data};
  endfunction

  function automatic int lane_of(int line);
    return line / ROWS;
  endfunction

  function automatic bit [511:0] merged(bit [511:0] source, bit [511:0] data, bit [63:0] be);
    bit [511:0] result;
    for (int b = 0; b < 64; b++)
      result[8*b +: 8] = be[b] ? data[8*b +: 8] : source[8*b +: 8];
    return result;
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  typedef struct {
    longint      due;
    int          port;
    bit          check_data;
    bit [511:0]  data;
    bit          err;
    string       what;
  } return_t;

  event       sampled;
  bit         checking = 0;
  return_t    returns [$];
  bit         blocked [LANES][32];
  int         merge_credit [LANES];
  int         credit_delay = 0;
  longint     credit_due [LANES][$];
  int         lines_owed [LANES];
  int         line_pool [LANES][$];
  int         lines_taken [LANES];
  longint     grants = 0;
  longint     corrected_seen = 0;
  longint     uncorrectable_seen = 0;
  longint     lost_seen = 0;
  longint     corrected_expected = 0;
  longint     uncorrectable_expected = 0;
  longint     fetches_checked = 0;
  longint     merges_sent = 0;
  longint     fetch_edge = -1;
  int         fetch_line = -1;
  longint     merge_edge = -1;

  initial begin
    foreach (merge_credit[k]) begin
      merge_credit[k] = MERGE_CREDITS;
      lines_owed[k] = 0;
      lines_taken[k] = 0;
    end
    foreach (blocked[k, i])
      blocked[k][i] = 0;
  end

  always @(posedge clk) begin
    edge_count++;
    if (edge_count >= WATCHDOG) begin
      $display("BENCH FAIL watchdog: %0d edges passed (lanes %0d, case %s)", edge_count, LANES, case_name);
      $finish;
    end

    if (checking)
      monitor();
    -> sampled;
  end

  function automatic void monitor();
    return_t r;

    if ($isunknown({fr_valid, lb_busy, mq_ready, fl_valid, st_corrected, st_uncorrectable, st_lost, st_free})
        && !unknown_reported) begin
      fail("a control or status output is unknown");
      unknown_reported = 1;
    end

    // Returns, in order at a fixed latency
    while (returns.size() > 0 && returns[0].due < edge_count) begin
      fail($sformatf("no return for %s due at edge %0d", returns[0].what, returns[0].due));
      void'(returns.pop_front());
    end
    if (fr_valid === 1'b1) begin
      if (returns.size() == 0 || returns[0].due != edge_count) begin
        fail("return that no fetch is due for");
      end else begin
        r = returns.pop_front();
        if (fr_port !== 1'(r.port))
          fail($sformatf("return for %s on port %0d, expected %0d", r.what, fr_port, r.port));
        if (fr_err !== r.err)
          fail($sformatf("return for %s with fr_err = %0b, expected %0b", r.what, fr_err, r.err));
        if (r.check_data && fr_data !== r.data)
          fail($sformatf("return for %s differs from the model in bytes %s", r.what, byte_list(fr_data, r.data)));
        fetches_checked++;
      end
    end

    // Lane slots
    for (int k = 0; k < LANES; k++)
      blocked[k][(edge_count + BUSY_LEAD - 1) % 32] = (lb_busy[k] === 1'b1);

    // Merge credits, usable credit_delay edges after the edge that sees mq_ready
    for (int k = 0; k < LANES; k++) begin
      if (mq_ready[k] === 1'b1)
        credit_due[k].push_back(edge_count + credit_delay);
      while (credit_due[k].size() > 0 && credit_due[k][0] <= edge_count) begin
        void'(credit_due[k].pop_front());
        merge_credit[k]++;
        if (merge_credit[k] > MERGE_CREDITS)
          fail($sformatf("mq_ready[%0d] returns more credits than were spent", k));
      end
    end

    // Free-line grants
    if (fl_valid === 1'b1) begin
      grants++;
      if (lane_of(fl_line) >= LANES)
        fail($sformatf("grant of line %0d in lane %0d", fl_line, lane_of(fl_line)));
      else if (granted.exists(fl_line))
        fail($sformatf("line %0d granted twice", fl_line));
      else begin
        granted[fl_line] = 1;
        line_pool[lane_of(fl_line)].push_back(fl_line);
        if (line_pool[lane_of(fl_line)].size() > LINE_CREDITS)
          fail($sformatf("more than %0d grants outstanding in lane %0d", LINE_CREDITS, lane_of(fl_line)));
      end
    end

    // Status events
    corrected_seen += st_corrected;
    uncorrectable_seen += st_uncorrectable;
    lost_seen += st_lost;
  endfunction

  function automatic string byte_list(bit [511:0] seen, bit [511:0] expected);
    string text = "";
    int    count = 0;
    for (int b = 0; b < 64; b++)
      if (seen[8*b +: 8] !== expected[8*b +: 8]) begin
        if (count < 8)
          text = {text, $sformatf("%0s%0d", count == 0 ? "" : ",", b)};
        count++;
      end
    if (count > 8)
      text = {text, $sformatf(" (%0d in all)", count)};
    return text;
  endfunction

  // ==========================================================================
  // Port drivers
  // ==========================================================================
  // Inputs are driven from the test's process alone, since simulators may order the
  // nonblocking assignments of two processes either way.
  task automatic next_edge();
    @(sampled);
    fq_valid <= 0;
    mq_valid <= 0;
    for (int k = 0; k < LANES; k++) begin
      fl_ready[k] <= (lines_owed[k] > 0);
      if (lines_owed[k] > 0)
        lines_owed[k]--;
    end
  endtask

  // The pin edge of a request driven now
  function automatic longint pin_edge();
    return edge_count + 1;
  endfunction

  function automatic bit lane_free(int lane);
    return !blocked[lane][pin_edge() % 32];
  endfunction

  // A fetch of a line, with 0 to 2 bits of its entry flipped, or of an invalid entry
  function automatic bit try_fetch(int line, string what, bit valid = 1, int flips = 0);
    return_t    r;
    bit [15:0]  entry;
    int         first;
    int         second;

    if (!lane_free(lane_of(line)))
      return 0;
    if (fetch_edge == edge_count) begin
      fail("bench drove two fetches on one edge");
      return 0;
    end
    if (valid && flips < 2 && !content.exists(line)) begin
      fail($sformatf("bench fetched line %0d, which it never wrote", line));
      return 0;
    end
    fetch_edge = edge_count;
    fetch_line = line;

    entry = encode_entry(valid, line);
    first = random_below(16);
    second = (first + 1 + random_below(15)) % 16;
    if (flips > 0)
      entry[first] = ~entry[first];
    if (flips > 1)
      entry[second] = ~entry[second];
    if (flips == 1)
      corrected_expected++;
    if (flips == 2)
      uncorrectable_expected++;

    r.due = pin_edge() + RETURN_EDGES;
    r.port = random_below(2);
    r.check_data = (flips < 2);
    r.data = (valid && flips < 2) ? content[line] : '0;
    r.err = (flips == 2);
    r.what = $sformatf("%s, line %0d at pin edge %0d", what, line, pin_edge());
    returns.push_back(r);

    fq_valid <= 1;
    fq_port <= 1'(r.port);
    fq_entry <= entry;
    return 1;
  endfunction

  // A merge into line, from the line itself (in place), from the line that the entry
  // names (new), or from zeros (new with an invalid entry)
  function automatic bit try_merge(int line, bit is_new, bit source_valid, int source, bit full,
                                   bit [511:0] data, bit [63:0] be);
    bit [511:0] base;
    int         lane;

    lane = lane_of(line);
    if (merge_credit[lane] == 0)
      return 0;
    if (merge_edge == edge_count) begin
      fail("bench drove two merges on one edge");
      return 0;
    end
    if (is_new && source_valid && lane_of(source) != lane) begin
      fail($sformatf("bench named line %0d as the source of line %0d in another lane", source, line));
      return 0;
    end
    if (!full && ((is_new && source_valid && !content.exists(source)) || (!is_new && !content.exists(line)))) begin
      fail($sformatf("bench merged line %0d from a line that it never wrote", line));
      return 0;
    end
    merge_edge = edge_count;
    merge_credit[lane]--;
    merges_sent++;

    if (full)
      be = '1;
    if (full || (is_new && !source_valid))
      base = '0;
    else
      base = is_new ? content[source] : content[line];
    content[line] = merged(base, data, be);

    mq_valid <= 1;
    mq_line <= 9'(line);
    mq_new <= is_new;
    mq_entry <= is_new ? encode_entry(source_valid, source) : 16'(random64());
    mq_full <= full;
    mq_data <= data;
    mq_be <= be;
    mq_flip <= '0;
    return 1;
  endfunction

  // A granted line of a lane, with the grant's credit returned
  task automatic take_line(int lane, output int line);
    int waited = 0;
    while (line_pool[lane].size() == 0) begin
      next_edge();
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no free-line grant in lane %0d", lane));
        line = lane * ROWS;
        return;
      end
    end
    line = line_pool[lane].pop_front();
    lines_owed[lane]++;
    lines_taken[lane]++;
  endtask

  // Every merge written and every fetch returned
  task automatic drain();
    int waited = 0;
    bit busy;
    do begin
      next_edge();
      busy = (returns.size() > 0);
      for (int k = 0; k < LANES; k++)
        busy |= (merge_credit[k] != MERGE_CREDITS);
      if (++waited > WAIT_LIMIT) begin
        fail("merges or returns do not drain");
        return;
      end
    end while (busy);
  endtask

  // A full write of a new line, from zeros
  task automatic write_new(int lane, output int line);
    int waited = 0;
    take_line(lane, line);
    forever begin
      next_edge();
      if (try_merge(line, 1, 0, 0, 1, random_line(), '1))
        return;
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no merge credit in lane %0d", lane));
        return;
      end
    end
  endtask

  task automatic check_lines(input int lines [$], input string what);
    int waited;
    foreach (lines[i]) begin
      waited = 0;
      do begin
        next_edge();
        if (++waited > WAIT_LIMIT) begin
          fail("lane slots never free for a fetch");
          return;
        end
      end while (!try_fetch(lines[i], what));
    end
    drain();
  endtask

  // ==========================================================================
  // Streams of the throughput rule
  // ==========================================================================
  // Fetches at pin edges 4k and 4k+spacing, each moved on while lb_busy holds its
  // edge, and an in-place merge without byte 0 at 4k+2 whenever its lane has a credit.
  // The lines take the lanes in turn. A credit is used for the merge driven in the
  // cycle after mq_ready, or with delay 1 in the cycle after that.
  // Written lines of each lane, for sources and fetches
  int background [LANES][$];
  int stream_fetch_lines [$];
  int stream_merge_lines [$];

  task automatic write_stream_lines();
    int line;
    start_case("write stream lines");
    for (int i = 0; i < 2 * STREAM_LINES; i++) begin
      write_new(i % LANES, line);
      if (i < STREAM_LINES)
        stream_fetch_lines.push_back(line);
      else
        stream_merge_lines.push_back(line);
    end
    drain();
  endtask

  task automatic run_streams(int spacing, int delay);
    int      waiting [$];
    int      fetch_next = 0;
    int      merge_next = 0;
    int      fetches = 0;
    int      merges = 0;
    int      phase;
    longint  start;
    real     fetch_rate;
    real     merge_rate;
    bit      in_window;
    bit [63:0] be;

    start_case($sformatf("streams at fetch spacing %0d, credit delay %0d", spacing, delay));
    // Align the streams on a pin edge that is a multiple of four
    credit_delay = delay;
    while (pin_edge() % 4 != 3)
      next_edge();
    start = pin_edge() + 1 + STREAM_WARMUP;

    for (int c = 0; c < STREAM_WARMUP + STREAM_WINDOW; c++) begin
      next_edge();
      phase = pin_edge() % 4;
      in_window = (pin_edge() >= start);
      if (phase == 0 || phase == spacing)
        waiting.push_back(stream_fetch_lines[fetch_next++ % STREAM_LINES]);
      if (waiting.size() > 0 && try_fetch(waiting[0], "stream fetch")) begin
        void'(waiting.pop_front());
        fetches += in_window;
      end
      if (waiting.size() > 32) begin
        fail($sformatf("%0d stream fetches wait for their lane", waiting.size()));
        break;
      end
      if (phase == 2) begin
        be = partial_enables();
        be[0] = 1'b0;
        if (be == '0)
          be[1] = 1'b1;
        if (try_merge(stream_merge_lines[merge_next % STREAM_LINES], 0, 0, 0, 0, random_line(), be)) begin
          merge_next++;
          merges += in_window;
        end
      end
    end

    fetch_rate = real'(fetches) / STREAM_WINDOW;
    merge_rate = real'(merges) / STREAM_WINDOW;
    $display("bench: spacing %0d, credit delay %0d gave %0.4f fetches and %0.4f merges a cycle over %0d cycles",
             spacing, delay, fetch_rate, merge_rate, STREAM_WINDOW);
    if (fetch_rate < FETCH_RATE * (1.0 - RATE_TOLERANCE))
      fail($sformatf("fetch rate %0.4f at spacing %0d, below %0.2f", fetch_rate, spacing, FETCH_RATE));
    if (merge_rate < MERGE_RATE * (1.0 - RATE_TOLERANCE))
      fail($sformatf("merge rate %0.4f at spacing %0d, below %0.2f", merge_rate, spacing, MERGE_RATE));
    credit_delay = 0;

    while (waiting.size() > 0) begin
      next_edge();
      if (try_fetch(waiting[0], "stream fetch"))
        void'(waiting.pop_front());
    end
    drain();
    check_lines(stream_merge_lines, "merged stream line");
    check_lines(stream_fetch_lines, "fetched stream line");
  endtask

  // ==========================================================================
  // Fetch of a line whose entry resolves against its parent
  // ==========================================================================
  // A chain of merges on consecutive pin edges. The first takes a new line from a
  // written source, and each later one merges in place or takes a new line that
  // names the line before. Fetches of other lines of the lane fill every other pin
  // edge, so the first merge waits for its read. The last line is fetched 1 to 4
  // edges after the last merge's pin edge, 1 being the edge on which that merge
  // resolves against its parent.
  task automatic case_resolve_lookup();
    int         lane;
    int         source;
    int         chain [$];
    int         line;
    int         target;
    int         links;
    int         gap;
    int         offset;
    int         tested;
    longint     first;
    bit         fetched;
    bit [511:0] data;

    start_case("fetch as a merge resolves against its parent");
    tested = 0;
    for (int shape = 0; shape < 2; shape++)
      for (links = 2; links <= 3; links++)
        for (gap = 1; gap <= 4; gap++)
          for (int t = 0; t < RESOLVE_TRIES; t++) begin
            lane = t % LANES;
            source = background[lane][random_below(background[lane].size())];
            chain.delete();
            take_line(lane, line);
            chain.push_back(line);
            for (int i = 1; i < links; i++) begin
              if (shape == 1)
                take_line(lane, line);
              chain.push_back(line);
            end
            target = chain[links - 1];
            drain();

            first = pin_edge() + 3;
            fetched = 0;
            while (pin_edge() < first + links + gap + 4) begin
              next_edge();
              offset = int'(pin_edge() - first);
              if (offset == links - 1 + gap) begin
                fetched = try_fetch(target, $sformatf("line of chain %0d/%0d/%0d", shape, links, gap));
              end else begin
                line = background[lane][random_below(background[lane].size())];
                void'(try_fetch(line, "fetch beside a chain"));
              end
              if (offset >= 0 && offset < links) begin
                data = random_line();
                if (offset == 0)
                  void'(try_merge(chain[0], 1, 1, source, 0, data, partial_enables()));
                else if (shape == 0)
                  void'(try_merge(chain[offset], 0, 0, 0, 0, data, partial_enables()));
                else
                  void'(try_merge(chain[offset], 1, 1, chain[offset - 1], 0, data, partial_enables()));
              end
            end
            tested += fetched;
            drain();
          end
    if (tested < 2 * 2 * 4 * RESOLVE_TRIES)
      fail($sformatf("lane slots held %0d of the chain fetches back", 2 * 2 * 4 * RESOLVE_TRIES - tested));
  endtask

  // ==========================================================================
  // Mixed traffic
  // ==========================================================================
  // Fetches and merges of every kind on both lanes, biased to the lines of recent
  // merges so that fetches meet held lines and merges find their source held.
  task automatic test_mixed();
    int          recent [$];
    int          line;
    int          source;
    int          lane;
    int          kind;
    int          flips;
    bit          valid;
    int          pool_line;
    bit [511:0]  data;

    start_case("mixed fetches and merges");
    for (int c = 0; c < MIXED_EDGES; c++) begin
      next_edge();

      // Fetch
      if (random_below(100) < 50) begin
        lane = random_below(LANES);
        if (recent.size() > 0 && random_below(100) < 50)
          line = recent[random_below(recent.size())];
        else
          line = background[lane][random_below(background[lane].size())];
        valid = (random_below(100) >= 4);
        flips = (random_below(100) < 6) ? 1 + random_below(2) : 0;
        void'(try_fetch(line, "mixed fetch", valid, flips));
      end

      // Merge, never into the line fetched on this edge
      if (random_below(100) < 30) begin
        lane = random_below(LANES);
        kind = random_below(10);
        data = random_line();
        if (recent.size() > 0 && random_below(100) < 40) begin
          line = recent[random_below(recent.size())];
          lane = lane_of(line);
        end else begin
          line = background[lane][random_below(background[lane].size())];
        end
        if (fetch_edge == edge_count && fetch_line == line)
          continue;
        if (merge_credit[lane] == 0)
          continue;
        if (kind >= 5 && (line_pool[lane].size() == 0 || lines_taken[lane] >= LINES_A_LANE))
          kind = random_below(5);
        if (kind < 4) begin
          void'(try_merge(line, 0, 0, 0, 0, data, partial_enables()));
        end else if (kind == 4) begin
          void'(try_merge(line, 0, 0, 0, 1, data, '1));
        end else begin
          source = line;
          pool_line = line_pool[lane].pop_front();
          lines_owed[lane]++;
          lines_taken[lane]++;
          case (kind)
            5, 6, 7: void'(try_merge(pool_line, 1, 1, source, 0, data, partial_enables()));
            8:       void'(try_merge(pool_line, 1, 0, 0, 0, data, partial_enables()));
            default: void'(try_merge(pool_line, 1, 0, 0, 1, data, '1));
          endcase
          line = pool_line;
          background[lane].push_back(line);
        end
        recent.push_back(line);
        if (recent.size() > 4)
          void'(recent.pop_front());
      end
    end
    drain();
    for (int k = 0; k < LANES; k++)
      check_lines(background[k], "line after mixed traffic");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int line;
    int seed;

    if ($value$plusargs("seed=%d", seed))
      random_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    $display("bench: partition with %0d lanes, period %0.4f ns", LANES, period_ns);

    repeat (RESET_EDGES) @(posedge clk);
    rst_n <= 1;
    @(posedge clk);
    checking = 1;
    repeat (8)
      next_edge();

    start_case("write lines");
    for (int i = 0; i < 8 * LANES; i++) begin
      write_new(i % LANES, line);
      background[i % LANES].push_back(line);
    end
    drain();
    for (int k = 0; k < LANES; k++)
      check_lines(background[k], "written line");

    write_stream_lines();
    for (int delay = 0; delay < 2; delay++) begin
      run_streams(1, delay);
      run_streams(2, delay);
    end
    case_resolve_lookup();
    test_mixed();

    // Totals
    start_case("totals");
    repeat (8)
      next_edge();
    if (st_free !== 10'(LANES * ROWS - grants))
      fail($sformatf("st_free reads %0d after %0d grants", st_free, grants));
    if (corrected_seen != corrected_expected)
      fail($sformatf("st_corrected counted %0d, expected %0d", corrected_seen, corrected_expected));
    if (uncorrectable_seen != uncorrectable_expected)
      fail($sformatf("st_uncorrectable counted %0d, expected %0d", uncorrectable_seen, uncorrectable_expected));
    if (lost_seen != 0)
      fail($sformatf("st_lost counted %0d", lost_seen));

    $display("bench: %0d returns checked, %0d merges, %0d grants, %0d edges", fetches_checked, merges_sent, grants, edge_count);
    if (failures > 0)
      $display("BENCH FAIL %0d failures", failures);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule

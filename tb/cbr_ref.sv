// ============================================================================
// cbr_ref.sv  Reference model of slots, versions, lines and draws
// ============================================================================

// ============================================================================
// Model objects
// ============================================================================

// Storage line
class storage_line;
  bit [511:0] data;
  bit [1:0]   word_state [8];
  int         references;
  int         partition;
  int         lane;
endclass

// Version row
class version_row;
  int          slot;
  storage_line entry [64];
  bit [63:0]   written;
  bit [1:0]    entry_state [64];
  int          binders;
  int          holders;
  bit          superseded;
  int          serial;
  bit          waited;
endclass

// Draw
class draw_record;
  int          id;
  longint      begin_tick;
  version_row  row [8];
  bit [6:0]    number [8];
  bit          ambiguous [8];
  longint      done_tick;
  longint      must [2];
  longint      may [2];
  longint      may_met_tick;
  bit          holding;
endclass

// Version number as reported by binds
class number_record;
  version_row  row;
  int          slot;
  int          live;
  longint      released;
endclass

// ============================================================================
// Model
// ============================================================================
class cbr_ref;

  // ==========================================================================
  // Codes and sizes
  // ==========================================================================
  localparam int CLEAN   = 0;
  localparam int SINGLE  = 1;
  localparam int DOUBLE  = 2;
  localparam int UNKNOWN = 3;

  localparam int LANE_LINES = 256;
  localparam int POOL_LINES = 4;

  // ==========================================================================
  // State
  // ==========================================================================
  int            lanes = 2;
  version_row    current [8];
  draw_record    pending [$];
  draw_record    in_flight [64];
  number_record  numbers [128];
  version_row    previous_row [8];
  bit [6:0]      previous_number [8];
  bit            ambiguous [8];
  longint        release_tick [8];
  draw_record    released_by [8];
  draw_record    awaiting [$];
  draw_record    settling [$];
  longint        accepted [2];
  longint        returned [2];
  int            hold_edges;
  int            allocated [4][2];
  int            versions_created;
  int            versions_in_use;
  int            done_settle;
  bit            trace;
  int            rows_made;
  int            ambiguous_updates;

  longint        corrected;
  longint        uncorrectable;
  longint        lost;
  longint        dropped;
  bit            counts_exact;

  // ==========================================================================
  // Common functions
  // ==========================================================================
  function int lane_of(int line);
    if (lanes == 2)
      return (line / 4) % 2;
    return 0;
  endfunction

  function bit [511:0] line_data(storage_line line);
    if (line == null)
      return '0;
    return line.data;
  endfunction

  function int differing_line(version_row a, version_row b);
    for (int l = 0; l < 64; l++)
      if (line_data(a.entry[l]) != line_data(b.entry[l]))
        return l;
    return -1;
  endfunction

  function void release_line(storage_line line);
    line.references--;
    if (line.references == 0)
      allocated[line.partition][line.lane]--;
  endfunction

  function int free_expected(int partition);
    int total = 0;
    for (int k = 0; k < lanes; k++)
      if (allocated[partition][k] < LANE_LINES - POOL_LINES)
        total += LANE_LINES - POOL_LINES - allocated[partition][k];
    return total;
  endfunction

  function bit is_in_flight(int id);
    return in_flight[id] != null;
  endfunction

  function bit [6:0] version_of(int id, int slot);
    if (in_flight[id] == null)
      return '0;
    return in_flight[id].number[slot];
  endfunction

  function bit [511:0] current_data(int slot, int line);
    return line_data(current[slot].entry[line]);
  endfunction

  function bit line_written(int slot, int line);
    return current[slot].entry[line] != null;
  endfunction

  function int pending_begins();
    return pending.size();
  endfunction

  function int pending_id(int index);
    return pending[index].id;
  endfunction

  function longint pending_tick(int index);
    return pending[index].begin_tick;
  endfunction

  // ==========================================================================
  // Core reset
  // ==========================================================================
  function void reset_core();
    for (int s = 0; s < 8; s++) begin
      current[s] = new;
      current[s].slot = s;
      current[s].serial = rows_made;
      rows_made++;
      previous_row[s] = current[s];
      previous_number[s] = 7'(s);
      ambiguous[s] = 0;
      release_tick[s] = -1;
      released_by[s] = null;
    end
    pending.delete();
    awaiting.delete();
    settling.delete();
    accepted = '{0, 0};
    returned = '{0, 0};
    for (int d = 0; d < 64; d++) begin
      in_flight[d] = null;
    end
    for (int n = 0; n < 128; n++)
      numbers[n] = null;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 2; k++)
        allocated[p][k] = 0;
    versions_created = 0;
    versions_in_use = 8;
    corrected = 0;
    uncorrectable = 0;
    lost = 0;
    dropped = 0;
    counts_exact = 1;
  endfunction

  function void clear_counters();
    corrected = 0;
    uncorrectable = 0;
    lost = 0;
    dropped = 0;
    counts_exact = 1;
  endfunction

  // ==========================================================================
  // Update
  // ==========================================================================
  // The specification gives no latency for a done to release a version, so an
  // update within done_settle cycles of the release may take a new version or
  // not. The same holds until done_settle cycles after the fetches that the
  // top may also wait for have returned (see done_draw). The model merges in
  // place and skips the version number check of the next bind for that slot.
  function void update(int slot, int line, bit [511:0] data, bit [63:0] be,
                                 int inject_mode, bit inject_map, bit [7:0] inject_words,
                                 longint tick);
    version_row  row;
    storage_line source;
    storage_line target;
    bit [511:0]  base;
    bit [1:0]    base_state [8];
    bit          full;
    bit          in_place;
    bit          any_single;
    bit          any_double;

    row = current[slot];
    full = &be;

    // New version
    if (row.binders > 0 || row.holders > 0) begin
      version_row fresh = new;
      fresh.slot = slot;
      fresh.serial = rows_made;
      rows_made++;
      if (trace)
        $display("trace %0d: update slot %0d line %0d makes row %0d (row %0d has %0d binders)",
                 tick, slot, line, fresh.serial, row.serial, row.binders);
      for (int l = 0; l < 64; l++) begin
        fresh.entry[l] = row.entry[l];
        if (fresh.entry[l] != null)
          fresh.entry[l].references++;
      end
      row.superseded = 1;
      if (row.binders == 0) begin
        retire(row);
        versions_in_use--;
      end
      current[slot] = fresh;
      row = fresh;
      versions_created++;
      fresh.waited = versions_in_use >= 128;
      versions_in_use++;
    end else if (settling_slot(slot, tick)) begin
      ambiguous[slot] = 1;
      ambiguous_updates++;
    end

    // Source and destination
    source = row.entry[line];
    base = line_data(source);
    for (int w = 0; w < 8; w++)
      base_state[w] = (source == null) ? 2'(CLEAN) : source.word_state[w];

    in_place = row.written[line];
    if (in_place) begin
      target = source;
      for (int k = 0; k < 4; k++) begin
        int other = (line % 8) + 8 * (4 * (line / 32) + k);
        if (row.entry_state[other] != CLEAN)
          row.entry_state[other] = 2'(UNKNOWN);
      end
    end else begin
      target = new;
      target.partition = line % 4;
      target.lane = lane_of(line);
      target.references = 1;
      allocated[target.partition][target.lane]++;
      if (source != null)
        release_line(source);
      row.entry[line] = target;
      row.written[line] = 1;
      for (int k = 0; k < 4; k++)
        row.entry_state[(line % 8) + 8 * (4 * (line / 32) + k)] = 2'(CLEAN);
    end

    // Source read counts
    if (!full && source != null) begin
      any_single = 0;
      any_double = 0;
      for (int w = 0; w < 8; w++) begin
        if (base_state[w] == SINGLE)
          any_single = 1;
        if (base_state[w] == DOUBLE)
          any_double = 1;
        if (base_state[w] == UNKNOWN)
          counts_exact = 0;
      end
      if (any_single)
        corrected++;
      if (any_double)
        uncorrectable++;
    end

    // Byte merge and poison
    for (int i = 0; i < 64; i++)
      target.data[8*i +: 8] = be[i] ? data[8*i +: 8] : base[8*i +: 8];
    for (int w = 0; w < 8; w++) begin
      bit whole = &be[8*w +: 8];
      if (whole || base_state[w] == SINGLE || base_state[w] == CLEAN)
        target.word_state[w] = 2'(CLEAN);
      else
        target.word_state[w] = base_state[w];
    end

    // Injection
    if (inject_mode != 0) begin
      if (inject_map)
        row.entry_state[line] = in_place ? 2'(UNKNOWN) : 2'(inject_mode);
      else
        flip_words(target, inject_mode, inject_words);
    end
  endfunction

  // Line injection on the words as the update wrote them. A word that the
  // update poisons carries check bits 0 and 1 flipped already, so a single
  // flip leaves a check-bit error and a double flip a clean word.
  function void flip_words(storage_line target, int inject_mode, bit [7:0] inject_words);
    for (int w = 0; w < 8; w++)
      if (inject_words[w])
        case (target.word_state[w])
          CLEAN:   target.word_state[w] = 2'(inject_mode);
          DOUBLE:  target.word_state[w] = (inject_mode == SINGLE) ? 2'(SINGLE) : 2'(CLEAN);
          default: target.word_state[w] = 2'(UNKNOWN);
        endcase
  endfunction

  // Line injection of the last update to a slot's line, given once the bench
  // knows which injection that update took
  function void inject_last_update(int slot, int line, int inject_mode, bit [7:0] inject_words);
    flip_words(current[slot].entry[line], inject_mode, inject_words);
  endfunction

  // Words of a slot's current line upset in storage, with single or double errors
  function void upset_words(int slot, int line, bit [7:0] words, int state);
    storage_line target = current[slot].entry[line];
    for (int w = 0; w < 8; w++)
      if (words[w])
        target.word_state[w] = (target.word_state[w] == CLEAN) ? 2'(state) : 2'(UNKNOWN);
  endfunction

  // Map entry of a slot's current line upset in storage
  function void upset_entry(int slot, int line, int state);
    version_row row = current[slot];
    row.entry_state[line] = (row.entry_state[line] == CLEAN) ? 2'(state) : 2'(UNKNOWN);
  endfunction

  // ==========================================================================
  // Draw begin, bind and done
  // ==========================================================================
  function void begin_draw(int id, longint tick);
    draw_record d = new;
    d.id = id;
    d.begin_tick = tick;
    for (int s = 0; s < 8; s++) begin
      d.row[s] = current[s];
      current[s].binders++;
      d.ambiguous[s] = ambiguous[s];
      ambiguous[s] = 0;
    end
    pending.push_back(d);
    if (trace)
      $display("trace %0d: begin %0d rows %0d %0d %0d %0d %0d %0d %0d %0d", tick, id,
               d.row[0].serial, d.row[1].serial, d.row[2].serial, d.row[3].serial,
               d.row[4].serial, d.row[5].serial, d.row[6].serial, d.row[7].serial);
  endfunction

  // A failed check still binds the draw, so that its fetches are checked for data
  function string bind_draw(int id, bit [55:0] versions, longint tick);
    draw_record d;
    string      message = "";
    if (pending.size() == 0)
      return $sformatf("bind of draw %0d with no begin waiting", id);
    d = pending.pop_front();
    if (d.id != id)
      message = $sformatf("bind of draw %0d, expected draw %0d (binds follow begin order)", id, d.id);
    else if (in_flight[id] != null)
      message = $sformatf("bind of draw %0d while that number is still in flight", id);

    for (int s = 0; s < 8; s++) begin
      bit [6:0]     n = versions[7*s +: 7];
      number_record record;
      d.number[s] = n;

      // Version number against the previous begin
      if (!d.ambiguous[s] && message == "") begin
        if (d.row[s] == previous_row[s] && n != previous_number[s])
          message = $sformatf("draw %0d slot %0d: version %0d, expected %0d (no update to a bound version since the previous begin)",
                              id, s, n, previous_number[s]);
        if (d.row[s] != previous_row[s] && n == previous_number[s])
          message = $sformatf("draw %0d slot %0d: version %0d kept although an update reached it while bound",
                              id, s, n);
      end

      // Version number against versions bound at the begin. A number freed
      // after the begin is taken at once only by an update that found no
      // version free.
      record = numbers[n];
      if (record != null && (record.live > 0 || (record.released > d.begin_tick && !d.row[s].waited))) begin
        int line;
        if (record.slot != s && message == "")
          message = $sformatf("draw %0d: version %0d reported for slot %0d while slot %0d binds it",
                              id, n, s, record.slot);
        line = differing_line(record.row, d.row[s]);
        if (line >= 0 && message == "")
          message = $sformatf("draw %0d slot %0d: version %0d still bound but line %0d differs (no new version made)",
                              id, s, n, line);
      end else begin
        record = new;
        record.live = 0;
        numbers[n] = record;
      end
      record.row = d.row[s];
      record.slot = s;
      record.live++;
      record.released = 64'h7fff_ffff_ffff_ffff;

      previous_row[s] = d.row[s];
      previous_number[s] = n;
    end
    if (in_flight[id] == null)
      in_flight[id] = d;
    if (trace)
      $display("trace %0d: bind %0d versions %0d %0d %0d %0d %0d %0d %0d %0d", tick, id,
               d.number[0], d.number[1], d.number[2], d.number[3],
               d.number[4], d.number[5], d.number[6], d.number[7]);
    return message;
  endfunction

  // Returns 0 when the done is dropped. The draw's versions stay bound until
  // every fetch accepted before the done has returned, on either port and of
  // any draw, so that no update merges in place into a line still being read.
  // The top may also wait for fetches accepted on the done's edge and up to
  // hold_edges edges after it, so updates until done_settle cycles after
  // those returns may find the versions either way.
  function bit done_draw(int id, longint tick);
    draw_record d = in_flight[id];
    if (d == null) begin
      if (trace)
        $display("trace %0d: done %0d dropped", tick, id);
      dropped++;
      return 0;
    end
    in_flight[id] = null;
    d.done_tick = tick;
    d.may_met_tick = -1;
    for (int p = 0; p < 2; p++) begin
      d.must[p] = accepted[p];
      d.may[p] = accepted[p];
    end
    d.holding = returned[0] < d.must[0] || returned[1] < d.must[1];
    if (trace)
      $display("trace %0d: done %0d%s, %0d and %0d fetches out", tick, id, d.holding ? " held" : "",
               accepted[0] - returned[0], accepted[1] - returned[1]);
    release_draw(d, tick);
    if (d.holding)
      awaiting.push_back(d);
    settling.push_back(d);
    return 1;
  endfunction

  function void fetch_accepted(int port, longint tick);
    accepted[port]++;
    foreach (settling[i])
      if (tick - settling[i].done_tick <= hold_edges)
        settling[i].may[port] = accepted[port];
  endfunction

  // Held draws are released in done order, since their marks only grow
  function void fetch_returned(int port, longint tick);
    returned[port]++;
    while (awaiting.size() > 0 && returned[0] >= awaiting[0].must[0] && returned[1] >= awaiting[0].must[1]) begin
      draw_record d = awaiting.pop_front();
      d.holding = 0;
      if (trace)
        $display("trace %0d: draw %0d released", tick, d.id);
      for (int s = 0; s < 8; s++) begin
        d.row[s].holders--;
        if (d.row[s].holders == 0 && d.row[s].binders == 0 && !d.row[s].superseded) begin
          release_tick[s] = tick;
          released_by[s] = d;
        end
      end
    end
  endfunction

  // Once a cycle, after the returns and transfers of the edge
  function void step(longint tick);
    while (settling.size() > 0) begin
      draw_record d = settling[0];
      if (tick - d.done_tick < hold_edges || d.holding || returned[0] < d.may[0] || returned[1] < d.may[1])
        break;
      d.may_met_tick = tick;
      void'(settling.pop_front());
    end
  endfunction

  function bit settling_slot(int slot, longint tick);
    draw_record d = released_by[slot];
    if (release_tick[slot] < 0)
      return 0;
    if (tick - release_tick[slot] <= done_settle)
      return 1;
    return d != null && (d.may_met_tick < 0 || tick - d.may_met_tick <= done_settle);
  endfunction

  // Binding counts fall at the done. A version that no draw binds any more
  // retires at once if it is superseded, and otherwise stays bound for its
  // slot while the done's fetches are held.
  function void release_draw(draw_record d, longint tick);
    for (int s = 0; s < 8; s++) begin
      number_record record = numbers[d.number[s]];
      version_row   row = d.row[s];
      record.live--;
      if (record.live == 0)
        record.released = tick;
      row.binders--;
      if (d.holding)
        row.holders++;
      if (row.binders == 0) begin
        if (row.superseded) begin
          retire(row);
          versions_in_use--;
        end else if (row.holders == 0) begin
          release_tick[s] = tick;
          released_by[s] = d;
        end
      end
    end
  endfunction

  function void retire(version_row row);
    for (int l = 0; l < 64; l++) begin
      if (row.entry[l] == null)
        continue;
      case (row.entry_state[l])
        DOUBLE: begin
          uncorrectable++;
          lost++;
        end
        SINGLE: begin
          corrected++;
          release_line(row.entry[l]);
        end
        UNKNOWN: begin
          counts_exact = 0;
          release_line(row.entry[l]);
        end
        default:
          release_line(row.entry[l]);
      endcase
    end
  endfunction

  // ==========================================================================
  // Fetch
  // ==========================================================================
  // err is 0 when the return must be clean, 1 when it must flag an error,
  // 2 when either is allowed (the data is then checked only without the flag).
  function string fetch_expect(int id, int slot, int line,
                                         output bit [511:0] data, output int err);
    draw_record  d = in_flight[id];
    version_row  row;
    storage_line e;
    bit          any_single;
    bit          any_double;
    bit          any_unknown;

    data = '0;
    err = 0;
    if (d == null)
      return $sformatf("fetch of draw %0d, which is not in flight", id);
    row = d.row[slot];
    e = row.entry[line];
    data = line_data(e);

    case (row.entry_state[line])
      SINGLE:
        corrected++;
      DOUBLE: begin
        uncorrectable++;
        err = 1;
        return "";
      end
      UNKNOWN: begin
        counts_exact = 0;
        err = 2;
      end
      default: ;
    endcase
    if (e == null)
      return "";

    any_single = 0;
    any_double = 0;
    any_unknown = 0;
    for (int w = 0; w < 8; w++) begin
      if (e.word_state[w] == SINGLE)
        any_single = 1;
      if (e.word_state[w] == DOUBLE)
        any_double = 1;
      if (e.word_state[w] == UNKNOWN)
        any_unknown = 1;
    end
    if (any_single)
      corrected++;
    if (any_double) begin
      uncorrectable++;
      if (err == 0)
        err = 1;
    end
    if (any_unknown) begin
      counts_exact = 0;
      err = 2;
    end
    return "";
  endfunction

endclass

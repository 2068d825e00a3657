-- ============================================================================
-- cbr_messages.m  Message-level copy-on-write and reference-count protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Lines 0 and 8 of slot 0, which share map word 2v and lane 0 of partition 0.
-- FETCHES bounds the fetches in flight, QUEUE the count queue and EAST the
-- queue of fetch reads and decrements to the partition.
const
  SLOTS:          1;
  LINES:          2;
  VERSIONS:       3;
  STORAGE:        3;
  DRAWS:          2;
  PORTS:          1;
  DATA:           2;
  FETCHES:        1;
  QUEUE:          2;
  EAST:           3;
  MERGES:         1;
  SKID:           2;

-- Rule switches, all 1 in the checked configuration. Each 0 removes one rule.
  DONE_FENCE:     1;
  DONE_HOLD:      1;
  CANCEL:         1;
  INCREMENT_WAIT: 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Slot:     0..SLOTS-1;
  Line:     0..LINES-1;
  Version:  scalarset(VERSIONS);
  Storage:  scalarset(STORAGE);
  Draw:     scalarset(DRAWS);
  Port:     scalarset(PORTS);
  Data:     0..DATA-1;
  Count:    0..2*VERSIONS;
  Binders:  0..2*DRAWS;
  Seq:      0..1;
  Depth:    0..QUEUE;
  Index:    0..QUEUE-1;
  SkidSize: 0..SKID;
  SkidIdx:  0..SKID-1;

  Entry: record
    valid: boolean;
    line:  Storage;
  end;

  VersionState: enum { V_FREE, V_CURRENT, V_SUPERSEDED };
  DrawState:    enum { D_IDLE, D_FLIGHT, D_DONE };

  Request: record
    draw:    Draw;
    version: Version;
    line:    Line;
    seq:     Seq;
    expect:  Data;
  end;

  EastKind: enum { E_FETCH, E_DECREMENT };

  -- fetch reads and retire decrements share one in-order queue
  East: record
    kind:   EastKind;
    port:   Port;
    draw:   Draw;
    seq:    Seq;
    expect: Data;
    entry:  Entry;
    ahead:  Depth;
  end;

  CountOp: enum { C_INCREMENT, C_SET, C_DECREMENT };

  CountCommand: record
    op:   CountOp;
    line: Storage;
  end;

  Merge: record
    line:   Storage;
    new:    boolean;
    source: Entry;
  end;

  QueuedBegin: record
    draw:    Draw;
    version: array [Slot] of Version;
    ahead:   Depth;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- slot table
  current:   array [Slot] of Version;
  previous:  array [Slot] of Version;
  written:   array [Slot] of array [Line] of boolean;
  pending:   array [Slot] of array [Line] of boolean;

  -- versions and map
  state:     array [Version] of VersionState;
  owner:     array [Version] of Slot;
  binders:   array [Version] of Binders;
  map:       array [Version] of array [Line] of Entry;
  truth:     array [Version] of array [Line] of Data;

  -- draw tracker
  draws:     array [Draw] of DrawState;
  bound:     array [Draw] of array [Slot] of Version;
  begins:    array [0..DRAWS-1] of QueuedBegin;
  beginSize: 0..DRAWS;

  -- free lines, granted ahead to the top's pool
  pool:      array [Storage] of boolean;

  -- partition
  count:     array [Storage] of Count;
  data:      array [Storage] of Data;

  -- channels
  ri:        array [Index] of CountCommand;
  riSize:    Depth;
  mq:        array [0..MERGES-1] of Merge;
  mqSize:    Depth;
  east:      array [0..EAST-1] of East;
  eastSize:  0..EAST;

  -- fetch ports
  skid:      array [Port] of array [SkidIdx] of Request;
  skidSize:  array [Port] of SkidSize;
  sent:      array [Port] of Seq;
  taken:     array [Port] of Seq;

  -- inputs stopped, so that the drain check can see a deadlock
  quiet:     boolean;

-- ----------------------------------------------------------------------------
-- Queue helpers
-- ----------------------------------------------------------------------------

procedure PushCount(op: CountOp; line: Storage);
begin
  assert riSize < QUEUE "count queue overflow";
  ri[riSize].op := op;
  ri[riSize].line := line;
  riSize := riSize + 1;
end;

procedure PopCount();
begin
  for i: Index do
    if i + 1 < riSize then
      ri[i] := ri[i + 1];
    end;
  end;
  riSize := riSize - 1;
  undefine ri[riSize];
end;

procedure PopMerge();
begin
  for i: 0..MERGES-1 do
    if i + 1 < mqSize then
      mq[i] := mq[i + 1];
    end;
  end;
  mqSize := mqSize - 1;
  undefine mq[mqSize];
end;

procedure PopEast();
begin
  for i: 0..EAST-1 do
    if i + 1 < eastSize then
      east[i] := east[i + 1];
    end;
  end;
  eastSize := eastSize - 1;
  undefine east[eastSize];
end;

procedure PopSkid(p: Port);
begin
  if skidSize[p] = 2 then
    skid[p][0] := skid[p][1];
  end;
  skidSize[p] := skidSize[p] - 1;
  undefine skid[p][skidSize[p]];
end;

-- Free lines keep their data only while a queued merge still reads it as its
-- source, so that equal states compare equal.
procedure ForgetIdle();
begin
  for n: Storage do
    if pool[n] &
       !(exists i: 0..MERGES-1 do
           i < mqSize & mq[i].new & mq[i].source.valid & mq[i].source.line = n
         end) then
      undefine data[n];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Derived values
-- ----------------------------------------------------------------------------

function FetchesInFlight(): 0..2*QUEUE+4*PORTS;
var n: 0..2*QUEUE+4*PORTS;
begin
  n := 0;
  for p: Port do
    n := n + skidSize[p];
  end;
  for i: 0..EAST-1 do
    if i < eastSize then
      if east[i].kind = E_FETCH then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function AnyPending(s: Slot): boolean;
begin
  return exists l: Line do pending[s][l] end;
end;

function Holds(v: Version; l: Line; n: Storage): boolean;
begin
  if state[v] = V_FREE then
    return false;
  end;
  return map[v][l].valid & map[v][l].line = n;
end;

function References(n: Storage): 0..VERSIONS*LINES;
var r: 0..VERSIONS*LINES;
begin
  r := 0;
  for v: Version do
    for l: Line do
      if Holds(v, l, n) then
        r := r + 1;
      end;
    end;
  end;
  return r;
end;

-- count once every command sent or still owed is applied
function Effective(n: Storage): -8..16;
var e: -8..16;
begin
  e := count[n];
  for i: Index do
    if i < riSize then
      if ri[i].line = n then
        if ri[i].op = C_DECREMENT then
          e := e - 1;
        else
          e := e + 1;
        end;
      end;
    end;
  end;
  for i: 0..EAST-1 do
    if i < eastSize then
      if east[i].kind = E_DECREMENT & east[i].entry.line = n then
        e := e - 1;
      end;
    end;
  end;
  for s: Slot do
    for l: Line do
      if pending[s][l] then
        if map[current[s]][l].line = n then
          e := e + 1;
        end;
      end;
    end;
  end;
  return e;
end;

-- fetches accepted before the draw's done that have not read the map
function Unmapped(d: Draw): boolean;
begin
  return exists p: Port do
    exists i: SkidIdx do i < skidSize[p] & skid[p][i].draw = d end
  end;
end;

-- fetches accepted before the draw's done that have not returned
function Unreturned(d: Draw): boolean;
begin
  return Unmapped(d) |
         exists i: 0..EAST-1 do
           i < eastSize & east[i].kind = E_FETCH & east[i].draw = d
         end;
end;

-- A done draw holds retires of its versions until its fetches have read the
-- map, and keeps its slot's version bound until they have returned.
function HeldByDone(v: Version): boolean;
begin
  return DONE_FENCE = 1 &
         exists d: Draw do
           draws[d] = D_DONE & Unmapped(d) &
           exists s: Slot do bound[d][s] = v end
         end;
end;

function Bound(s: Slot): boolean;
begin
  return binders[current[s]] > 0 |
         (DONE_HOLD = 1 &
          exists d: Draw do draws[d] = D_DONE & bound[d][s] = current[s] end);
end;

-- ----------------------------------------------------------------------------
-- Update ingress and slot table
-- ----------------------------------------------------------------------------

-- A new line needs count queue room for its set and the replaced line's
-- decrement, and merge queue room for its merge.
function Room(s: Slot; l: Line; copy: boolean): boolean;
var need: 0..2;
begin
  need := 1;
  if map[current[s]][l].valid then
    if !(CANCEL = 1 & (copy | pending[s][l])) then
      need := 2;
    end;
  end;
  return riSize + need <= QUEUE & mqSize < MERGES;
end;

procedure Copy(s: Slot; v: Version);
begin
  previous[s] := current[s];
  state[current[s]] := V_SUPERSEDED;
  state[v] := V_CURRENT;
  owner[v] := s;
  binders[v] := 0;
  map[v] := map[current[s]];
  truth[v] := truth[current[s]];
  for k: Line do
    written[s][k] := false;
    pending[s][k] := map[v][k].valid;
  end;
  current[s] := v;
end;

procedure Allocate(s: Slot; l: Line; n: Storage);
var
  v: Version;
  old: Entry;
begin
  v := current[s];
  pool[n] := false;
  old := map[v][l];
  PushCount(C_SET, n);
  mq[mqSize].line := n;
  mq[mqSize].new := true;
  mq[mqSize].source := old;
  mqSize := mqSize + 1;

  -- release the replaced line
  if old.valid then
    if CANCEL = 1 & pending[s][l] then
      pending[s][l] := false;
    else
      PushCount(C_DECREMENT, old.line);
    end;
  end;
  map[v][l].valid := true;
  map[v][l].line := n;
  written[s][l] := true;
  truth[v][l] := (truth[v][l] + 1) % DATA;
end;

ruleset s: Slot; l: Line do
  rule "update in place"
    !quiet & !Bound(s) & written[s][l] & mqSize < MERGES
  ==>
  begin
    mq[mqSize].line := map[current[s]][l].line;
    mq[mqSize].new := false;
    undefine mq[mqSize].source;
    mqSize := mqSize + 1;
    truth[current[s]][l] := (truth[current[s]][l] + 1) % DATA;
  end;
end;

ruleset s: Slot; l: Line; n: Storage do
  rule "update to a new line"
    !quiet & !Bound(s) & !written[s][l] & pool[n] & Room(s, l, false)
  ==>
  begin
    Allocate(s, l, n);
  end;
end;

ruleset s: Slot; l: Line; n: Storage; v: Version do
  rule "update with a new version"
    !quiet & Bound(s) & state[v] = V_FREE & pool[n] &
    !(INCREMENT_WAIT = 1 & AnyPending(s)) & Room(s, l, true)
  ==>
  begin
    Copy(s, v);
    Allocate(s, l, n);
  end;
end;

ruleset s: Slot do
  rule "increment"
    AnyPending(s) & riSize < QUEUE
  ==>
  var done: boolean;
  begin
    done := false;
    for l: Line do
      if !done & pending[s][l] then
        PushCount(C_INCREMENT, map[current[s]][l].line);
        pending[s][l] := false;
        done := true;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Draw begin, bind and done
-- ----------------------------------------------------------------------------

ruleset d: Draw do
  rule "begin"
    !quiet & beginSize < DRAWS & draws[d] = D_IDLE &
    !(exists i: 0..DRAWS-1 do i < beginSize & begins[i].draw = d end)
  ==>
  begin
    begins[beginSize].draw := d;
    for s: Slot do
      begins[beginSize].version[s] := current[s];
      binders[current[s]] := binders[current[s]] + 1;
    end;
    begins[beginSize].ahead := mqSize;
    beginSize := beginSize + 1;
  end;
end;

rule "bind"
  beginSize > 0 & draws[begins[0].draw] = D_IDLE & begins[0].ahead = 0
==>
var d: Draw;
begin
  d := begins[0].draw;
  draws[d] := D_FLIGHT;
  bound[d] := begins[0].version;
  for i: 0..DRAWS-1 do
    if i + 1 < beginSize then
      begins[i] := begins[i + 1];
    end;
  end;
  beginSize := beginSize - 1;
  undefine begins[beginSize];
end;

procedure Release(d: Draw);
begin
  for s: Slot do
    binders[bound[d][s]] := binders[bound[d][s]] - 1;
  end;
end;

-- A done releases its binding counts at once and never waits. The draw
-- number stays taken until the fetches accepted before the done have
-- returned, since the fences above are kept by draw.
ruleset d: Draw do
  rule "done"
    draws[d] = D_FLIGHT
  ==>
  begin
    Release(d);
    draws[d] := D_DONE;
  end;

  rule "fences passed"
    draws[d] = D_DONE & !Unreturned(d)
  ==>
  begin
    draws[d] := D_IDLE;
    undefine bound[d];
  end;
end;

-- ----------------------------------------------------------------------------
-- Retire engine
-- ----------------------------------------------------------------------------

-- Both lines lie in one map word, so one retire read sends both decrements.
function ValidLines(v: Version): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for l: Line do
    if map[v][l].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

ruleset v: Version do
  rule "retire"
    state[v] = V_SUPERSEDED & binders[v] = 0 & !HeldByDone(v) &
    !(!isundefined(previous[owner[v]]) & previous[owner[v]] = v &
      AnyPending(owner[v])) &
    eastSize + ValidLines(v) <= EAST
  ==>
  begin
    for l: Line do
      if map[v][l].valid then
        east[eastSize].kind := E_DECREMENT;
        east[eastSize].entry := map[v][l];
        east[eastSize].ahead := riSize;
        undefine east[eastSize].port;
        undefine east[eastSize].draw;
        undefine east[eastSize].seq;
        undefine east[eastSize].expect;
        eastSize := eastSize + 1;
      end;
    end;
    state[v] := V_FREE;
    undefine map[v];
    undefine truth[v];
    undefine binders[v];
    undefine owner[v];
    for s: Slot do
      if !isundefined(previous[s]) then
        if previous[s] = v then
          undefine previous[s];
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Fetch ports and map reads
-- ----------------------------------------------------------------------------

ruleset p: Port; d: Draw; s: Slot; l: Line do
  rule "fetch"
    !quiet & draws[d] = D_FLIGHT & skidSize[p] < SKID &
    FetchesInFlight() < FETCHES
  ==>
  var v: Version;
  begin
    v := bound[d][s];
    skid[p][skidSize[p]].draw := d;
    skid[p][skidSize[p]].version := v;
    skid[p][skidSize[p]].line := l;
    skid[p][skidSize[p]].seq := sent[p];
    skid[p][skidSize[p]].expect := truth[v][l];
    skidSize[p] := skidSize[p] + 1;
    sent[p] := (sent[p] + 1) % 2;
  end;
end;

ruleset p: Port do
  rule "map read"
    skidSize[p] > 0 & eastSize < EAST
  ==>
  var request: Request;
  begin
    request := skid[p][0];
    assert state[request.version] = V_CURRENT |
           state[request.version] = V_SUPERSEDED
           "fetch reads the map row of a retired version";
    east[eastSize].kind := E_FETCH;
    east[eastSize].port := p;
    east[eastSize].draw := request.draw;
    east[eastSize].seq := request.seq;
    east[eastSize].expect := request.expect;
    east[eastSize].entry := map[request.version][request.line];
    undefine east[eastSize].ahead;
    eastSize := eastSize + 1;
    PopSkid(p);
  end;
end;

-- ----------------------------------------------------------------------------
-- Partition
-- ----------------------------------------------------------------------------

-- A freed line goes straight back to the pool. The bitmap and its grant carry
-- no data and nothing else reads them, so they are folded into this step.
procedure Decrement(n: Storage);
begin
  assert count[n] > 0 "decrement of a line with count zero";
  count[n] := count[n] - 1;
  if count[n] = 0 then
    pool[n] := true;
    ForgetIdle();
  end;
end;

rule "count command"
  riSize > 0
==>
var command: CountCommand;
begin
  command := ri[0];
  switch command.op
  case C_INCREMENT:
    assert count[command.line] > 0 "increment of a line with count zero";
    assert count[command.line] < 2*VERSIONS "count overflow";
    count[command.line] := count[command.line] + 1;
  case C_SET:
    assert count[command.line] = 0 & !pool[command.line]
           "set of a line that is not newly taken";
    count[command.line] := 1;
  case C_DECREMENT:
    Decrement(command.line);
  end;
  PopCount();
  for i: 0..EAST-1 do
    if i < eastSize then
      if east[i].kind = E_DECREMENT & east[i].ahead > 0 then
        east[i].ahead := east[i].ahead - 1;
      end;
    end;
  end;
end;

rule "east head"
  eastSize > 0 & (east[0].kind = E_DECREMENT -> east[0].ahead = 0)
==>
var item: East;
var value: Data;
begin
  item := east[0];
  if item.kind = E_FETCH then
    if item.entry.valid then
      assert !pool[item.entry.line]
             "fetch reads a freed storage line";
      assert !isundefined(data[item.entry.line])
             "fetch reads a new line before its merge";
      value := data[item.entry.line];
    else
      value := 0;
    end;

    -- the return path keeps this order and data to the port
    assert item.seq = taken[item.port] "return out of request order";
    assert value = item.expect
           "fetch returns data other than at its draw's bind";
    taken[item.port] := (taken[item.port] + 1) % 2;
  else
    Decrement(item.entry.line);
  end;
  PopEast();
end;

rule "lane merge"
  mqSize > 0
==>
var merge: Merge;
var source: Data;
begin
  merge := mq[0];
  assert !pool[merge.line] "merge into a free line";
  if merge.new then
    if merge.source.valid then
      source := data[merge.source.line];
    else
      source := 0;
    end;
  else
    source := data[merge.line];
  end;
  data[merge.line] := (source + 1) % DATA;
  PopMerge();
  ForgetIdle();
  for i: 0..DRAWS-1 do
    if i < beginSize then
      if begins[i].ahead > 0 then
        begins[i].ahead := begins[i].ahead - 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- slot 0 starts on any version, all being alike
ruleset first: Version do
startstate "reset"
begin
  undefine current;
  undefine previous;
  undefine map;
  undefine truth;
  undefine owner;
  undefine binders;
  undefine bound;
  undefine begins;
  undefine ri;
  undefine mq;
  undefine east;
  undefine skid;
  undefine data;
  for v: Version do
    state[v] := V_FREE;
  end;
  for s: Slot do
    current[s] := first;
    state[first] := V_CURRENT;
    owner[first] := s;
    binders[first] := 0;
    for l: Line do
      map[first][l].valid := false;
      truth[first][l] := 0;
      written[s][l] := false;
      pending[s][l] := false;
    end;
  end;
  for d: Draw do
    draws[d] := D_IDLE;
  end;
  beginSize := 0;
  for n: Storage do
    pool[n] := true;
    count[n] := 0;
  end;
  riSize := 0;
  mqSize := 0;
  eastSize := 0;
  for p: Port do
    skidSize[p] := 0;
    sent[p] := 0;
    taken[p] := 0;
  end;
  quiet := false;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every count equals its references once commands are applied"
  forall n: Storage do Effective(n) = References(n) end;

invariant "a free line is referenced by no version and no fetch"
  forall n: Storage do
    pool[n] ->
      (References(n) = 0 &
       !(exists i: 0..EAST-1 do
           i < eastSize & east[i].kind = E_FETCH &
           east[i].entry.valid & east[i].entry.line = n
         end))
  end;

invariant "a draw in flight binds live versions"
  forall d: Draw do
    draws[d] = D_FLIGHT ->
      forall s: Slot do state[bound[d][s]] != V_FREE end
  end;

function Drained(): boolean;
begin
  return
    riSize = 0 & mqSize = 0 & eastSize = 0 & beginSize = 0 &
    (forall p: Port do skidSize[p] = 0 end) &
    (forall d: Draw do draws[d] = D_IDLE end) &
    (forall v: Version do state[v] != V_SUPERSEDED end) &
    (forall s: Slot do !AnyPending(s) end);
end;

-- Deadlock check: with inputs stopped the block must drain, and only a
-- drained block may stand still. The search reports any other stuck state.
rule "stop inputs"
  !quiet
==>
begin
  quiet := true;
end;

rule "drained"
  quiet & Drained()
==>
begin
end;

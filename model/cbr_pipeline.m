-- ============================================================================
-- cbr_pipeline.m  Slot table, map bank and lane pipeline by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Lines 0, 8 and 32 of slot 0 lie in bank 0 and in lane 0 of partition 0.
-- Lines 0 and 8 share word 2v, and line 32 lies in word 2v+1. Lines are a
-- scalarset whose words are set at reset, so that states that differ only by
-- swapping lines 0 and 8 are searched once.
const
  LINES:          3;
  WORDS:          2;
  VERSIONS:       3;
  STORAGE:        3;
  DRAWS:          1;
  PORTS:          1;
  DATA:           2;
  FETCHES:        2;
  SKID:           2;
  BUFFER:         3;
  COUNTS:         2;
  DECREMENTS:     3;
  MAPOPS:         2;

-- Input budget of one run, enough for every counterexample in the datasheet.
-- Dones are not counted. The budget keeps the cycle-level search finite.
  UPDATES:        3;
  BEGINS:         2;
  REQUESTS:       3;

-- DONE_EARLY 1 lets a done follow its draw's last request, as after the ECO,
-- and 0 holds it until the draw's returns. OFFERED_READ 1 lets a merge read
-- its source in the first lane slot that no fetch and no reservation takes,
-- as the lane scheduler offers it, and 0 reserves every merge read ahead as
-- before the scheduler change. The other switches are rules, all 1 in the
-- checked configuration, and each 0 removes one rule.
  DONE_EARLY:     1;
  OFFERED_READ:   1;
  WHOLE_WORD:     1;
  FREE_HOLD:      1;
  DONE_FENCE:     1;
  DONE_HOLD:      1;
  CANCEL:         1;
  COPY_WAIT:      1;
  INCREMENT_WAIT: 1;
  BIND_WAIT:      1;
  OLD_WRITE_WAIT: 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Line:     scalarset(LINES);
  MapWord:  0..WORDS-1;
  Version:  scalarset(VERSIONS);
  Storage:  scalarset(STORAGE);
  Draw:     scalarset(DRAWS);
  Port:     0..PORTS-1;
  Data:     0..DATA-1;
  Phase:    0..3;
  Seq:      0..1;
  Credit:   0..BUFFER;
  Count:    0..2*VERSIONS;
  Binders:  0..2*DRAWS;
  Pass:     0..PORTS*SKID+3;

  Entry: record
    valid: boolean;
    line:  Storage;
  end;

  Word: array [Line] of Entry;

  VersionState: enum { V_FREE, V_CURRENT, V_SUPERSEDED };
  DrawState:    enum { D_IDLE, D_FLIGHT };

  Request: record
    version: Version;
    line:    Line;
    seq:     Seq;
    expect:  Data;
  end;

  -- fetch between its map read and its storage read
  Fetch: record
    valid:  boolean;
    port:   Port;
    seq:    Seq;
    expect: Data;
    entry:  Entry;
  end;

  CountOp: enum { C_INCREMENT, C_SET, C_DECREMENT };

  CountCommand: record
    valid: boolean;
    op:    CountOp;
    line:  Storage;
  end;

  MergeCommand: record
    valid:  boolean;
    line:   Storage;
    new:    boolean;
    source: Entry;
  end;

  -- B_READ waits for its source read, B_CHAIN for an older entry of its
  -- source line, B_WRITE holds merged data until its write
  BufferState: enum { B_READ, B_CHAIN, B_WRITE };

  BufferEntry: record
    line:   Storage;
    state:  BufferState;
    source: Storage;
    data:   Data;
  end;

  MapOp: record
    version: Version;
    line:    Line;
    entry:   Entry;
  end;

  MapStage: record
    valid: boolean;
    op:    MapOp;
    word:  Word;
  end;

  -- word picked for its read on the next edge
  WordPick: record
    valid: boolean;
    word:  MapWord;
  end;

  -- word read with its version's address, until the bank writes it
  WriteRegister: record
    valid:   boolean;
    version: Version;
    word:    MapWord;
    data:    Word;
  end;

  QueuedBegin: record
    draw:    Draw;
    version: Version;
    ahead:   0..1;
  end;

  UpdateInput: record
    valid: boolean;
    line:  Line;
  end;

  BeginInput: record
    valid: boolean;
    draw:  Draw;
  end;

  FetchInput: record
    valid: boolean;
    draw:  Draw;
    line:  Line;
  end;

  Input: record
    update:    UpdateInput;
    drawBegin: BeginInput;
    fetch:     array [Port] of FetchInput;
    drawDone:  BeginInput;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  phase:      Phase;

  -- inputs still allowed in this run
  updatesLeft:  0..UPDATES;
  beginsLeft:   0..BEGINS;
  requestsLeft: 0..REQUESTS;

  -- ingress registers, and a transfer offered while not ready. An update
  -- is fresh in the cycle after its transfer.
  inUpdate:   UpdateInput;
  inFresh:    boolean;
  inBegin:    BeginInput;
  refused:    boolean;

  -- slot table, and the word of each line, set at reset
  wordOf:     array [Line] of MapWord;
  current:    Version;
  previous:   Version;
  registers:  Word;
  written:    array [Line] of boolean;
  pending:    array [Line] of boolean;
  dirty:      array [MapWord] of boolean;

  -- version allocator and map bank
  vstate:     array [Version] of VersionState;
  binders:    array [Version] of Binders;
  map:        array [Version] of Word;
  truth:      array [Version] of array [Line] of Data;
  pick:       WordPick;
  writeRegister: WriteRegister;

  -- entry writes by read-modify-write, used only with WHOLE_WORD = 0
  mapq:       array [0..MAPOPS-1] of MapOp;
  mapqSize:   0..MAPOPS;
  rmwRead:    MapStage;
  rmwWrite:   MapStage;

  -- pool of granted lines in grant order, merge credits, count queue
  pool:       array [0..STORAGE-1] of Storage;
  poolSize:   0..STORAGE;
  credits:    Credit;
  cq:         array [0..COUNTS-1] of CountCommand;
  cqSize:     0..COUNTS;

  -- draw tracker and retire engine
  draws:      array [Draw] of DrawState;
  bound:      array [Draw] of Version;
  mapFence:   Pass;
  returnFence: Pass;
  doneHold:   boolean;
  bq:         array [0..DRAWS-1] of QueuedBegin;
  bqSize:     0..DRAWS;
  rdq:        array [0..DECREMENTS-1] of Storage;
  rdqSize:    0..DECREMENTS;

  -- fetch ports and pipeline
  portq:      array [Port] of array [0..SKID-1] of Request;
  portqSize:  array [Port] of 0..SKID;
  turn:       Port;
  f1:         Fetch;
  f2:         Fetch;
  f3:         Fetch;
  sent:       array [Port] of Seq;
  taken:      array [Port] of Seq;

  -- partition pins
  riPin:      CountCommand;
  rdPin:      CountCommand;
  mqPin:      MergeCommand;

  -- partition
  count:      array [Storage] of Count;
  freeBit:    array [Storage] of boolean;
  freeDelay:  array [0..1] of Entry;
  sram:       array [Storage] of Data;
  buffer:     array [0..BUFFER-1] of BufferEntry;
  bufferSize: 0..BUFFER;
  reserve:    array [0..3] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function WordOf(l: Line): MapWord;
begin
  return wordOf[l];
end;

function AnyDirty(): boolean;
begin
  return exists w: MapWord do dirty[w] end;
end;

function AnyPending(): boolean;
begin
  return exists l: Line do pending[l] end;
end;

function Idle(n: Storage): boolean;
begin
  return freeBit[n] |
         exists i: 0..STORAGE-1 do i < poolSize & pool[i] = n end;
end;

function MapOps(v: Version): 0..MAPOPS+2;
var k: 0..MAPOPS+2;
begin
  k := 0;
  for i: 0..MAPOPS-1 do
    if i < mapqSize then
      if mapq[i].version = v then
        k := k + 1;
      end;
    end;
  end;
  if rmwRead.valid then
    if rmwRead.op.version = v then
      k := k + 1;
    end;
  end;
  if rmwWrite.valid then
    if rmwWrite.op.version = v then
      k := k + 1;
    end;
  end;
  return k;
end;

-- Line l of version v waits in the write register
function Unwritten(v: Version; l: Line): boolean;
begin
  return writeRegister.valid & writeRegister.version = v &
         writeRegister.word = WordOf(l);
end;

-- Every dirty word is read into the write register on this edge, with the
-- present version's address and registers. The map controller registers the
-- same condition a cycle ahead, with the word of the slot's update of the
-- last edge flagged apart.
function AllRead(): boolean;
begin
  return forall w: MapWord do
    dirty[w] -> (pick.valid & pick.word = w)
  end;
end;

-- A bind of the slot's current version waits until no word of the slot is
-- dirty, picked or in the write register. A bind of a version that the slot
-- has left waits until no word of a superseded version is in the write
-- register.
function BindReady(v: Version): boolean;
begin
  if WHOLE_WORD = 0 & MapOps(v) > 0 then
    return false;
  end;
  if v = current then
    return !AnyDirty() & !pick.valid & !writeRegister.valid;
  end;
  return OLD_WRITE_WAIT = 0 |
         !(writeRegister.valid & writeRegister.version != current);
end;

function Youngest(n: Storage; below: 0..BUFFER): 0..BUFFER;
var k: 0..BUFFER;
begin
  k := BUFFER;
  for i: 0..BUFFER-1 do
    if i < bufferSize & i < below then
      if buffer[i].line = n then
        k := i;
      end;
    end;
  end;
  return k;
end;

function Operations(): 0..2*BUFFER;
var k: 0..2*BUFFER;
begin
  k := 0;
  for i: 0..BUFFER-1 do
    if i < bufferSize then
      if buffer[i].state != B_READ then
        k := k + 1;
      elsif OFFERED_READ = 0 then
        k := k + 2;
      end;
    end;
  end;
  return k;
end;

function InFlight(): 0..PORTS*SKID+3;
var k: 0..PORTS*SKID+3;
begin
  k := 0;
  for p: Port do
    k := k + portqSize[p];
  end;
  if f1.valid then k := k + 1; end;
  if f2.valid then k := k + 1; end;
  if f3.valid then k := k + 1; end;
  return k;
end;

function ValidEntries(v: Version): 0..LINES;
var k: 0..LINES;
begin
  k := 0;
  for l: Line do
    if map[v][l].valid then
      k := k + 1;
    end;
  end;
  return k;
end;

function Retirable(v: Version): boolean;
begin
  if vstate[v] != V_SUPERSEDED then
    return false;
  end;
  if binders[v] > 0 | (DONE_FENCE = 1 & mapFence > 0) then
    return false;
  end;
  if !isundefined(previous) then
    if previous = v & AnyPending() then
      return false;
    end;
  end;
  assert !(writeRegister.valid & writeRegister.version = v)
         "retire reads a row with a word still to be written";
  return rdqSize + ValidEntries(v) <= DECREMENTS;
end;

-- Fences of the last done. Fetches pass both in request order, so counts
-- taken at the done are enough.
procedure PassMapFence();
begin
  if mapFence > 0 then
    mapFence := mapFence - 1;
  end;
end;

procedure PassReturnFence();
begin
  if returnFence > 0 then
    returnFence := returnFence - 1;
  end;
  if returnFence = 0 then
    doneHold := false;
  end;
end;

procedure Release(d: Draw);
begin
  binders[bound[d]] := binders[bound[d]] - 1;
end;

procedure PushCount(op: CountOp; n: Storage);
begin
  assert cqSize < COUNTS "count queue overflow";
  cq[cqSize].valid := true;
  cq[cqSize].op := op;
  cq[cqSize].line := n;
  cqSize := cqSize + 1;
end;

procedure RemoveBuffer(k: 0..BUFFER-1);
begin
  for i: 0..BUFFER-1 do
    if i >= k & i + 1 < bufferSize then
      buffer[i] := buffer[i + 1];
    end;
  end;
  bufferSize := bufferSize - 1;
  undefine buffer[bufferSize];
end;

-- Data of an idle line is forgotten once no merge reads it as a source, so
-- that equal states compare equal.
procedure ForgetIdle();
var reader: boolean;
begin
  for n: Storage do
    if Idle(n) then
      reader := false;
      for i: 0..BUFFER-1 do
        if i < bufferSize then
          if buffer[i].state = B_READ & buffer[i].source = n then
            reader := true;
          end;
        end;
      end;
      if mqPin.valid then
        if mqPin.new & mqPin.source.valid & mqPin.source.line = n then
          reader := true;
        end;
      end;
      if !reader then
        undefine sram[n];
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Partition storage read, lane slot, merge entry, counts and grants
-- ----------------------------------------------------------------------------

-- Line that a fetch sees in buffer entry k. An entry whose source read is
-- still to come is laid over its root's source line as stored, one update
-- for each merge of the chain.
function Overlay(k: 0..BUFFER-1): Data;
var
  i: 0..BUFFER;
  steps: 0..BUFFER;
begin
  i := k;
  steps := 0;
  for j: 0..BUFFER-1 do
    if buffer[i].state = B_CHAIN then
      i := Youngest(buffer[i].source, i);
      assert i < BUFFER "chained merge lost its source";
      steps := steps + 1;
    end;
  end;
  if buffer[i].state = B_WRITE then
    return (buffer[i].data + steps) % DATA;
  end;
  assert !isundefined(sram[buffer[i].source])
         "fetch lays a merge over a source that was never written";
  return (sram[buffer[i].source] + 1 + steps) % DATA;
end;

procedure StorageRead(fetch: Fetch);
var
  value: Data;
  k: 0..BUFFER;
begin
  assert !reserve[0] "fetch meets a reserved lane slot";
  if fetch.entry.valid then
    assert !Idle(fetch.entry.line) "fetch reads a freed storage line";
    k := Youngest(fetch.entry.line, BUFFER);
    if k < BUFFER then
      if OFFERED_READ = 0 then
        assert buffer[k].state = B_WRITE
               "fetch meets a buffer entry before its merge";
      end;
      value := Overlay(k);
    else
      assert !isundefined(sram[fetch.entry.line])
             "fetch reads a line before its merge is held";
      value := sram[fetch.entry.line];
    end;
  else
    value := 0;
  end;

  -- the return path keeps this order and data to the port
  assert fetch.seq = taken[fetch.port] "return out of request order";
  assert value = fetch.expect "fetch returns data other than at its bind";
  taken[fetch.port] := (taken[fetch.port] + 1) % 2;
end;

-- The oldest merge that waits for its source reads it in a free lane slot
procedure OfferedRead();
var k: 0..BUFFER;
begin
  k := BUFFER;
  for i := BUFFER-1 to 0 by -1 do
    if i < bufferSize then
      if buffer[i].state = B_READ then
        k := i;
      end;
    end;
  end;
  if k < BUFFER then
    buffer[k].data := (sram[buffer[k].source] + 1) % DATA;
    buffer[k].state := B_WRITE;
    undefine buffer[k].source;
  end;
end;

procedure LaneSlot();
var k: 0..BUFFER;
begin
  k := BUFFER;
  for i := BUFFER-1 to 0 by -1 do
    if i < bufferSize then
      if buffer[i].state != B_CHAIN then
        k := i;
      end;
    end;
  end;
  if k < BUFFER then
    if buffer[k].state = B_READ then
      buffer[k].data := (sram[buffer[k].source] + 1) % DATA;
      buffer[k].state := B_WRITE;
      undefine buffer[k].source;
    else
      sram[buffer[k].line] := buffer[k].data;
      RemoveBuffer(k);
      credits := credits + 1;
    end;
  end;
end;

procedure MergeEntry();
var
  source: Storage;
  k: 0..BUFFER;
begin
  assert bufferSize < BUFFER "merge without a buffer credit";
  assert !Idle(mqPin.line) "merge into a free line";
  buffer[bufferSize].line := mqPin.line;
  undefine buffer[bufferSize].source;
  undefine buffer[bufferSize].data;
  if mqPin.new & !mqPin.source.valid then
    buffer[bufferSize].state := B_WRITE;
    buffer[bufferSize].data := 1;
  else
    if mqPin.new then
      source := mqPin.source.line;
    else
      source := mqPin.line;
    end;
    k := Youngest(source, BUFFER);
    if k < BUFFER then
      buffer[bufferSize].state := B_CHAIN;
    else
      buffer[bufferSize].state := B_READ;
    end;
    buffer[bufferSize].source := source;
  end;
  bufferSize := bufferSize + 1;
end;

procedure ResolveChains();
var k: 0..BUFFER;
begin
  for i: 0..BUFFER-1 do
    if i < bufferSize then
      if buffer[i].state = B_CHAIN then
        k := Youngest(buffer[i].source, i);
        assert k < BUFFER "chained merge lost its source";
        if buffer[k].state = B_WRITE then
          buffer[i].data := (buffer[k].data + 1) % DATA;
          buffer[i].state := B_WRITE;
          undefine buffer[i].source;
        end;
      end;
    end;
  end;
end;

procedure Decrement(n: Storage);
begin
  assert count[n] > 0 "decrement of a line with count zero";
  count[n] := count[n] - 1;
  if count[n] = 0 then
    if FREE_HOLD = 1 then
      freeDelay[1].valid := true;
      freeDelay[1].line := n;
    else
      freeBit[n] := true;
    end;
  end;
end;

procedure CountStage();
begin
  assert !(riPin.valid & rdPin.valid) "ri and rd at the pins in one cycle";
  if riPin.valid then
    switch riPin.op
    case C_INCREMENT:
      assert count[riPin.line] > 0 "increment of a line with count zero";
      assert count[riPin.line] < 2*VERSIONS "count overflow";
      count[riPin.line] := count[riPin.line] + 1;
    case C_SET:
      assert count[riPin.line] = 0 & !Idle(riPin.line)
             "set of a line that is not newly taken";
      count[riPin.line] := 1;
    case C_DECREMENT:
      Decrement(riPin.line);
    end;
  end;
  if rdPin.valid then
    Decrement(rdPin.line);
  end;
end;

-- A freed line reaches the pool on the next edge. Frees come one a cycle at
-- most, so the bitmap's find-first choice never has two candidates.
procedure GrantStage();
begin
  for n: Storage do
    if freeBit[n] then
      freeBit[n] := false;
      pool[poolSize] := n;
      poolSize := poolSize + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Map bank
-- ----------------------------------------------------------------------------

-- Entry writes of the WHOLE_WORD = 0 variant: read the word, modify it in the
-- next cycle, write it when the bank is next idle. A second read may issue
-- while the first write waits, which is the hazard the registers remove.
procedure EntryWrites(var busy: boolean);
begin
  if !busy & rmwWrite.valid then
    for k: Line do
      if WordOf(k) = WordOf(rmwWrite.op.line) then
        map[rmwWrite.op.version][k] := rmwWrite.word[k];
      end;
    end;
    undefine rmwWrite;
    rmwWrite.valid := false;
    busy := true;
  end;
  if !rmwWrite.valid & rmwRead.valid then
    rmwWrite := rmwRead;
    rmwWrite.word[rmwRead.op.line] := rmwRead.op.entry;
    undefine rmwRead;
    rmwRead.valid := false;
  end;
  if !busy & !rmwRead.valid & mapqSize > 0 then
    rmwRead.valid := true;
    rmwRead.op := mapq[0];
    rmwRead.word := map[mapq[0].version];
    for i: 0..MAPOPS-2 do
      if i + 1 < mapqSize then
        mapq[i] := mapq[i + 1];
      end;
    end;
    mapqSize := mapqSize - 1;
    undefine mapq[mapqSize];
    busy := true;
  end;
end;

procedure RetireRead(var busy: boolean);
var done: boolean;
begin
  done := busy;
  for v: Version do
    if !done & Retirable(v) then
      for l: Line do
        if map[v][l].valid then
          rdq[rdqSize] := map[v][l].line;
          rdqSize := rdqSize + 1;
        end;
      end;
      vstate[v] := V_FREE;
      undefine map[v];
      undefine truth[v];
      undefine binders[v];
      if !isundefined(previous) then
        if previous = v then
          undefine previous;
        end;
      end;
      done := true;
      busy := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Count channel, ri in three phases of four and rd in the fourth
-- ----------------------------------------------------------------------------

procedure CountIssue(next: Phase);
var done: boolean;
begin
  undefine riPin;
  riPin.valid := false;
  undefine rdPin;
  rdPin.valid := false;
  if next = 0 then
    if rdqSize > 0 then
      rdPin.valid := true;
      rdPin.op := C_DECREMENT;
      rdPin.line := rdq[0];
      for i: 0..DECREMENTS-2 do
        if i + 1 < rdqSize then
          rdq[i] := rdq[i + 1];
        end;
      end;
      rdqSize := rdqSize - 1;
      undefine rdq[rdqSize];
    end;
  elsif cqSize > 0 then
    riPin := cq[0];
    for i: 0..COUNTS-2 do
      if i + 1 < cqSize then
        cq[i] := cq[i + 1];
      end;
    end;
    cqSize := cqSize - 1;
    undefine cq[cqSize];
  else
    done := false;
    for l: Line do
      if !done & pending[l] then
        riPin.valid := true;
        riPin.op := C_INCREMENT;
        riPin.line := registers[l].line;
        pending[l] := false;
        done := true;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slot table
-- ----------------------------------------------------------------------------

function AnyFree(): boolean;
begin
  return exists v: Version do vstate[v] = V_FREE end;
end;

procedure SlotTable(oldPool: 0..STORAGE; oldCredit: Credit; allRead: boolean);
var
  copy:  boolean;
  fresh: boolean;
  ready: boolean;
  need:  0..2;
  free:  Version;
  line:  Storage;
  old:   Entry;
  l:     Line;
begin
  l := inUpdate.line;
  copy := binders[current] > 0 | doneHold;
  ready := true;
  if copy then
    if !AnyFree() then
      ready := false;
    end;
    if COPY_WAIT = 1 & (!allRead | (WHOLE_WORD = 0 & MapOps(current) > 0)) then
      ready := false;
    end;
    if INCREMENT_WAIT = 1 & AnyPending() then
      ready := false;
    end;
  end;
  fresh := copy | !written[l];
  need := 0;
  if fresh then
    if oldPool = 0 then
      ready := false;
    end;
    need := 1;
    if registers[l].valid then
      if !(CANCEL = 1 & (copy | pending[l])) then
        need := 2;
      end;
    end;
  end;
  if cqSize + need > COUNTS | oldCredit = 0 then
    ready := false;
  end;
  if WHOLE_WORD = 0 & fresh & mapqSize = MAPOPS then
    ready := false;
  end;
  if !ready then
    return;
  end;

  -- new version on a bound slot. Free versions differ only by name.
  if copy then
    for v: Version do
      if vstate[v] = V_FREE then
        free := v;
      end;
    end;
    previous := current;
    doneHold := false;
    vstate[current] := V_SUPERSEDED;
    vstate[free] := V_CURRENT;
    binders[free] := 0;
    truth[free] := truth[current];
    for k: Line do
      written[k] := false;
      pending[k] := registers[k].valid;
    end;
    for w: MapWord do
      dirty[w] := true;
    end;
    current := free;
  end;

  if !fresh then

    -- merge in place
    mqPin.valid := true;
    mqPin.line := registers[l].line;
    mqPin.new := false;
    undefine mqPin.source;
  else

    -- new storage line, the replaced one released or its increment cancelled
    old := registers[l];
    line := pool[0];
    for i: 0..STORAGE-2 do
      if i + 1 < poolSize then
        pool[i] := pool[i + 1];
      end;
    end;
    poolSize := poolSize - 1;
    undefine pool[poolSize];
    PushCount(C_SET, line);
    mqPin.valid := true;
    mqPin.line := line;
    mqPin.new := true;
    mqPin.source := old;
    if old.valid then
      if CANCEL = 1 & pending[l] then
        pending[l] := false;
      else
        PushCount(C_DECREMENT, old.line);
      end;
    end;
    registers[l].valid := true;
    registers[l].line := line;
    written[l] := true;
    if WHOLE_WORD = 1 then
      dirty[WordOf(l)] := true;
    else
      mapq[mapqSize].version := current;
      mapq[mapqSize].line := l;
      mapq[mapqSize].entry := registers[l];
      mapqSize := mapqSize + 1;
    end;
  end;
  assert binders[current] = 0 "update changes a version that a begin has bound";
  credits := credits - 1;
  truth[current][l] := (truth[current][l] + 1) % DATA;
  undefine inUpdate;
  inUpdate.valid := false;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure Step(input: Input);
var
  next:      Phase;
  oldPool:   0..STORAGE;
  oldCredit: Credit;
  allRead:   boolean;
  nextPick:  0..WORDS;
  lane:      boolean;
  held:      0..1;
  busy:      boolean;
  winner:    0..PORTS;
  request:   Request;
  entry:     Entry;
  newBegin:  boolean;
  d:         Draw;
begin
  next := (phase + 1) % 4;
  oldPool := poolSize;
  oldCredit := credits;
  allRead := AllRead();
  lane := reserve[3];
  held := 0;

  -- word pick of this cycle. A fresh update's word is picked while the bank
  -- is idle and no other word is dirty, so that it is read on the next edge
  -- with the update in it. The pick does not wait for the update to go.
  nextPick := WORDS;
  if !pick.valid & !writeRegister.valid then
    if WHOLE_WORD = 1 & inUpdate.valid & inFresh &
       (forall w: MapWord do dirty[w] -> w = WordOf(inUpdate.line) end) then
      nextPick := WordOf(inUpdate.line);
    else
      for w := WORDS-1 to 0 by -1 do
        if dirty[w] then
          nextPick := w;
        end;
      end;
    end;
  end;
  inFresh := false;

  -- storage read, three cycles after the map read
  if f3.valid then
    StorageRead(f3);
    PassReturnFence();
  end;

  -- lane slot, offered read, merge entry, reservation four cycles ahead
  if reserve[0] then
    LaneSlot();
  elsif OFFERED_READ = 1 & !(f3.valid & f3.entry.valid) then
    OfferedRead();
  end;
  if mqPin.valid then
    MergeEntry();
    held := 1;
  end;
  undefine mqPin;
  mqPin.valid := false;
  ResolveChains();
  reserve[0] := reserve[1];
  reserve[1] := reserve[2];
  reserve[2] := reserve[3];
  reserve[3] := Operations() >
                (reserve[0] ? 1 : 0) + (reserve[1] ? 1 : 0) + (reserve[2] ? 1 : 0);

  -- counts and grants. A zero-count line reaches the bitmap two cycles
  -- late, when every fetch that was ahead of its decrement has read it.
  GrantStage();
  if freeDelay[0].valid then
    freeBit[freeDelay[0].line] := true;
  end;
  freeDelay[0] := freeDelay[1];
  undefine freeDelay[1];
  freeDelay[1].valid := false;
  CountStage();

  -- fetch arbitration, one fetch a cycle to the partition and none into a
  -- reserved lane slot
  f3 := f2;
  f2 := f1;
  undefine f1;
  f1.valid := false;
  winner := PORTS;
  if !lane then
    if portqSize[turn] > 0 then
      winner := turn;
    else
      for p: Port do
        if portqSize[p] > 0 then
          winner := p;
        end;
      end;
    end;
  end;

  -- map read
  busy := false;
  if winner < PORTS then
    request := portq[winner][0];
    assert vstate[request.version] != V_FREE
           "fetch reads the map row of a retired version";
    assert !isundefined(map[request.version][request.line].valid)
           "fetch reads a map word that was never written";
    entry := map[request.version][request.line];
    if Unwritten(request.version, request.line) then
      assert writeRegister.data[request.line].valid = entry.valid &
             (entry.valid -> writeRegister.data[request.line].line = entry.line)
             "fetch reads a map word before its write";
    end;
    f1.valid := true;
    f1.port := winner;
    f1.seq := request.seq;
    f1.expect := request.expect;
    f1.entry := entry;
    portq[winner][0] := portq[winner][1];
    portqSize[winner] := portqSize[winner] - 1;
    undefine portq[winner][portqSize[winner]];
    turn := (winner + 1) % PORTS;
    PassMapFence();
    busy := true;
  end;

  -- idle bank cycle for the write register, entry writes and retire reads
  if !busy & writeRegister.valid then
    assert vstate[writeRegister.version] != V_FREE
           "word write into the row of a retired version";
    for k: Line do
      if WordOf(k) = writeRegister.word then
        map[writeRegister.version][k] := writeRegister.data[k];
      end;
    end;
    undefine writeRegister;
    writeRegister.valid := false;
    busy := true;
  end;

  -- word read of the last pick, which cleans the word. An update on this
  -- edge makes it dirty again.
  if pick.valid then
    assert !writeRegister.valid "word read into a full write register";
    writeRegister.valid := true;
    writeRegister.version := current;
    writeRegister.word := pick.word;
    for k: Line do
      if WordOf(k) = pick.word then
        writeRegister.data[k] := registers[k];
      end;
    end;
    dirty[pick.word] := false;
  end;
  undefine pick;
  pick.valid := false;
  if nextPick < WORDS then
    pick.valid := true;
    pick.word := nextPick;
  end;
  if WHOLE_WORD = 0 then
    EntryWrites(busy);
  end;
  RetireRead(busy);

  -- count issue, then the slot table sees what was sent this cycle
  CountIssue(next);
  if inUpdate.valid then
    SlotTable(oldPool, oldCredit, allRead);
  end;

  -- begin, after an update of the same edge
  newBegin := false;
  if inBegin.valid & !inUpdate.valid then
    bq[bqSize].draw := inBegin.draw;
    bq[bqSize].version := current;
    binders[current] := binders[current] + 1;
    bqSize := bqSize + 1;
    undefine inBegin;
    inBegin.valid := false;
    newBegin := true;
  end;

  -- merges issued before each begin, until held in the buffer
  for i: 0..DRAWS-1 do
    if i < bqSize & !(newBegin & i + 1 = bqSize) then
      if bq[i].ahead > held then
        bq[i].ahead := bq[i].ahead - held;
      else
        bq[i].ahead := 0;
      end;
    end;
  end;
  if newBegin then
    bq[bqSize - 1].ahead := (BIND_WAIT = 1 & mqPin.valid) ? 1 : 0;
  end;

  -- bind
  if bqSize > 0 then
    if draws[bq[0].draw] = D_IDLE & bq[0].ahead = 0 &
       BindReady(bq[0].version) & !(newBegin & bqSize = 1) then
      d := bq[0].draw;
      draws[d] := D_FLIGHT;
      bound[d] := bq[0].version;
      for i: 0..DRAWS-1 do
        if i + 1 < bqSize then
          bq[i] := bq[i + 1];
        end;
      end;
      bqSize := bqSize - 1;
      undefine bq[bqSize];
    end;
  end;

  -- done port, which never waits. Fetches accepted before it set the fences.
  if input.drawDone.valid then
    d := input.drawDone.draw;
    mapFence := 0;
    for p: Port do
      mapFence := mapFence + portqSize[p];
    end;
    returnFence := InFlight();
    if DONE_HOLD = 1 & returnFence > 0 & bound[d] = current then
      doneHold := true;
    end;
    Release(d);
    draws[d] := D_IDLE;
    undefine bound[d];
  end;

  -- fetch ports
  for p: Port do
    if input.fetch[p].valid then
      request.version := bound[input.fetch[p].draw];
      request.line := input.fetch[p].line;
      request.seq := sent[p];
      request.expect := truth[request.version][request.line];
      portq[p][portqSize[p]] := request;
      portqSize[p] := portqSize[p] + 1;
      sent[p] := (sent[p] + 1) % 2;
      requestsLeft := requestsLeft - 1;
    end;
  end;

  -- update and begin ports, ready when their registers empty this cycle
  if input.update.valid | input.drawBegin.valid then
    if inUpdate.valid | inBegin.valid then
      refused := true;
    end;
  end;
  if input.update.valid then
    inUpdate := input.update;
    inFresh := true;
    updatesLeft := updatesLeft - 1;
  end;
  if input.drawBegin.valid then
    inBegin := input.drawBegin;
    beginsLeft := beginsLeft - 1;
  end;

  phase := next;
  ForgetIdle();
end;

-- ----------------------------------------------------------------------------
-- Inputs, at most one event a cycle besides the two same-edge pairs
-- ----------------------------------------------------------------------------

function Queued(d: Draw): boolean;
begin
  return exists i: 0..DRAWS-1 do i < bqSize & bq[i].draw = d end |
         (inBegin.valid & inBegin.draw = d);
end;

function CanFetch(p: Port; d: Draw): boolean;
begin
  return draws[d] = D_FLIGHT & portqSize[p] < SKID & InFlight() < FETCHES &
         requestsLeft > 0;
end;

procedure NoInput(var input: Input);
begin
  undefine input;
  input.update.valid := false;
  input.drawBegin.valid := false;
  for p: Port do
    input.fetch[p].valid := false;
  end;
  input.drawDone.valid := false;
end;

rule "idle"
  true
==>
var input: Input;
begin
  NoInput(input);
  Step(input);
end;

ruleset l: Line do
  rule "update"
    updatesLeft > 0
  ==>
  var input: Input;
  begin
    NoInput(input);
    input.update.valid := true;
    input.update.line := l;
    Step(input);
  end;
end;

ruleset d: Draw do
  rule "begin"
    draws[d] = D_IDLE & !Queued(d) & beginsLeft > 0
  ==>
  var input: Input;
  begin
    NoInput(input);
    input.drawBegin.valid := true;
    input.drawBegin.draw := d;
    Step(input);
  end;
end;

ruleset l: Line; d: Draw do
  rule "update and begin on one edge"
    draws[d] = D_IDLE & !Queued(d) & beginsLeft > 0 & updatesLeft > 0
  ==>
  var input: Input;
  begin
    NoInput(input);
    input.update.valid := true;
    input.update.line := l;
    input.drawBegin.valid := true;
    input.drawBegin.draw := d;
    Step(input);
  end;
end;

ruleset p: Port; d: Draw; l: Line do
  rule "fetch"
    CanFetch(p, d)
  ==>
  var input: Input;
  begin
    NoInput(input);
    input.fetch[p].valid := true;
    input.fetch[p].draw := d;
    input.fetch[p].line := l;
    Step(input);
  end;
end;

ruleset p0: Port; d0: Draw; l0: Line; p1: Port; d1: Draw; l1: Line do
  rule "fetch on both ports"
    p0 < p1 & CanFetch(p0, d0) & CanFetch(p1, d1) & InFlight() + 2 <= FETCHES
  ==>
  var input: Input;
  begin
    NoInput(input);
    input.fetch[p0].valid := true;
    input.fetch[p0].draw := d0;
    input.fetch[p0].line := l0;
    input.fetch[p1].valid := true;
    input.fetch[p1].draw := d1;
    input.fetch[p1].line := l1;
    Step(input);
  end;
end;

ruleset d: Draw do
  rule "done"
    draws[d] = D_FLIGHT & (DONE_EARLY = 1 | InFlight() = 0)
  ==>
  var input: Input;
  begin
    NoInput(input);
    input.drawDone.valid := true;
    input.drawDone.draw := d;
    Step(input);
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- The initial version's map word counts as unwritten, so no bind is given
-- until the map controller has written it.
startstate "reset"
var words: 0..LINES;
begin
  undefine previous;
  undefine map;
  undefine truth;
  undefine binders;
  undefine mapq;
  undefine rmwRead;
  undefine rmwWrite;
  undefine cq;
  undefine bound;
  undefine bq;
  undefine rdq;
  undefine portq;
  undefine f1;
  undefine f2;
  undefine f3;
  undefine riPin;
  undefine rdPin;
  undefine mqPin;
  undefine pool;
  undefine sram;
  undefine buffer;
  undefine inUpdate;
  undefine inBegin;
  undefine pick;
  undefine writeRegister;
  pick.valid := false;
  writeRegister.valid := false;
  inFresh := false;
  phase := 0;
  refused := false;
  updatesLeft := UPDATES;
  beginsLeft := BEGINS;
  requestsLeft := REQUESTS;
  inUpdate.valid := false;
  inBegin.valid := false;
  undefine current;
  for v: Version do
    vstate[v] := V_FREE;
    if isundefined(current) then
      current := v;
    end;
  end;
  vstate[current] := V_CURRENT;
  binders[current] := 0;
  words := 0;
  for l: Line do
    wordOf[l] := (words < 2) ? 0 : 1;
    words := words + 1;
  end;
  for l: Line do
    registers[l].valid := false;
    undefine registers[l].line;
    written[l] := false;
    pending[l] := false;
    truth[current][l] := 0;
  end;
  for w: MapWord do
    dirty[w] := true;
  end;
  mapqSize := 0;
  rmwRead.valid := false;
  rmwWrite.valid := false;
  poolSize := 0;
  for n: Storage do
    pool[poolSize] := n;
    poolSize := poolSize + 1;
    freeBit[n] := false;
    count[n] := 0;
  end;
  credits := BUFFER;
  cqSize := 0;
  for d: Draw do
    draws[d] := D_IDLE;
  end;
  bqSize := 0;
  rdqSize := 0;
  for p: Port do
    portqSize[p] := 0;
    sent[p] := 0;
    taken[p] := 0;
  end;
  turn := 0;
  mapFence := 0;
  returnFence := 0;
  doneHold := false;
  for k: 0..1 do
    undefine freeDelay[k];
    freeDelay[k].valid := false;
  end;
  f1.valid := false;
  f2.valid := false;
  f3.valid := false;
  riPin.valid := false;
  rdPin.valid := false;
  mqPin.valid := false;
  bufferSize := 0;
  for k: 0..3 do
    reserve[k] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- The sender offers a transfer in any cycle, and a cycle in which the ingress
-- could not take it is dropped from the search.
assume "update and begin transfer only when ready"
  !refused;

function Holds(v: Version; l: Line; n: Storage): boolean;
begin
  if vstate[v] = V_FREE then
    return false;
  end;
  if v = current then
    return registers[l].valid & registers[l].line = n;
  end;
  if Unwritten(v, l) then
    return writeRegister.data[l].valid & writeRegister.data[l].line = n;
  end;
  if isundefined(map[v][l].valid) then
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

function Delta(c: CountCommand; n: Storage): -1..1;
begin
  if !c.valid then
    return 0;
  end;
  if c.line != n then
    return 0;
  end;
  if c.op = C_DECREMENT then
    return -1;
  end;
  return 1;
end;

-- count once every command sent or still owed is applied
function Effective(n: Storage): -8..16;
var e: -8..16;
begin
  e := count[n] + Delta(riPin, n) + Delta(rdPin, n);
  for i: 0..COUNTS-1 do
    if i < cqSize then
      e := e + Delta(cq[i], n);
    end;
  end;
  for i: 0..DECREMENTS-1 do
    if i < rdqSize then
      if rdq[i] = n then
        e := e - 1;
      end;
    end;
  end;
  for l: Line do
    if pending[l] then
      if registers[l].line = n then
        e := e + 1;
      end;
    end;
  end;
  return e;
end;

invariant "every count equals its references once commands are applied"
  forall n: Storage do Effective(n) = References(n) end;

invariant "a free line is referenced by no version and no fetch"
  forall n: Storage do
    Idle(n) ->
      (References(n) = 0 &
       !(f1.valid & f1.entry.valid & f1.entry.line = n) &
       !(f2.valid & f2.entry.valid & f2.entry.line = n) &
       !(f3.valid & f3.entry.valid & f3.entry.line = n))
  end;

-- A clean word of the current version is in the map or in the write register
invariant "a written map word equals the slot registers"
  forall l: Line do
    (!dirty[WordOf(l)] & (WHOLE_WORD = 1 | MapOps(current) = 0)) ->
      (Unwritten(current, l) ->
        (writeRegister.data[l].valid = registers[l].valid &
         (registers[l].valid -> writeRegister.data[l].line = registers[l].line))) &
      (!Unwritten(current, l) ->
        (!isundefined(map[current][l].valid) &
         map[current][l].valid = registers[l].valid &
         (registers[l].valid -> map[current][l].line = registers[l].line)))
  end;

-- Deadlock check: from every state the block can drain, with no input or
-- with dones only.
function Drained(): boolean;
begin
  return
    !inUpdate.valid & !inBegin.valid & bqSize = 0 & cqSize = 0 &
    rdqSize = 0 & mapqSize = 0 & !rmwRead.valid & !rmwWrite.valid &
    !riPin.valid & !rdPin.valid & !mqPin.valid & bufferSize = 0 &
    InFlight() = 0 & !AnyPending() & !AnyDirty() & !doneHold &
    !pick.valid & !writeRegister.valid &
    !freeDelay[0].valid & !freeDelay[1].valid &
    (forall d: Draw do draws[d] = D_IDLE end) &
    (forall v: Version do vstate[v] != V_SUPERSEDED end) &
    (forall k: 0..3 do !reserve[k] end);
end;

liveness "the block can drain"
  Drained();

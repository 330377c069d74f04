const
  NUM_LINES: 3;
  NUM_REQUESTS: 3;
  REPLAY_DEPTH: 2;
  MISS_DEPTH: 4;
  FILL_DEPTH: 2;
  EVICT_JOBS: 2;
  NUM_INJECTIONS: 1;

  -- rule selection, all false in the checked model
  BUG_NO_EVICT_REPLAY: false;
  OLD_EVICT_WAKE: false;
  OLD_MISS_WITHOUT_ALLOCATION: false;
  OLD_FILL_WITHOUT_ERR: false;

  -- data values: memory, dirty lines present at start, writes, corrupted word
  DIRTY_BASE: 2 * NUM_LINES;
  WRITE_BASE: 4 * NUM_LINES;
  GARBAGE: WRITE_BASE + NUM_REQUESTS;

  NO_WAY: 2;

type
  Way: 0..1;
  WayOrNone: 0..NO_WAY;
  Sector: 0..1;
  Line: 0..NUM_LINES - 1;
  RequestId: 0..NUM_REQUESTS - 1;
  RequestCount: 0..NUM_REQUESTS;
  Value: 0..GARBAGE;

  SectorState: enum { INVALID, PENDING, CLEAN, DIRTY };
  RequestKind: enum { READ, WRITE_FULL, WRITE_PARTIAL };
  MissKind: enum { READ_MISS, WRITE_MISS, EVICT };
  Reason: enum { WAIT_ORDER, WAIT_EVICT, WAIT_FILL, WAIT_WAY };
  Outcome: enum { REPLAY_ORDER, REPLAY_EVICT, REPLAY_FILL, REPLAY_WAY,
                  HIT, SECTOR_MISS, LINE_MISS, MISS_NO_ALLOCATE };

  -- poison marks the upper word, which partial writes never cover
  Data: record
    lo: Value;
    hi: Value;
    poison: boolean;
  end;

  Reference: record
    lo: Value;
    hi: Value;
  end;

  Request: record
    kind: RequestKind;
    line: Line;
    sector: Sector;
    id: RequestId;
  end;

  ReplayEntry: record
    request: Request;
    reason: Reason;
    ready: boolean;
  end;

  -- victim is not sent, it only feeds the order check
  MissEntry: record
    kind: MissKind;
    line: Line;
    sector: Sector;
    way: Way;
    id: RequestId;
    data: Data;
    partial: boolean;
    allocate: boolean;
    victim: Line;
  end;

  Fill: record
    line: Line;
    sector: Sector;
    way: Way;
    id: RequestId;
    data: Data;
    dirty: boolean;
    allocate: boolean;
  end;

  EvictJob: record
    way: Way;
    sector: Sector;
    line: Line;
    data: Data;
    miss: MissEntry;
  end;

var
  -- slice
  tagOf: array[Way] of Line;
  state: array[Way] of array[Sector] of SectorState;
  store: array[Way] of array[Sector] of Data;
  replay: array[0..REPLAY_DEPTH - 1] of ReplayEntry;
  replayCount: 0..REPLAY_DEPTH;
  jobs: array[0..EVICT_JOBS - 1] of EvictJob;
  jobCount: 0..EVICT_JOBS;
  injectArmed: boolean;
  injections: 0..NUM_INJECTIONS;

  -- miss channel, fill channel and miss controller
  missFifo: array[0..MISS_DEPTH - 1] of MissEntry;
  missCount: 0..MISS_DEPTH;
  missReserved: 0..MISS_DEPTH;
  fills: array[0..FILL_DEPTH - 1] of Fill;
  fillCount: 0..FILL_DEPTH;
  open: array[RequestId] of Fill;
  memory: array[Line] of array[Sector] of Data;

  -- crossbar and checks
  accepted: RequestCount;
  answered: array[RequestId] of boolean;
  reference: array[Line] of array[Sector] of Reference;
  expected: array[RequestId] of Reference;
  kindOf: array[RequestId] of RequestKind;
  evictsOwed: array[Line] of 0..4;


function WriteValue(id: RequestId): Value;
begin
  return WRITE_BASE + id;
end;

function WayValid(w: Way): boolean;
begin
  return exists s: Sector do state[w][s] != INVALID endexists;
end;

function WayPending(w: Way): boolean;
begin
  return exists s: Sector do state[w][s] = PENDING endexists;
end;

function HitWay(line: Line): WayOrNone;
begin
  for w: Way do
    if WayValid(w) then
      if tagOf[w] = line then
        return w;
      endif;
    endif;
  endfor;
  return NO_WAY;
end;

function ReplayHolds(line: Line; sector: Sector): boolean;
begin
  for i: 0..REPLAY_DEPTH - 1 do
    if i < replayCount then
      if replay[i].request.line = line & replay[i].request.sector = sector then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function EvictWaiting(line: Line): boolean;
begin
  for i: 0..EVICT_JOBS - 1 do
    if i < jobCount then
      if jobs[i].line = line then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function Classify(request: Request; fromReplay: boolean): Outcome;
var
  hit: WayOrNone;
begin
  if !fromReplay & ReplayHolds(request.line, request.sector) then
    return REPLAY_ORDER;
  endif;

  if !BUG_NO_EVICT_REPLAY & EvictWaiting(request.line) then
    return REPLAY_EVICT;
  endif;

  hit := HitWay(request.line);
  if hit != NO_WAY then
    switch state[hit][request.sector]
    case PENDING:
      return REPLAY_FILL;
    case INVALID:
      return SECTOR_MISS;
    else
      return HIT;
    endswitch;
  endif;

  if forall w: Way do WayPending(w) endforall then
    if OLD_MISS_WITHOUT_ALLOCATION then
      return MISS_NO_ALLOCATE;
    endif;
    return REPLAY_WAY;
  endif;

  return LINE_MISS;
end;

function MissFree(): 0..MISS_DEPTH;
begin
  return MISS_DEPTH - missCount - missReserved;
end;

-- the victim ruleset index only matters for a line miss
function VictimChoice(request: Request; fromReplay: boolean; victim: Way): boolean;
begin
  if Classify(request, fromReplay) = LINE_MISS then
    return !WayPending(victim);
  endif;
  return victim = 0;
end;

function MissesInFlight(line: Line; sector: Sector): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for i: 0..MISS_DEPTH - 1 do
    if i < missCount then
      if missFifo[i].kind != EVICT & missFifo[i].line = line & missFifo[i].sector = sector then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: 0..EVICT_JOBS - 1 do
    if i < jobCount then
      if jobs[i].miss.line = line & jobs[i].miss.sector = sector then
        n := n + 1;
      endif;
    endif;
  endfor;
  for id: RequestId do
    if !isundefined(open[id].id) then
      if open[id].line = line & open[id].sector = sector then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: 0..FILL_DEPTH - 1 do
    if i < fillCount then
      if fills[i].line = line & fills[i].sector = sector then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure PushMiss(entry: MissEntry);
begin
  assert missCount < MISS_DEPTH "miss buffer overflow";
  missFifo[missCount] := entry;
  missCount := missCount + 1;
end;

procedure Respond(id: RequestId; data: Data; err: boolean);
begin
  assert id < accepted & !answered[id] "response to a request that is not outstanding";
  answered[id] := true;

  if kindOf[id] = READ then
    assert data.lo = expected[id].lo "read returned stale data";
    assert err | data.hi = expected[id].hi "read returned stale or corrupted data without err";
  endif;
  undefine expected[id];
  undefine kindOf[id];
end;

-- error injection corrupts the next sector written
procedure StoreSector(w: Way; s: Sector; data: Data);
begin
  store[w][s] := data;
  if injectArmed then
    store[w][s].hi := GARBAGE;
    store[w][s].poison := true;
    injectArmed := false;
  endif;
end;

procedure AddReplay(request: Request; reason: Reason; fromReplay: boolean);
begin
  if fromReplay then
    replay[0].reason := reason;
    replay[0].ready := reason = WAIT_ORDER;
  else
    assert replayCount < REPLAY_DEPTH "replay buffer overflow";
    replay[replayCount].request := request;
    replay[replayCount].reason := reason;
    replay[replayCount].ready := reason = WAIT_ORDER;
    replayCount := replayCount + 1;
  endif;
end;

procedure PopReplay();
begin
  for i: 0..REPLAY_DEPTH - 2 do
    replay[i] := replay[i + 1];
  endfor;
  replayCount := replayCount - 1;
  undefine replay[replayCount];
end;

procedure BuildMiss(var entry: MissEntry; request: Request; w: Way);
begin
  undefine entry;
  entry.line := request.line;
  entry.sector := request.sector;
  entry.way := w;
  entry.id := request.id;
  entry.allocate := true;
  if request.kind = READ then
    entry.kind := READ_MISS;
  else
    entry.kind := WRITE_MISS;
    entry.partial := request.kind = WRITE_PARTIAL;
    entry.data.lo := WriteValue(request.id);
    entry.data.hi := WriteValue(request.id);
    entry.data.poison := false;
  endif;
end;

procedure Hit(request: Request; w: Way);
var
  data: Data;
begin
  data := store[w][request.sector];
  switch request.kind
  case READ:
    Respond(request.id, data, data.poison);
  case WRITE_FULL:
    data.lo := WriteValue(request.id);
    data.hi := WriteValue(request.id);
    data.poison := false;
    StoreSector(w, request.sector, data);
    state[w][request.sector] := DIRTY;
    Respond(request.id, data, false);
  case WRITE_PARTIAL:
    -- the uncovered word keeps its poison code
    data.lo := WriteValue(request.id);
    StoreSector(w, request.sector, data);
    state[w][request.sector] := DIRTY;
    Respond(request.id, data, data.poison);
  endswitch;
end;

procedure SectorMiss(request: Request; w: Way);
var
  entry: MissEntry;
begin
  state[w][request.sector] := PENDING;
  undefine store[w][request.sector];
  BuildMiss(entry, request, w);
  PushMiss(entry);
end;

-- the first dirty sector goes out in the request's own data slot, the
-- other one by an evict read later, with the miss written behind it
procedure LineMiss(request: Request; w: Way);
var
  entry: MissEntry;
  beat: MissEntry;
  old: Line;
  dirtyCount: 0..2;
  deferred: boolean;
begin
  assert !WayPending(w) "victim way has a pending sector";
  BuildMiss(entry, request, w);
  dirtyCount := 0;
  deferred := false;

  if WayValid(w) then
    old := tagOf[w];
    for s: Sector do
      if state[w][s] = DIRTY then
        evictsOwed[old] := evictsOwed[old] + 1;
        entry.victim := old;
        undefine beat;
        beat.kind := EVICT;
        beat.line := old;
        beat.sector := s;
        beat.way := w;
        beat.data := store[w][s];
        beat.allocate := false;
        if dirtyCount = 0 then
          PushMiss(beat);
        else
          assert jobCount < EVICT_JOBS "too many evict reads waiting";
          jobs[jobCount].way := w;
          jobs[jobCount].sector := s;
          jobs[jobCount].line := old;
          jobs[jobCount].data := store[w][s];
          deferred := true;
        endif;
        dirtyCount := dirtyCount + 1;
      endif;
    endfor;
  endif;

  tagOf[w] := request.line;
  for s: Sector do
    state[w][s] := INVALID;
    undefine store[w][s];
  endfor;
  state[w][request.sector] := PENDING;

  if deferred then
    jobs[jobCount].miss := entry;
    jobCount := jobCount + 1;
    missReserved := missReserved + 1;
  else
    PushMiss(entry);
  endif;
end;

procedure MissNoAllocate(request: Request);
var
  entry: MissEntry;
begin
  BuildMiss(entry, request, 0);
  entry.allocate := false;
  PushMiss(entry);
end;

procedure Execute(request: Request; fromReplay: boolean; victim: Way);
var
  outcome: Outcome;
  hit: WayOrNone;
begin
  outcome := Classify(request, fromReplay);
  hit := HitWay(request.line);

  switch outcome
  case REPLAY_ORDER:
    AddReplay(request, WAIT_ORDER, fromReplay);
  case REPLAY_EVICT:
    if OLD_EVICT_WAKE then
      AddReplay(request, WAIT_FILL, fromReplay);
    else
      AddReplay(request, WAIT_EVICT, fromReplay);
    endif;
  case REPLAY_FILL:
    AddReplay(request, WAIT_FILL, fromReplay);
  case REPLAY_WAY:
    AddReplay(request, WAIT_WAY, fromReplay);
  case HIT:
    Hit(request, hit);
  case SECTOR_MISS:
    SectorMiss(request, hit);
  case LINE_MISS:
    LineMiss(request, victim);
  case MISS_NO_ALLOCATE:
    MissNoAllocate(request);
  endswitch;

  if fromReplay & outcome != REPLAY_ORDER & outcome != REPLAY_EVICT &
     outcome != REPLAY_FILL & outcome != REPLAY_WAY then
    PopReplay();
  endif;
end;

function NewRequest(kind: RequestKind; line: Line; sector: Sector): Request;
var
  request: Request;
begin
  request.kind := kind;
  request.line := line;
  request.sector := sector;
  request.id := 0;
  return request;
end;

procedure WakeReplays(line: Line; sector: Sector; evicted: boolean);
begin
  for i: 0..REPLAY_DEPTH - 1 do
    if i < replayCount then
      if evicted then
        if replay[i].reason = WAIT_EVICT & replay[i].request.line = line then
          replay[i].ready := true;
        endif;
      else
        if replay[i].reason = WAIT_WAY then
          replay[i].ready := true;
        endif;
        if replay[i].reason = WAIT_FILL & replay[i].request.line = line &
           replay[i].request.sector = sector then
          replay[i].ready := true;
        endif;
      endif;
    endif;
  endfor;
end;


-- lines 0 and 1 present, each way empty, clean, with one dirty sector or
-- all dirty, and only ordered pairs because the ways are alike
ruleset first: 0..3; second: 0..3 do
startstate "start"
  var
    code: array[Way] of array[Sector] of 0..2;
  begin
    assume first <= second;
    for w: Way do
      for s: Sector do
        code[w][s] := 0;
      endfor;
    endfor;
    for w: Way do
      switch (w = 0 ? first : second)
      case 1:
        code[w][0] := 1;
      case 2:
        code[w][0] := 2;
      case 3:
        code[w][0] := 2;
        code[w][1] := 2;
      endswitch;
    endfor;

    for l: Line do
      for s: Sector do
        memory[l][s].lo := 2 * l + s;
        memory[l][s].hi := 2 * l + s;
        memory[l][s].poison := false;
        reference[l][s].lo := 2 * l + s;
        reference[l][s].hi := 2 * l + s;
      endfor;
    endfor;

    for w: Way do
      for s: Sector do
        undefine store[w][s];
        switch code[w][s]
        case 0:
          state[w][s] := INVALID;
        case 1:
          state[w][s] := CLEAN;
          store[w][s] := memory[w][s];
        case 2:
          state[w][s] := DIRTY;
          store[w][s].lo := DIRTY_BASE + 2 * w + s;
          store[w][s].hi := DIRTY_BASE + 2 * w + s;
          store[w][s].poison := false;
          reference[w][s].lo := DIRTY_BASE + 2 * w + s;
          reference[w][s].hi := DIRTY_BASE + 2 * w + s;
        endswitch;
      endfor;
      if WayValid(w) then
        tagOf[w] := w;
      else
        undefine tagOf[w];
      endif;
    endfor;

    undefine replay;
    replayCount := 0;
    undefine jobs;
    jobCount := 0;
    injectArmed := false;
    injections := 0;

    undefine missFifo;
    missCount := 0;
    missReserved := 0;
    undefine fills;
    fillCount := 0;
    undefine open;

    accepted := 0;
    undefine expected;
    undefine kindOf;
    for id: RequestId do
      answered[id] := false;
    endfor;
    for l: Line do
      evictsOwed[l] := 0;
    endfor;
  endstartstate;
endruleset;


-- crossbar and slice
procedure Accept(var request: Request);
begin
  request.id := accepted;
  kindOf[accepted] := request.kind;
  switch request.kind
  case READ:
    expected[accepted] := reference[request.line][request.sector];
  case WRITE_FULL:
    reference[request.line][request.sector].lo := WriteValue(accepted);
    reference[request.line][request.sector].hi := WriteValue(accepted);
  case WRITE_PARTIAL:
    reference[request.line][request.sector].lo := WriteValue(accepted);
  endswitch;
  accepted := accepted + 1;
end;

-- a request is accepted as it issues, in place of the request queue
ruleset kind: RequestKind; line: Line; sector: Sector; victim: Way do
  rule "issue request"
    accepted < NUM_REQUESTS &
    !(replayCount > 0 & replay[0].ready) &
    replayCount < REPLAY_DEPTH &
    MissFree() >= 2 &
    VictimChoice(NewRequest(kind, line, sector), false, victim)
  ==>
  var
    request: Request;
  begin
    request := NewRequest(kind, line, sector);
    Accept(request);
    Execute(request, false, victim);
  endrule;
endruleset;

ruleset victim: Way do
  rule "issue replay"
    replayCount > 0 &
    replay[0].ready &
    MissFree() >= 2 &
    VictimChoice(replay[0].request, true, victim)
  ==>
  begin
    Execute(replay[0].request, true, victim);
  endrule;
endruleset;

rule "evict read"
  jobCount > 0 & MissFree() >= 1
==>
var
  beat: MissEntry;
  line: Line;
begin
  undefine beat;
  beat.kind := EVICT;
  beat.line := jobs[0].line;
  beat.sector := jobs[0].sector;
  beat.way := jobs[0].way;
  beat.data := jobs[0].data;
  beat.allocate := false;
  line := jobs[0].line;
  PushMiss(beat);
  missReserved := missReserved - 1;
  PushMiss(jobs[0].miss);

  for i: 0..EVICT_JOBS - 2 do
    jobs[i] := jobs[i + 1];
  endfor;
  jobCount := jobCount - 1;
  undefine jobs[jobCount];

  if !EvictWaiting(line) then
    WakeReplays(line, 0, true);
  endif;
endrule;

rule "fill"
  fillCount > 0
==>
var
  fill: Fill;
  data: Data;
begin
  fill := fills[0];
  for i: 0..FILL_DEPTH - 2 do
    fills[i] := fills[i + 1];
  endfor;
  fillCount := fillCount - 1;
  undefine fills[fillCount];

  data := fill.data;
  if OLD_FILL_WITHOUT_ERR then
    data.poison := false;
  endif;

  if fill.allocate then
    assert state[fill.way][fill.sector] = PENDING & tagOf[fill.way] = fill.line
      "fill for a sector that is not pending";
    StoreSector(fill.way, fill.sector, data);
    if fill.dirty then
      state[fill.way][fill.sector] := DIRTY;
    else
      state[fill.way][fill.sector] := CLEAN;
    endif;
    WakeReplays(fill.line, fill.sector, false);
  endif;

  Respond(fill.id, data, data.poison);
endrule;

rule "arm error injection"
  injections < NUM_INJECTIONS & !injectArmed
==>
begin
  injectArmed := true;
  injections := injections + 1;
endrule;


-- miss controller
rule "miss controller takes entry"
  missCount > 0
==>
var
  entry: MissEntry;
  fill: Fill;
  old: Data;
begin
  entry := missFifo[0];
  for i: 0..MISS_DEPTH - 2 do
    missFifo[i] := missFifo[i + 1];
  endfor;
  missCount := missCount - 1;
  undefine missFifo[missCount];

  if entry.kind = EVICT then
    memory[entry.line][entry.sector] := entry.data;
    assert evictsOwed[entry.line] > 0 "evict beat that no miss announced";
    evictsOwed[entry.line] := evictsOwed[entry.line] - 1;
  else
    assert MissesInFlight(entry.line, entry.sector) = 0 "second miss to a sector with a miss outstanding";
    assert evictsOwed[entry.line] = 0 "miss overtook an evict beat of its own line";
    if !isundefined(entry.victim) then
      assert evictsOwed[entry.victim] = 0 "miss overtook an evict beat of its victim";
    endif;

    old := memory[entry.line][entry.sector];
    undefine fill;
    fill.line := entry.line;
    fill.sector := entry.sector;
    fill.way := entry.way;
    fill.id := entry.id;
    fill.allocate := entry.allocate;
    if entry.kind = READ_MISS then
      fill.data := old;
      fill.dirty := false;
    else
      fill.data := entry.data;
      if entry.partial then
        fill.data.hi := old.hi;
        fill.data.poison := old.poison;
      endif;
      fill.dirty := true;
      if !entry.allocate then
        memory[entry.line][entry.sector] := fill.data;
      endif;
    endif;
    open[entry.id] := fill;
  endif;
endrule;

ruleset id: RequestId do
  rule "miss controller fill"
    !isundefined(open[id].id) & fillCount < FILL_DEPTH
  ==>
  begin
    fills[fillCount] := open[id];
    fillCount := fillCount + 1;
    undefine open[id];
  endrule;
endruleset;


invariant "tags of valid ways differ"
  !(WayValid(0) & WayValid(1)) | tagOf[0] != tagOf[1];

invariant "pending sector has exactly one miss in flight"
  forall w: Way do forall s: Sector do
    state[w][s] = PENDING -> MissesInFlight(tagOf[w], s) = 1
  endforall endforall;

invariant "at most one miss in flight per sector"
  forall l: Line do forall s: Sector do
    MissesInFlight(l, s) <= 1
  endforall endforall;

function Waiting(reason: Reason): boolean;
begin
  return exists i: 0..REPLAY_DEPTH - 1 do
    i < replayCount & replay[i].reason = reason & !replay[i].ready
  endexists;
end;

-- the checks above must not pass for want of traffic
cover "miss held behind an evict read" jobCount > 0;
cover "replay waiting for an evict read" OLD_EVICT_WAKE | Waiting(WAIT_EVICT);
cover "replay waiting for a fill" Waiting(WAIT_FILL);
cover "replay waiting for a free way" NUM_REQUESTS < 3 | Waiting(WAIT_WAY);
cover "poisoned sector in a fill" NUM_REQUESTS < 3 | (fillCount > 0 & fills[0].data.poison);
cover "two fills waiting" fillCount = FILL_DEPTH;

liveness "every request answered"
  accepted = NUM_REQUESTS &
  (forall id: RequestId do answered[id] endforall) &
  missCount = 0 & jobCount = 0 & fillCount = 0 &
  (forall id: RequestId do isundefined(open[id].id) endforall);

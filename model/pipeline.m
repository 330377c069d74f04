const
  -- 0 data and order, 1 poison, 2 persisting marks in Rev A, 3 the same in Rev B
  CONFIG: 0;

  NUM_LINES: 3;
  NUM_REQUESTS: (CONFIG = 0 ? 3 : 2);
  REPLAY_DEPTH: 2;
  MISS_DEPTH: 4;
  FILL_DEPTH: 2;
  EVICT_READS: 2;
  CAP_MAX: 2;
  INJECTION: CONFIG = 1;
  PERSISTING: CONFIG >= 2;
  REV_B: CONFIG = 3;
  NUM_CONTROL_WRITES: (PERSISTING ? 1 : 0);

  -- rule selection, all false in the checked model
  BUG_NO_FORWARD: false;
  OLD_TAG_WRITE_FROM_READ: false;
  OLD_EVICT_WAKE: false;
  OLD_FILL_WITHOUT_ERR: false;
  OLD_COUNT_KEEPS_VICTIM: false;
  OLD_WALK_IGNORES_REQUEST: false;
  OLD_HOLD_FROM_T: false;
  OLD_NO_TAG_PORT_BLOCK: false;
  OLD_NO_BEHIND_REPLAY: false;

  -- data values: memory, dirty lines present at start, writes, corrupted word
  DIRTY_BASE: 2 * NUM_LINES;
  WRITE_BASE: 4 * NUM_LINES;
  GARBAGE: WRITE_BASE + NUM_REQUESTS;

  NO_WAY: 2;
  LAST_WALK_SET: 1;

type
  Way: 0..1;
  WayOrNone: 0..NO_WAY;
  Sector: 0..1;
  Line: 0..NUM_LINES - 1;
  RequestId: 0..NUM_REQUESTS - 1;
  RequestCount: 0..NUM_REQUESTS;
  Value: 0..GARBAGE;
  Age: 0..1;
  Count: 0..CAP_MAX;
  WalkSet: 0..LAST_WALK_SET;

  SectorState: enum { INVALID, PENDING, CLEAN, DIRTY };
  RequestKind: enum { READ, WRITE_FULL, WRITE_PARTIAL };
  MissKind: enum { READ_MISS, WRITE_MISS, EVICT };
  Reason: enum { WAIT_ORDER, WAIT_EVICT, WAIT_FILL, WAIT_WAY };
  Outcome: enum { REPLAY_ORDER, REPLAY_EVICT, REPLAY_FILL, REPLAY_WAY,
                  HIT, SECTOR_MISS, LINE_MISS };
  OpKind: enum { IDLE, REQUEST, REPLAY, FILL, WRITE_BACK, EVICT_READ, WALK };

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
    qualify: boolean;
  end;

  ReplayEntry: record
    request: Request;
    reason: Reason;
    ready: boolean;
    issued: boolean;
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
    victim: Line;
  end;

  Fill: record
    line: Line;
    sector: Sector;
    way: Way;
    id: RequestId;
    data: Data;
    dirty: boolean;
  end;

  EvictRead: record
    way: Way;
    sector: Sector;
    line: Line;
    miss: MissEntry;
  end;

  SectorWord: array[Way] of array[Sector] of SectorState;
  TagWord: array[Way] of Line;

  PolicyWord: record
    age: array[Way] of Age;
    persist: array[Way] of boolean;
  end;

  -- one pipeline slot, fields not used by its kind stay undefined
  Op: record
    kind: OpKind;
    request: Request;
    outcome: Outcome;
    way: Way;
    sector: Sector;
    line: Line;
    fill: Fill;
    data: Data;
    tagWrite: boolean;
    tagWord: TagWord;
    beat: MissEntry;
    miss: MissEntry;
    missOwned: boolean;
    victimDirty: boolean;
    victimLine: Line;
    walkSet: WalkSet;
    snapSectors: SectorWord;
    snapPolicy: PolicyWord;
    snapTags: TagWord;
  end;

var
  -- set state: tag macro and the two register files
  tagRam: TagWord;
  sectorRam: SectorWord;
  policyRam: PolicyWord;
  store: array[Way] of array[Sector] of Data;

  -- pipeline
  atT: Op;
  atD: Op;
  atC: Op;
  replay: array[0..REPLAY_DEPTH - 1] of ReplayEntry;
  replayCount: 0..REPLAY_DEPTH;
  replayReserved: 0..REPLAY_DEPTH;
  evictReads: array[0..EVICT_READS - 1] of EvictRead;
  evictCount: 0..EVICT_READS;
  writeBack: Op;
  partialHold: boolean;
  injectArmed: boolean;

  -- persisting control
  count: Count;
  cap: Count;
  walkRunning: boolean;
  walkNext: WalkSet;
  walkIssuedLast: boolean;
  controlWrites: 0..NUM_CONTROL_WRITES;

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
  archTag: TagWord;
  stale: array[Way] of boolean;


function WriteValue(id: RequestId): Value;
begin
  return WRITE_BASE + id;
end;

function Other(w: Way): Way;
begin
  return 1 - w;
end;

function IsRequest(var op: Op): boolean;
begin
  return op.kind = REQUEST | op.kind = REPLAY;
end;

function ValidIn(sectors: SectorWord; w: Way): boolean;
begin
  return exists s: Sector do sectors[w][s] != INVALID endexists;
end;

function PendingIn(sectors: SectorWord; w: Way): boolean;
begin
  return exists s: Sector do sectors[w][s] = PENDING endexists;
end;

function Marks(policy: PolicyWord): Count;
var
  n: 0..2;
begin
  n := 0;
  for w: Way do
    if policy.persist[w] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure MakeIdle(var op: Op);
begin
  undefine op;
  op.kind := IDLE;
end;

function MissFree(): 0..MISS_DEPTH;
begin
  return MISS_DEPTH - missCount - missReserved;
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

function EvictQueued(line: Line): boolean;
begin
  for i: 0..EVICT_READS - 1 do
    if i < evictCount then
      if evictReads[i].line = line then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- an evict read of another line that has not read its sector yet
function EvictWaiting(w: Way; s: Sector; line: Line): boolean;
begin
  for i: 0..EVICT_READS - 1 do
    if i < evictCount then
      if evictReads[i].way = w & evictReads[i].sector = s & evictReads[i].line != line then
        return true;
      endif;
    endif;
  endfor;
  return atT.kind = EVICT_READ & atT.way = w & atT.sector = s & atT.line != line;
end;

-- an evict read counts until it has passed T
function EvictOutstanding(line: Line): boolean;
begin
  return EvictQueued(line) | (atT.kind = EVICT_READ & atT.line = line);
end;

-- a fill stands for its miss until it has passed T
function OpOwnsMiss(var op: Op; beforeT: boolean; line: Line; sector: Sector): boolean;
begin
  if op.kind = IDLE then
    return false;
  endif;
  if op.kind = FILL then
    return beforeT & op.fill.line = line & op.fill.sector = sector;
  endif;
  if isundefined(op.missOwned) then
    return false;
  endif;
  return op.missOwned & op.miss.line = line & op.miss.sector = sector;
end;

function MissesInFlight(line: Line; sector: Sector): 0..12;
var
  n: 0..12;
begin
  n := 0;
  for i: 0..MISS_DEPTH - 1 do
    if i < missCount then
      if missFifo[i].kind != EVICT & missFifo[i].line = line & missFifo[i].sector = sector then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: 0..EVICT_READS - 1 do
    if i < evictCount then
      if evictReads[i].miss.line = line & evictReads[i].miss.sector = sector then
        n := n + 1;
      endif;
    endif;
  endfor;
  if OpOwnsMiss(atT, true, line, sector) then
    n := n + 1;
  endif;
  if OpOwnsMiss(atD, false, line, sector) then
    n := n + 1;
  endif;
  if OpOwnsMiss(atC, false, line, sector) then
    n := n + 1;
  endif;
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
  assert missReserved > 0 "miss buffer entry written without a reservation";
  missFifo[missCount] := entry;
  missCount := missCount + 1;
  missReserved := missReserved - 1;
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

procedure WalkRequest();
begin
  for w: Way do
    stale[w] := policyRam.persist[w];
  endfor;
  if walkRunning & OLD_WALK_IGNORES_REQUEST then
    return;
  endif;
  walkRunning := true;
  walkNext := 0;
end;


-- T stage

-- the register files were written at the edge that registered this
-- operation, so reading them now gives what the forward path gives
function ViewSectors(var op: Op): SectorWord;
begin
  if BUG_NO_FORWARD then
    return op.snapSectors;
  endif;
  return sectorRam;
end;

function ViewPolicy(var op: Op): PolicyWord;
begin
  if BUG_NO_FORWARD then
    return op.snapPolicy;
  endif;
  return policyRam;
end;

-- the tag macro has no write yet for the allocation one slot ahead
function ViewTags(var op: Op): TagWord;
var
  tags: TagWord;
begin
  if BUG_NO_FORWARD then
    return op.snapTags;
  endif;
  if OLD_NO_TAG_PORT_BLOCK then
    tags := op.snapTags;
  else
    tags := tagRam;
  endif;
  if atD.kind != IDLE then
    if !isundefined(atD.tagWrite) then
      if atD.tagWrite then
        tags := atD.tagWord;
      endif;
    endif;
  endif;
  return tags;
end;

function HitWay(sectors: SectorWord; tags: TagWord; line: Line): WayOrNone;
begin
  for w: Way do
    if ValidIn(sectors, w) then
      if tags[w] = line then
        return w;
      endif;
    endif;
  endfor;
  return NO_WAY;
end;

-- pending ways are never victims, persisting ways only when nothing else is left
function ChooseVictim(sectors: SectorWord; policy: PolicyWord): WayOrNone;
var
  best: WayOrNone;
begin
  best := NO_WAY;
  for w: Way do
    if !PendingIn(sectors, w) then
      if best = NO_WAY then
        best := w;
      elsif policy.persist[best] & !policy.persist[w] then
        best := w;
      elsif policy.persist[best] = policy.persist[w] & policy.age[w] > policy.age[best] then
        best := w;
      endif;
    endif;
  endfor;
  return best;
end;

function Classify(var op: Op): Outcome;
var
  sectors: SectorWord;
  tags: TagWord;
  hit: WayOrNone;
  request: Request;
begin
  request := op.request;
  sectors := ViewSectors(op);
  tags := ViewTags(op);

  if IsRequest(atD) & !OLD_NO_BEHIND_REPLAY then
    if atD.outcome = LINE_MISS & atD.victimDirty & atD.victimLine = request.line then
      return REPLAY_EVICT;
    endif;
  endif;

  if op.kind = REQUEST & ReplayHolds(request.line, request.sector) then
    return REPLAY_ORDER;
  endif;

  hit := HitWay(sectors, tags, request.line);
  if hit != NO_WAY then
    switch sectors[hit][request.sector]
    case PENDING:
      return REPLAY_FILL;
    case INVALID:
      return SECTOR_MISS;
    else
      return HIT;
    endswitch;
  endif;

  if ChooseVictim(sectors, ViewPolicy(op)) = NO_WAY then
    return REPLAY_WAY;
  endif;
  return LINE_MISS;
end;

procedure Touch(var policy: PolicyWord; w: Way);
begin
  policy.age[w] := 0;
  policy.age[Other(w)] := 1;
end;

procedure MarkOnHit(var policy: PolicyWord; w: Way; qualify: boolean);
begin
  if qualify & !policy.persist[w] & count < cap then
    policy.persist[w] := true;
    count := count + 1;
  endif;
end;

procedure MarkOnAllocate(var policy: PolicyWord; v: Way; qualify: boolean);
var
  demoted: boolean;
begin
  if policy.persist[v] then
    policy.persist[v] := false;
    stale[v] := false;
    if !OLD_COUNT_KEEPS_VICTIM then
      count := count - 1;
    endif;
  endif;

  if qualify then
    if count < cap then
      policy.persist[v] := true;
      count := count + 1;
    elsif REV_B then
      demoted := false;
      for w: Way do
        if !demoted & w != v & policy.persist[w] then
          policy.persist[w] := false;
          stale[w] := false;
          policy.persist[v] := true;
          demoted := true;
        endif;
      endfor;
    endif;
  endif;
end;

procedure BuildMiss(var entry: MissEntry; request: Request; w: Way);
begin
  undefine entry;
  entry.line := request.line;
  entry.sector := request.sector;
  entry.way := w;
  entry.id := request.id;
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

procedure AddReplay(var op: Op; reason: Reason);
var
  slot: 0..REPLAY_DEPTH - 1;
  ready: boolean;
begin
  ready := reason = WAIT_ORDER;
  if reason = WAIT_EVICT then
    ready := !EvictOutstanding(op.request.line);
  endif;

  if op.kind = REPLAY then
    slot := 0;
    assert replay[0].issued "replayed operation is not the buffer head";
  else
    assert replayCount < REPLAY_DEPTH & replayReserved > 0 "replay entry used without a reservation";
    replayReserved := replayReserved - 1;
    slot := replayCount;
    replay[slot].request := op.request;
    replayCount := replayCount + 1;
  endif;
  replay[slot].reason := reason;
  replay[slot].ready := ready;
  replay[slot].issued := false;
end;

procedure PopReplay();
begin
  for i: 0..REPLAY_DEPTH - 2 do
    replay[i] := replay[i + 1];
  endfor;
  replayCount := replayCount - 1;
  undefine replay[replayCount];
end;

procedure WakeOnFill(line: Line; sector: Sector);
begin
  for i: 0..REPLAY_DEPTH - 1 do
    if i < replayCount then
      if replay[i].reason = WAIT_WAY then
        replay[i].ready := true;
      endif;
      if replay[i].reason = WAIT_FILL & replay[i].request.line = line &
         replay[i].request.sector = sector then
        replay[i].ready := true;
      endif;
    endif;
  endfor;
end;

procedure WakeOnEvict(line: Line);
begin
  for i: 0..REPLAY_DEPTH - 1 do
    if i < replayCount then
      if replay[i].reason = WAIT_EVICT & replay[i].request.line = line &
         !EvictQueued(line) then
        replay[i].ready := true;
      endif;
    endif;
  endfor;
end;

procedure RequestT(var op: Op);
var
  outcome: Outcome;
  sectors: SectorWord;
  policy: PolicyWord;
  tags: TagWord;
  request: Request;
  w: Way;
  old: Line;
  dirtyCount: 0..2;
  beatTaken: boolean;
  ownTag: TagWord;
begin
  request := op.request;
  outcome := Classify(op);
  op.outcome := outcome;
  sectors := ViewSectors(op);
  policy := ViewPolicy(op);
  tags := ViewTags(op);
  op.tagWrite := false;
  op.missOwned := false;
  op.victimDirty := false;

  if request.kind = WRITE_PARTIAL then
    if OLD_HOLD_FROM_T then
      partialHold := outcome = HIT;
    elsif outcome != HIT then
      partialHold := false;
    endif;
  endif;

  switch outcome
  case REPLAY_ORDER:
    AddReplay(op, WAIT_ORDER);
  case REPLAY_EVICT:
    if OLD_EVICT_WAKE then
      AddReplay(op, WAIT_FILL);
    else
      AddReplay(op, WAIT_EVICT);
    endif;
  case REPLAY_FILL:
    AddReplay(op, WAIT_FILL);
  case REPLAY_WAY:
    AddReplay(op, WAIT_WAY);

  case HIT:
    w := HitWay(sectors, tags, request.line);
    op.way := w;
    Touch(policy, w);
    MarkOnHit(policy, w, request.qualify);
    if request.kind = WRITE_FULL then
      sectors[w][request.sector] := DIRTY;
    endif;

  case SECTOR_MISS:
    w := HitWay(sectors, tags, request.line);
    op.way := w;
    Touch(policy, w);
    MarkOnHit(policy, w, request.qualify);
    sectors[w][request.sector] := PENDING;
    BuildMiss(op.miss, request, w);
    op.missOwned := true;

  case LINE_MISS:
    w := ChooseVictim(sectors, policy);
    op.way := w;
    BuildMiss(op.miss, request, w);
    op.missOwned := true;
    dirtyCount := 0;
    beatTaken := false;

    -- first dirty sector in this slot, the other one by an evict read
    if ValidIn(sectors, w) then
      old := tags[w];
      for s: Sector do
        if sectors[w][s] = DIRTY then
          evictsOwed[old] := evictsOwed[old] + 1;
          op.miss.victim := old;
          op.victimDirty := true;
          op.victimLine := old;
          if !beatTaken then
            undefine op.beat;
            op.beat.kind := EVICT;
            op.beat.line := old;
            op.beat.sector := s;
            op.beat.way := w;
            beatTaken := true;
          else
            assert evictCount < EVICT_READS "too many evict reads waiting";
            evictReads[evictCount].way := w;
            evictReads[evictCount].sector := s;
            evictReads[evictCount].line := old;
            evictReads[evictCount].miss := op.miss;
            evictCount := evictCount + 1;
            op.missOwned := false;
          endif;
          dirtyCount := dirtyCount + 1;
        endif;
      endfor;
    endif;

    MarkOnAllocate(policy, w, request.qualify);
    Touch(policy, w);
    for s: Sector do
      sectors[w][s] := INVALID;
    endfor;
    sectors[w][request.sector] := PENDING;

    ownTag := tagRam;
    ownTag[w] := request.line;
    tags[w] := request.line;
    archTag[w] := request.line;
    op.tagWrite := true;
    if OLD_TAG_WRITE_FROM_READ then
      op.tagWord := ownTag;
    else
      op.tagWord := tags;
    endif;
  endswitch;

  -- release what issue reserved and T did not use
  switch outcome
  case HIT, REPLAY_ORDER, REPLAY_EVICT, REPLAY_FILL, REPLAY_WAY:
    missReserved := missReserved - 2;
  case SECTOR_MISS:
    missReserved := missReserved - 1;
  case LINE_MISS:
    if dirtyCount = 0 then
      missReserved := missReserved - 1;
    endif;
  endswitch;
  if op.kind = REQUEST & (outcome = HIT | outcome = SECTOR_MISS | outcome = LINE_MISS) then
    replayReserved := replayReserved - 1;
  endif;
  if op.kind = REPLAY & (outcome = HIT | outcome = SECTOR_MISS | outcome = LINE_MISS) then
    PopReplay();
  endif;

  if outcome = HIT | outcome = SECTOR_MISS | outcome = LINE_MISS then
    assert !EvictOutstanding(request.line) "request passed T while its line still has an evict read to issue";
  endif;

  sectorRam := sectors;
  policyRam := policy;
end;

procedure TWork(var op: Op);
var
  sectors: SectorWord;
  policy: PolicyWord;
  tags: TagWord;
begin
  switch op.kind
  case IDLE:

  case REQUEST, REPLAY:
    RequestT(op);

  case FILL:
    sectors := ViewSectors(op);
    tags := ViewTags(op);
    assert sectors[op.way][op.sector] = PENDING & tags[op.way] = op.fill.line
      "fill for a sector that is not pending";
    if op.fill.dirty then
      sectors[op.way][op.sector] := DIRTY;
    else
      sectors[op.way][op.sector] := CLEAN;
    endif;
    sectorRam := sectors;
    policyRam := ViewPolicy(op);
    WakeOnFill(op.fill.line, op.sector);

  case WRITE_BACK:
    sectors := ViewSectors(op);
    tags := ViewTags(op);
    assert tags[op.way] = op.request.line & (sectors[op.way][op.request.sector] = CLEAN |
           sectors[op.way][op.request.sector] = DIRTY) "write-back lost its sector";
    sectors[op.way][op.request.sector] := DIRTY;
    sectorRam := sectors;
    policyRam := ViewPolicy(op);

  case EVICT_READ:
    sectorRam := ViewSectors(op);
    policyRam := ViewPolicy(op);
    WakeOnEvict(op.line);

  case WALK:
    sectors := ViewSectors(op);
    policy := ViewPolicy(op);
    if op.walkSet = 0 then
      for w: Way do
        if policy.persist[w] then
          policy.persist[w] := false;
          count := count - 1;
        endif;
        stale[w] := false;
      endfor;
    endif;
    sectorRam := sectors;
    policyRam := policy;
  endswitch;
end;


-- D stage
procedure DWork(var op: Op);
var
  data: Data;
begin
  switch op.kind
  case REQUEST, REPLAY:
    if op.outcome = HIT then
      switch op.request.kind
      case READ, WRITE_PARTIAL:
        op.data := store[op.way][op.request.sector];
      case WRITE_FULL:
        data.lo := WriteValue(op.request.id);
        data.hi := WriteValue(op.request.id);
        data.poison := false;
        StoreSector(op.way, op.request.sector, data);
        op.data := data;
      endswitch;
    endif;
    if op.outcome = LINE_MISS & op.victimDirty then
      op.beat.data := store[op.way][op.beat.sector];
    endif;
    if op.tagWrite then
      tagRam := op.tagWord;
    endif;

  case FILL:
    assert !EvictWaiting(op.way, op.sector, op.fill.line) "fill overwrote a sector before its evict read";
    data := op.fill.data;
    if OLD_FILL_WITHOUT_ERR then
      data.poison := false;
    endif;
    StoreSector(op.way, op.sector, data);
    op.data := data;

  case WRITE_BACK:
    StoreSector(op.way, op.request.sector, op.data);
    partialHold := false;

  case EVICT_READ:
    op.beat.data := store[op.way][op.sector];
  endswitch;
end;


-- C stage
procedure CWork(var op: Op);
var
  merged: Data;
begin
  switch op.kind
  case REQUEST, REPLAY:
    switch op.outcome
    case HIT:
      switch op.request.kind
      case READ:
        Respond(op.request.id, op.data, op.data.poison);
      case WRITE_FULL:
        Respond(op.request.id, op.data, false);
      case WRITE_PARTIAL:
        -- the uncovered word keeps its poison code
        merged := op.data;
        merged.lo := WriteValue(op.request.id);
        Respond(op.request.id, merged, merged.poison);
        assert writeBack.kind = IDLE "second write-back waiting";
        undefine writeBack;
        writeBack.kind := WRITE_BACK;
        writeBack.request := op.request;
        writeBack.way := op.way;
        writeBack.data := merged;
      endswitch;
    case SECTOR_MISS:
      PushMiss(op.miss);
    case LINE_MISS:
      if op.victimDirty then
        PushMiss(op.beat);
      endif;
      if op.missOwned then
        PushMiss(op.miss);
      endif;
    endswitch;

  case FILL:
    Respond(op.fill.id, op.data, op.data.poison);

  case EVICT_READ:
    PushMiss(op.beat);
    PushMiss(op.miss);
  endswitch;
end;


-- I stage: evict reads, fills, write-backs, replays, walker, new requests
function TagWriteNow(): boolean;
begin
  if atD.kind = IDLE then
    return false;
  endif;
  if isundefined(atD.tagWrite) then
    return false;
  endif;
  return atD.tagWrite;
end;

procedure Snapshot(var op: Op);
begin
  if BUG_NO_FORWARD then
    op.snapSectors := sectorRam;
    op.snapPolicy := policyRam;
  endif;
  if BUG_NO_FORWARD | OLD_NO_TAG_PORT_BLOCK then
    op.snapTags := tagRam;
  endif;
end;

function RequestSlot(): boolean;
begin
  return (!TagWriteNow() | OLD_NO_TAG_PORT_BLOCK) & !partialHold & MissFree() >= 2;
end;

function ReplayIssues(): boolean;
begin
  return replayCount > 0 & replay[0].ready & !replay[0].issued & RequestSlot();
end;

-- a new request goes only to a slot that nothing ahead of it takes
function NewRequestSlot(): boolean;
begin
  return !(evictCount > 0 & MissFree() >= 1) &
         fillCount = 0 &
         writeBack.kind = IDLE &
         !ReplayIssues() &
         !(walkRunning & !walkIssuedLast) &
         accepted < NUM_REQUESTS &
         RequestSlot() &
         replayCount + replayReserved < REPLAY_DEPTH;
end;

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

procedure Issue(var op: Op; offer: boolean; offered: Request);
begin
  MakeIdle(op);

  if evictCount > 0 & MissFree() >= 1 then
    op.kind := EVICT_READ;
    op.way := evictReads[0].way;
    op.sector := evictReads[0].sector;
    op.line := evictReads[0].line;
    undefine op.beat;
    op.beat.kind := EVICT;
    op.beat.line := evictReads[0].line;
    op.beat.sector := evictReads[0].sector;
    op.beat.way := evictReads[0].way;
    op.miss := evictReads[0].miss;
    op.missOwned := true;
    missReserved := missReserved + 1;
    for i: 0..EVICT_READS - 2 do
      evictReads[i] := evictReads[i + 1];
    endfor;
    evictCount := evictCount - 1;
    undefine evictReads[evictCount];

  elsif fillCount > 0 then
    op.kind := FILL;
    op.fill := fills[0];
    op.way := fills[0].way;
    op.sector := fills[0].sector;
    for i: 0..FILL_DEPTH - 2 do
      fills[i] := fills[i + 1];
    endfor;
    fillCount := fillCount - 1;
    undefine fills[fillCount];

  elsif writeBack.kind != IDLE then
    op := writeBack;
    MakeIdle(writeBack);

  elsif ReplayIssues() then
    op.kind := REPLAY;
    op.request := replay[0].request;
    replay[0].issued := true;
    missReserved := missReserved + 2;
    if op.request.kind = WRITE_PARTIAL & !OLD_HOLD_FROM_T then
      partialHold := true;
    endif;

  elsif walkRunning & !walkIssuedLast then
    op.kind := WALK;
    op.walkSet := walkNext;
    if walkNext = LAST_WALK_SET then
      walkRunning := false;
      walkNext := 0;
    else
      walkNext := walkNext + 1;
    endif;

  elsif offer then
    assert NewRequestSlot() "request offered to a slot that cannot take it";
    op.kind := REQUEST;
    op.request := offered;
    Accept(op.request);
    missReserved := missReserved + 2;
    replayReserved := replayReserved + 1;
    if op.request.kind = WRITE_PARTIAL & !OLD_HOLD_FROM_T then
      partialHold := true;
    endif;
  endif;

  walkIssuedLast := op.kind = WALK;
  if op.kind != IDLE then
    Snapshot(op);
  endif;
end;


-- lines 0 and 1 present, each way empty, clean, with one dirty sector or
-- all dirty, and way 0 the older unless it is the only valid one, with marks,
-- a running walk and a poisoned sector only where the configuration asks
ruleset first: 0..3; second: 0..3; marks: 0..3; inject: 0..2; walk: 0..2 do
startstate "start"
  var
    code: array[Way] of array[Sector] of 0..2;
  begin
    if CONFIG = 0 then
      assume (first >= 2 & second != 2) | (first = 0 & second = 0);
    elsif PERSISTING then
      assume first <= second & first != 2 & second != 2;
    else
      assume first <= second;
    endif;
    assume PERSISTING | (marks = 0 & walk = 0);
    assume INJECTION | inject = 0;

    for w: Way do
      for s: Sector do
        code[w][s] := 0;
      endfor;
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
      evictsOwed[l] := 0;
    endfor;

    for w: Way do
      tagRam[w] := w;
      archTag[w] := w;
      for s: Sector do
        undefine store[w][s];
        switch code[w][s]
        case 0:
          sectorRam[w][s] := INVALID;
        case 1:
          sectorRam[w][s] := CLEAN;
          store[w][s] := memory[w][s];
        case 2:
          sectorRam[w][s] := DIRTY;
          store[w][s].lo := DIRTY_BASE + 2 * w + s;
          store[w][s].hi := DIRTY_BASE + 2 * w + s;
          store[w][s].poison := false;
          reference[w][s].lo := DIRTY_BASE + 2 * w + s;
          reference[w][s].hi := DIRTY_BASE + 2 * w + s;
        endswitch;
      endfor;
      policyRam.persist[w] := false;
      stale[w] := false;
    endfor;

    -- an empty way is never touched after reset, so it is the older one
    if ValidIn(sectorRam, 0) & !ValidIn(sectorRam, 1) then
      policyRam.age[0] := 0;
      policyRam.age[1] := 1;
    else
      policyRam.age[0] := 1;
      policyRam.age[1] := 0;
    endif;

    -- mark bit 0 stands for way 0 and bit 1 for way 1, on valid ways only
    count := 0;
    for w: Way do
      if (w = 0 ? marks % 2 = 1 : marks >= 2) then
        assume ValidIn(sectorRam, w);
        policyRam.persist[w] := true;
        count := count + 1;
      endif;
    endfor;
    cap := CAP_MAX;
    -- a walk may be running, before or after this set, and marks made
    -- after it passed the set are newer than its request
    walkRunning := walk != 0;
    walkNext := (walk = 2 ? 1 : 0);
    for w: Way do
      stale[w] := walk = 1 & policyRam.persist[w];
    endfor;
    walkIssuedLast := false;
    controlWrites := 0;

    MakeIdle(atT);
    MakeIdle(atD);
    MakeIdle(atC);
    undefine replay;
    replayCount := 0;
    replayReserved := 0;
    undefine evictReads;
    evictCount := 0;
    MakeIdle(writeBack);
    partialHold := false;
    -- injection armed for the next sector write, or already done on way 0
    injectArmed := inject = 1;
    if inject = 2 then
      assume sectorRam[0][0] != INVALID;
      store[0][0].hi := GARBAGE;
      store[0][0].poison := true;
    endif;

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
  endstartstate;
endruleset;


function Completes(var op: Op): boolean;
begin
  if IsRequest(op) then
    return op.outcome = HIT | op.outcome = SECTOR_MISS | op.outcome = LINE_MISS;
  endif;
  return op.kind = FILL | op.kind = WRITE_BACK | op.kind = EVICT_READ;
end;

-- a request is accepted in the slot that issues it, which cuts the request
-- queue to its head and keeps acceptance order equal to issue order
ruleset offer: boolean; kind: RequestKind; line: Line; sector: Sector; qualify: boolean do
rule "clock"
  (!offer & kind = READ & line = 0 & sector = 0 & !qualify) |
  (offer & (PERSISTING | !qualify) & NewRequestSlot())
==>
var
  next: Op;
  offered: Request;
begin
  undefine offered;
  if offer then
    offered.kind := kind;
    offered.line := line;
    offered.sector := sector;
    offered.qualify := qualify;
  endif;
  Issue(next, offer, offered);
  TWork(atT);
  DWork(atD);
  CWork(atC);

  -- slots with no work left are emptied, and fields no later stage reads
  -- are dropped
  atC := atD;
  if !Completes(atC) | atC.kind = WRITE_BACK then
    MakeIdle(atC);
  else
    undefine atC.tagWrite;
    undefine atC.tagWord;
    undefine atC.victimLine;
  endif;
  atD := atT;
  if !Completes(atD) then
    MakeIdle(atD);
  else
    undefine atD.snapSectors;
    undefine atD.snapPolicy;
    undefine atD.snapTags;
  endif;
  atT := next;
endrule;
endruleset;


-- control port
ruleset value: Count do
  rule "cap write"
    controlWrites < NUM_CONTROL_WRITES
  ==>
  begin
    controlWrites := controlWrites + 1;
    cap := value;
    if value < count then
      WalkRequest();
    endif;
  endrule;
endruleset;

rule "walk command"
  controlWrites < NUM_CONTROL_WRITES
==>
begin
  controlWrites := controlWrites + 1;
  WalkRequest();
endrule;


-- miss controller, free to act any number of times between two edges
procedure TakeMiss(var opened: Fill);
var
  entry: MissEntry;
  old: Data;
begin
  undefine opened;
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
    return;
  endif;

  assert MissesInFlight(entry.line, entry.sector) = 0 "second miss to a sector with a miss outstanding";
  assert evictsOwed[entry.line] = 0 "miss overtook an evict beat of its own line";
  if !isundefined(entry.victim) then
    assert evictsOwed[entry.victim] = 0 "miss overtook an evict beat of its victim";
  endif;

  old := memory[entry.line][entry.sector];
  opened.line := entry.line;
  opened.sector := entry.sector;
  opened.way := entry.way;
  opened.id := entry.id;
  if entry.kind = READ_MISS then
    opened.data := old;
    opened.dirty := false;
  else
    opened.data := entry.data;
    if entry.partial then
      opened.data.hi := old.hi;
      opened.data.poison := old.poison;
    endif;
    opened.dirty := true;
  endif;
end;

rule "miss controller takes entry"
  missCount > 0
==>
var
  opened: Fill;
begin
  TakeMiss(opened);
  if !isundefined(opened.id) then
    open[opened.id] := opened;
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
  !(ValidIn(sectorRam, 0) & ValidIn(sectorRam, 1)) | archTag[0] != archTag[1];

invariant "tag word holds every allocation once written"
  forall w: Way do
    ValidIn(sectorRam, w) & !(TagWriteNow() & atD.way = w) -> tagRam[w] = archTag[w]
  endforall;

-- every miss allocates, so a miss is in flight exactly while its sector is pending
invariant "one miss in flight per pending sector and none otherwise"
  forall l: Line do forall s: Sector do
    MissesInFlight(l, s) =
      ((exists w: Way do archTag[w] = l & sectorRam[w][s] = PENDING endexists) ? 1 : 0)
  endforall endforall;

invariant "persisting count equals marks"
  count = Marks(policyRam);

invariant "ages are a permutation"
  policyRam.age[0] != policyRam.age[1];

invariant "finished walk left no mark older than its request"
  walkRunning | atT.kind = WALK |
  (forall w: Way do !stale[w] endforall);

function Waiting(reason: Reason): boolean;
begin
  return exists i: 0..REPLAY_DEPTH - 1 do
    i < replayCount & replay[i].reason = reason & !replay[i].ready
  endexists;
end;

-- the case where Rev B demotes another way
function QualifyingMissAtCap(): boolean;
var
  victim: WayOrNone;
begin
  if !IsRequest(atT) then
    return false;
  endif;
  if !atT.request.qualify | count < cap | Classify(atT) != LINE_MISS then
    return false;
  endif;
  victim := ChooseVictim(sectorRam, policyRam);
  return !policyRam.persist[victim] & policyRam.persist[Other(victim)];
end;

-- the checks above must not pass for want of traffic
cover "miss held behind an evict read" CONFIG != 0 | evictCount > 0;
cover "replay waiting for an evict read" CONFIG != 0 | OLD_EVICT_WAKE | Waiting(WAIT_EVICT);
cover "replay waiting for a fill" CONFIG != 0 | Waiting(WAIT_FILL);
cover "replay waiting for a free way" CONFIG != 0 | Waiting(WAIT_WAY);
cover "write-back waiting" CONFIG != 0 | writeBack.kind = WRITE_BACK;
cover "poisoned sector in a fill" CONFIG != 1 | (fillCount > 0 & fills[0].data.poison);
cover "walk slot for this set with marks" !PERSISTING | (atT.kind = WALK & atT.walkSet = 0 & count > 0);
cover "qualifying miss at the cap" !PERSISTING | QualifyingMissAtCap();

liveness "every request answered"
  accepted = NUM_REQUESTS &
  (forall id: RequestId do answered[id] endforall) &
  atT.kind = IDLE & atD.kind = IDLE & atC.kind = IDLE &
  missCount = 0 & evictCount = 0 & fillCount = 0 & replayCount = 0 &
  !walkRunning &
  (forall id: RequestId do isundefined(open[id].id) endforall);

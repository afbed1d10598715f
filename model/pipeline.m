-- ============================================================================
-- pipeline.m : bank and MSHR pipeline, one rule per clock
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  RAY_COUNT    : 2;
  MSHR_COUNT   : 2;
  WAY_COUNT    : 2;
  SECTOR_COUNT : 2;
  NODE_LINES   : 2;
  LINE_COUNT   : 3;
  SPILL_LINE   : 2;
  PQ_DEPTH     : 2;
  SQ_DEPTH     : 2;
  MISSQ_DEPTH  : 2;
  WB_DEPTH     : 2;
  RESERVE_MAX  : 3;
  BEAT_COUNT   : 4;

  -- Planted faults, all false in the checked model
  PLANT_NO_TAG_FORWARD : false;

type
  Ray      : 0..RAY_COUNT-1;
  RayOrNil : 0..RAY_COUNT;
  Mshr     : 0..MSHR_COUNT-1;
  Way      : 0..WAY_COUNT-1;
  Sector   : 0..SECTOR_COUNT-1;
  Line     : 0..LINE_COUNT-1;
  Kind     : enum { FETCH, SPILL, REFILL, ALLOC };
  MshrMode : enum { FREE, ALLOCATING, OPEN, DONE };
  StackMode: enum { EMPTY, SPILLING, SPILLED, REFILLING };
  Action   : enum { IDLE_ACT, FETCH_ACT, SPILL_ACT, REFILL_ACT };
  Mask     : array [Sector] of boolean;

  Data : record
    line  : Line;
    fresh : boolean;
  end;

  -- a lookup in a stage register
  Slot : record
    valid  : boolean;
    kind   : Kind;
    ray    : Ray;
    line   : Line;
    sector : Sector;
    mshr   : Mshr;
    data   : Data;
    tags   : array [Way] of Line;
    tagOk  : array [Way] of boolean;
  end;

  Request : record
    kind   : Kind;
    ray    : Ray;
    line   : Line;
    sector : Sector;
    data   : Data;
  end;

  Miss : record
    kind   : Kind;
    ray    : Ray;
    line   : Line;
    sector : Sector;
    wb     : boolean;
  end;

  WbEntry : record
    line   : Line;
    sector : Sector;
    data   : Data;
  end;

  MshrState : record
    mode      : MshrMode;
    line      : Line;
    way       : Way;
    requested : Mask;
    issued    : Mask;
    received  : Mask;
    refill    : Mask;
    head      : Ray;
    tail      : Ray;
    empty     : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- bank state flops and macros
  tagMacro : array [Way] of Line;
  tagSet   : array [Way] of boolean;
  valid    : array [Way] of Mask;
  dirty    : array [Way] of Mask;
  dataRam  : array [Way] of array [Sector] of Data;
  reserved : array [Way] of 0..RESERVE_MAX;
  lru      : Way;

  -- bank queues and stages
  pq       : record count: 0..PQ_DEPTH; entry: array [0..PQ_DEPTH-1] of Request; end;
  sq       : record count: 0..SQ_DEPTH; entry: array [0..SQ_DEPTH-1] of Request; end;
  allocReg : record valid: boolean; mshr: Mshr; line: Line; end;
  stIn     : Slot;
  stTr     : Slot;
  stTc     : Slot;
  wbBuf    : record count: 0..WB_DEPTH; entry: array [0..WB_DEPTH-1] of WbEntry; end;
  missq    : record count: 0..MISSQ_DEPTH; entry: array [0..MISSQ_DEPTH-1] of Miss; end;
  ackReg   : record valid: boolean; mshr: Mshr; ok: boolean; way: Way; end;

  -- top, L2 and fills
  wbFifo   : record valid: boolean; entry: WbEntry; end;
  l2Image  : array [Line] of array [Sector] of Data;
  beats    : array [Mshr] of array [Sector] of record valid: boolean; data: Data; end;
  fillReg  : record valid: boolean; mshr: Mshr; sector: Sector; data: Data; end;

  -- ray_state
  mshrs    : array [Mshr] of MshrState;
  next     : array [Ray] of Ray;
  parkLine : array [Ray] of Line;
  parkNode : array [Ray] of Sector;
  parked   : array [Ray] of boolean;
  waitList : record empty: boolean; head: Ray; tail: Ray; end;
  refillRetry : array [Ray] of boolean;
  walk     : record active: boolean; line: Line; way: Way; cur: Ray;
                    tail: Ray; empty: boolean; refill: Mask; end;
  brq      : record valid: boolean; req: Request; end;
  spillBuf : record busy: boolean; ray: Ray; send: boolean; parked: boolean;
                    released: boolean; end;

  -- rays
  fetchBusy : array [Ray] of boolean;
  fetchLine : array [Ray] of Line;
  fetchNode : array [Ray] of Sector;
  stack     : array [Ray] of StackMode;
  refillSend: array [Ray] of boolean;
  rsp       : record valid: boolean; ray: Ray; line: Line; data: Data; end;


-- ============================================================================
-- Functions
-- ============================================================================

function SpillSector(r: Ray): Sector;
begin
  return r;
end;

function Covers(a: Mask; b: Mask): boolean;
begin
  return forall s: Sector do b[s] -> a[s] end;
end;

function FreeMshr(): boolean;
begin
  return exists m: Mshr do mshrs[m].mode = FREE end;
end;

function WbHolds(l: Line): boolean;
begin
  return exists i: 0..WB_DEPTH-1 do i < wbBuf.count & wbBuf.entry[i].line = l end;
end;

function MissSlotsUsed(): 0..MISSQ_DEPTH+3;
var n: 0..MISSQ_DEPTH+3;
begin
  n := missq.count;
  if stIn.valid & stIn.kind != ALLOC then n := n + 1; end;
  if stTr.valid & stTr.kind != ALLOC then n := n + 1; end;
  if stTc.valid & stTc.kind != ALLOC then n := n + 1; end;
  return n;
end;

procedure StaleSector(l: Line; s: Sector);
begin
  l2Image[l][s].fresh := false;
  for w: Way do
    if tagSet[w] & tagMacro[w] = l & valid[w][s] then
      dataRam[w][s].fresh := false;
    end;
  end;
  for i: 0..WB_DEPTH-1 do
    if i < wbBuf.count & wbBuf.entry[i].line = l & wbBuf.entry[i].sector = s then
      wbBuf.entry[i].data.fresh := false;
    end;
  end;
  if wbFifo.valid & wbFifo.entry.line = l & wbFifo.entry.sector = s then
    wbFifo.entry.data.fresh := false;
  end;
  for m: Mshr do
    if beats[m][s].valid & beats[m][s].data.line = l then
      beats[m][s].data.fresh := false;
    end;
  end;
  if fillReg.valid & fillReg.sector = s & fillReg.data.line = l then
    fillReg.data.fresh := false;
  end;
end;

procedure SqPush(k: Kind; r: Ray; l: Line; s: Sector);
begin
  assert sq.count < SQ_DEPTH "sq overflow";
  sq.entry[sq.count].kind := k;
  sq.entry[sq.count].ray := r;
  sq.entry[sq.count].line := l;
  sq.entry[sq.count].sector := s;
  if k = SPILL then
    sq.entry[sq.count].data.line := SPILL_LINE;
    sq.entry[sq.count].data.fresh := true;
  end;
  sq.count := sq.count + 1;
end;

procedure BrqLoad(k: Kind; r: Ray; l: Line; s: Sector);
begin
  assert !brq.valid "brq overwritten";
  brq.valid := true;
  brq.req.kind := k;
  brq.req.ray := r;
  brq.req.line := l;
  brq.req.sector := s;
end;

-- ray lists through the next pointers
procedure ListAppend(var empty: boolean; var head: Ray; var tail: Ray; r: Ray);
begin
  if empty then
    head := r;
  else
    next[tail] := r;
  end;
  tail := r;
  empty := false;
end;

procedure ParkRay(r: Ray; l: Line; s: Sector);
begin
  if parked[r] then
    error "ray parked twice";
  end;
  parked[r] := true;
  parkLine[r] := l;
  parkNode[r] := s;
end;

procedure UnparkRay(r: Ray);
begin
  parked[r] := false;
  undefine parkLine[r];
  undefine parkNode[r];
  undefine next[r];
end;

procedure Evict(w: Way; l: Line);
begin
  assert reserved[w] = 0 "victim way is reserved";
  if tagSet[w] then
    for s: Sector do
      if dirty[w][s] then
        assert wbBuf.count < WB_DEPTH "writeback buffer overflow";
        wbBuf.entry[wbBuf.count].line := tagMacro[w];
        wbBuf.entry[wbBuf.count].sector := s;
        wbBuf.entry[wbBuf.count].data := dataRam[w][s];
        wbBuf.count := wbBuf.count + 1;
      end;
    end;
  end;
  tagMacro[w] := l;
  tagSet[w] := true;
  for s: Sector do
    valid[w][s] := false;
    dirty[w][s] := false;
    undefine dataRam[w][s];
  end;
end;

function Victim(): -1..WAY_COUNT-1;
begin
  if reserved[lru] = 0 then return lru; end;
  for w: Way do
    if reserved[w] = 0 then return w; end;
  end;
  return -1;
end;

procedure Touch(w: Way);
begin
  lru := (w + 1) % WAY_COUNT;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  undefine tagMacro;
  undefine dataRam;
  for w: Way do
    tagSet[w] := false;
    reserved[w] := 0;
    for s: Sector do
      valid[w][s] := false;
      dirty[w][s] := false;
    end;
  end;
  lru := 0;
  undefine pq;  pq.count := 0;
  undefine sq;  sq.count := 0;
  undefine allocReg; allocReg.valid := false;
  undefine stIn; stIn.valid := false;
  undefine stTr; stTr.valid := false;
  undefine stTc; stTc.valid := false;
  undefine wbBuf; wbBuf.count := 0;
  undefine missq; missq.count := 0;
  undefine ackReg; ackReg.valid := false;
  undefine wbFifo; wbFifo.valid := false;
  for l: Line do
    for s: Sector do
      l2Image[l][s].line := l;
      l2Image[l][s].fresh := true;
    end;
  end;
  undefine beats;
  for m: Mshr do for s: Sector do beats[m][s].valid := false; end; end;
  undefine fillReg; fillReg.valid := false;
  undefine mshrs;
  for m: Mshr do mshrs[m].mode := FREE; end;
  undefine next;
  undefine parkLine;
  undefine parkNode;
  for r: Ray do
    parked[r] := false;
    refillRetry[r] := false;
    fetchBusy[r] := false;
    stack[r] := EMPTY;
    refillSend[r] := false;
  end;
  undefine fetchLine;
  undefine fetchNode;
  undefine waitList; waitList.empty := true;
  undefine walk; walk.active := false;
  undefine brq; brq.valid := false;
  undefine spillBuf;
  spillBuf.busy := false;
  spillBuf.send := false;
  spillBuf.parked := false;
  spillBuf.released := false;
  undefine rsp; rsp.valid := false;
end;

-- ============================================================================
-- Bank stages
-- ============================================================================

procedure MissOut(k: Kind; r: Ray; l: Line; s: Sector);
begin
  assert missq.count < MISSQ_DEPTH "miss without a miss slot";
  missq.entry[missq.count].kind := k;
  missq.entry[missq.count].ray := r;
  missq.entry[missq.count].line := l;
  missq.entry[missq.count].sector := s;
  missq.entry[missq.count].wb := k != SPILL & WbHolds(l);
  missq.count := missq.count + 1;
end;

-- The fill register writes the bank and notifies ray_state in one cycle
procedure FillWrite();
var m: Mshr;
    w: Way;
begin
  m := fillReg.mshr;
  if mshrs[m].mode != OPEN | mshrs[m].received[fillReg.sector] then
    error "fill for an MSHR not waiting for it";
  end;
  w := mshrs[m].way;
  if reserved[w] = 0 | !tagSet[w] | tagMacro[w] != mshrs[m].line then
    error "fill to a way not reserved for its line";
  end;
  valid[w][fillReg.sector] := true;
  dirty[w][fillReg.sector] := false;
  dataRam[w][fillReg.sector] := fillReg.data;
  mshrs[m].received[fillReg.sector] := true;
  if Covers(mshrs[m].received, mshrs[m].requested) then
    mshrs[m].mode := DONE;
  end;
  undefine fillReg;
  fillReg.valid := false;
end;

procedure Compare(var tagWrite: boolean; var tagWay: Way);
var x: Slot;
    hitWay: -1..WAY_COUNT-1;
    v: -1..WAY_COUNT-1;
begin
  x := stTc;
  hitWay := -1;
  for w: Way do
    if x.tagOk[w] & x.tags[w] = x.line then hitWay := w; end;
  end;

  switch x.kind
  case FETCH:
    if hitWay >= 0 & valid[hitWay][x.sector] then
      Touch(hitWay);
      assert !rsp.valid "response register busy";
      rsp.valid := true;
      rsp.ray := x.ray;
      rsp.line := x.line;
      rsp.data := dataRam[hitWay][x.sector];
    else
      MissOut(FETCH, x.ray, x.line, x.sector);
    end;

  case REFILL:
    if hitWay >= 0 & valid[hitWay][x.sector] then
      if stack[x.ray] != REFILLING then
        error "refill data for a ray without a refill";
      end;
      assert dataRam[hitWay][x.sector].line = SPILL_LINE &
             dataRam[hitWay][x.sector].fresh "refill returned stale stack entries";
      dirty[hitWay][x.sector] := false;
      stack[x.ray] := EMPTY;
    else
      MissOut(REFILL, x.ray, x.line, x.sector);
    end;

  case SPILL:
    v := hitWay;
    if v < 0 & WB_DEPTH - wbBuf.count >= SECTOR_COUNT then
      v := Victim();
      if v >= 0 then
        Evict(v, x.line);
        tagWrite := true;
        tagWay := v;
      end;
    end;
    if v >= 0 then
      valid[v][x.sector] := true;
      dirty[v][x.sector] := true;
      dataRam[v][x.sector] := x.data;
      Touch(v);
      if !spillBuf.busy | spillBuf.ray != x.ray | stack[x.ray] != SPILLING then
        error "spill acknowledge for a ray without a spill";
      end;
      stack[x.ray] := SPILLED;
      undefine spillBuf.ray;
      spillBuf.busy := false;
      spillBuf.parked := false;
      spillBuf.released := false;
    else
      MissOut(SPILL, x.ray, x.line, x.sector);
    end;

  case ALLOC:
    assert !ackReg.valid "ack register busy";
    ackReg.valid := true;
    ackReg.mshr := x.mshr;
    if hitWay >= 0 then
      assert reserved[hitWay] < RESERVE_MAX "reservation count overflow";
      reserved[hitWay] := reserved[hitWay] + 1;
      ackReg.ok := true;
      ackReg.way := hitWay;
    else
      v := Victim();
      if v < 0 | WbHolds(x.line) then
        ackReg.ok := false;
      else
        Evict(v, x.line);
        tagWrite := true;
        tagWay := v;
        reserved[v] := reserved[v] + 1;
        Touch(v);
        ackReg.ok := true;
        ackReg.way := v;
      end;
    end;
  end;
  undefine stTc;
  stTc.valid := false;
end;

procedure TagRead(var slot: Slot);
begin
  for w: Way do
    slot.tagOk[w] := tagSet[w];
    if tagSet[w] then slot.tags[w] := tagMacro[w]; else undefine slot.tags[w]; end;
  end;
end;

procedure BankClock();
var tcStall: boolean;
    tagWrite: boolean;
    tagWay: Way;
    fillHere: boolean;
begin
  fillHere := fillReg.valid;
  if fillHere then
    FillWrite();
  end;

  -- compare stage, held while a fill owns the data macros
  tagWrite := false;
  tcStall := stTc.valid & fillHere & stTc.kind != ALLOC;
  if stTc.valid & !tcStall then
    Compare(tagWrite, tagWay);
  end;

  -- The tag-read stage carries the macro output read with the address of
  -- the previous cycle. A tag written by the compare stage in this cycle
  -- is forwarded into it, because the macro returned the old word.
  if !stTc.valid & stTr.valid then
    stTc := stTr;
    if tagWrite & !PLANT_NO_TAG_FORWARD then
      stTc.tags[tagWay] := tagMacro[tagWay];
      stTc.tagOk[tagWay] := true;
    end;
    undefine stTr;
    stTr.valid := false;
  end;

  if !stTr.valid & stIn.valid then
    stTr := stIn;
    TagRead(stTr);
    undefine stIn;
    stIn.valid := false;
  end;

  -- input register: sq, then allocation, then the port queue
  if !stIn.valid then
    if sq.count > 0 & MissSlotsUsed() < MISSQ_DEPTH then
      stIn.valid := true;
      stIn.kind := sq.entry[0].kind;
      stIn.ray := sq.entry[0].ray;
      stIn.line := sq.entry[0].line;
      stIn.sector := sq.entry[0].sector;
      if sq.entry[0].kind = SPILL then stIn.data := sq.entry[0].data; end;
      for i: 0..SQ_DEPTH-1 do
        if i + 1 < SQ_DEPTH then sq.entry[i] := sq.entry[i+1]; end;
      end;
      undefine sq.entry[SQ_DEPTH-1];
      sq.count := sq.count - 1;
    elsif allocReg.valid & !ackReg.valid & WB_DEPTH - wbBuf.count >= SECTOR_COUNT then
      stIn.valid := true;
      stIn.kind := ALLOC;
      stIn.mshr := allocReg.mshr;
      stIn.line := allocReg.line;
      stIn.sector := 0;
      undefine allocReg;
      allocReg.valid := false;
    elsif pq.count > 0 & MissSlotsUsed() < MISSQ_DEPTH then
      stIn.valid := true;
      stIn.kind := FETCH;
      stIn.ray := pq.entry[0].ray;
      stIn.line := pq.entry[0].line;
      stIn.sector := pq.entry[0].sector;
      for i: 0..PQ_DEPTH-1 do
        if i + 1 < PQ_DEPTH then pq.entry[i] := pq.entry[i+1]; end;
      end;
      undefine pq.entry[PQ_DEPTH-1];
      pq.count := pq.count - 1;
    end;
  end;

  -- writebacks, in order, ahead of reads
  if wbFifo.valid then
    l2Image[wbFifo.entry.line][wbFifo.entry.sector] := wbFifo.entry.data;
    undefine wbFifo;
    wbFifo.valid := false;
  end;
  if wbBuf.count > 0 then
    wbFifo.valid := true;
    wbFifo.entry := wbBuf.entry[0];
    for i: 0..WB_DEPTH-1 do
      if i + 1 < WB_DEPTH then wbBuf.entry[i] := wbBuf.entry[i+1]; end;
    end;
    undefine wbBuf.entry[WB_DEPTH-1];
    wbBuf.count := wbBuf.count - 1;
  end;
end;

-- ============================================================================
-- ray_state
-- ============================================================================

procedure TakeAck(m: Mshr; ok: boolean; w: Way);
begin
  if mshrs[m].mode != ALLOCATING then
    error "allocation acknowledge for an MSHR not allocating";
  end;
  if ok then
    mshrs[m].mode := OPEN;
    mshrs[m].way := w;
  else
    -- splice the list onto the wait list
    if !mshrs[m].empty then
      if waitList.empty then
        waitList.head := mshrs[m].head;
      else
        next[waitList.tail] := mshrs[m].head;
      end;
      waitList.tail := mshrs[m].tail;
      waitList.empty := false;
    end;
    for s: Sector do
      if mshrs[m].refill[s] then refillRetry[s] := true; end;
    end;
    undefine mshrs[m];
    mshrs[m].mode := FREE;
  end;
end;

procedure OpenMshr(m: Mshr; l: Line; s: Sector; isRefill: boolean);
begin
  mshrs[m].mode := ALLOCATING;
  mshrs[m].line := l;
  for t: Sector do
    mshrs[m].requested[t] := t = s;
    mshrs[m].issued[t] := false;
    mshrs[m].received[t] := false;
    mshrs[m].refill[t] := isRefill & t = s;
  end;
  mshrs[m].empty := true;
  allocReg.valid := true;
  allocReg.mshr := m;
  allocReg.line := l;
end;

-- Returns false when the miss must stay at the head of the miss queue
function Intake(var brqFree: boolean): boolean;
var mis: Miss;
    found: -1..MSHR_COUNT-1;
    freeM: -1..MSHR_COUNT-1;
begin
  mis := missq.entry[0];
  found := -1;
  freeM := -1;
  for k: Mshr do
    if mshrs[k].mode != FREE & mshrs[k].line = mis.line then found := k; end;
    if mshrs[k].mode = FREE & freeM < 0 then freeM := k; end;
  end;

  switch mis.kind
  case FETCH:
    if mis.wb | found < 0 & freeM < 0 then
      ParkRay(mis.ray, mis.line, mis.sector);
      ListAppend(waitList.empty, waitList.head, waitList.tail, mis.ray);
    elsif found >= 0 & mshrs[found].mode = DONE then
      if !brqFree then return false; end;
      BrqLoad(FETCH, mis.ray, mis.line, mis.sector);
      brqFree := false;
    elsif found >= 0 then
      ParkRay(mis.ray, mis.line, mis.sector);
      ListAppend(mshrs[found].empty, mshrs[found].head, mshrs[found].tail, mis.ray);
      mshrs[found].requested[mis.sector] := true;
    else
      if allocReg.valid then return false; end;
      OpenMshr(freeM, mis.line, mis.sector, false);
      ParkRay(mis.ray, mis.line, mis.sector);
      ListAppend(mshrs[freeM].empty, mshrs[freeM].head, mshrs[freeM].tail, mis.ray);
    end;

  case REFILL:
    if stack[mis.ray] != REFILLING | refillRetry[mis.ray] then
      error "refill miss for a ray without a refill";
    end;
    if mis.wb | found < 0 & freeM < 0 then
      refillRetry[mis.ray] := true;
    elsif found >= 0 & mshrs[found].mode = DONE then
      if !brqFree then return false; end;
      BrqLoad(REFILL, mis.ray, mis.line, mis.sector);
      brqFree := false;
    elsif found >= 0 then
      mshrs[found].refill[mis.sector] := true;
      mshrs[found].requested[mis.sector] := true;
    else
      if allocReg.valid then return false; end;
      OpenMshr(freeM, mis.line, mis.sector, true);
    end;

  case SPILL:
    if !spillBuf.busy | spillBuf.ray != mis.ray | spillBuf.send | spillBuf.parked then
      error "spill miss the spill buffer did not expect";
    end;
    if spillBuf.released then
      spillBuf.send := true;
    else
      spillBuf.parked := true;
    end;

  else
    error "unexpected miss kind";
  end;
  return true;
end;

procedure MissPop();
begin
  for i: 0..MISSQ_DEPTH-1 do
    if i + 1 < MISSQ_DEPTH then missq.entry[i] := missq.entry[i+1]; end;
  end;
  undefine missq.entry[MISSQ_DEPTH-1];
  missq.count := missq.count - 1;
end;

procedure RayStateClock(ackValid: boolean; ackMshr: Mshr; ackOk: boolean; ackWay: Way;
                        missWaiting: boolean; brqFreeIn: boolean);
var brqFree: boolean;
    r: Ray;
    loaded: boolean;
begin
  brqFree := brqFreeIn;

  if ackValid then
    TakeAck(ackMshr, ackOk, ackWay);
  end;

  -- walker: load, issue one ray per cycle, or end
  if walk.active then
    if exists s: Sector do walk.refill[s] end then
      if brqFree then
        for s: Sector do
          if walk.refill[s] & brqFree then
            BrqLoad(REFILL, s, walk.line, s);
            walk.refill[s] := false;
            brqFree := false;
          end;
        end;
      end;
    elsif !walk.empty then
      if brqFree then
        r := walk.cur;
        BrqLoad(FETCH, r, walk.line, parkNode[r]);
        brqFree := false;
        if r = walk.tail then
          walk.empty := true;
          undefine walk.cur;
          undefine walk.tail;
        else
          walk.cur := next[r];
        end;
        UnparkRay(r);
      end;
    else
      -- walk end: the way may be a victim again
      if reserved[walk.way] = 0 then
        error "release of a way that is not reserved";
      end;
      reserved[walk.way] := reserved[walk.way] - 1;
      undefine walk;
      walk.active := false;
      if spillBuf.parked then
        spillBuf.parked := false;
        spillBuf.send := true;
      elsif spillBuf.busy & !spillBuf.send then
        spillBuf.released := true;
      end;
    end;
  else
    loaded := false;
    for k: Mshr do
      if !loaded & mshrs[k].mode = DONE then
        walk.active := true;
        walk.line := mshrs[k].line;
        walk.way := mshrs[k].way;
        walk.refill := mshrs[k].refill;
        walk.empty := mshrs[k].empty;
        if !mshrs[k].empty then
          walk.cur := mshrs[k].head;
          walk.tail := mshrs[k].tail;
        end;
        undefine mshrs[k];
        mshrs[k].mode := FREE;
        loaded := true;
      end;
    end;
  end;

  -- wait list, one ray per cycle while an MSHR is free
  if brqFree & !waitList.empty & FreeMshr() then
    r := waitList.head;
    BrqLoad(FETCH, r, parkLine[r], parkNode[r]);
    brqFree := false;
    if r = waitList.tail then
      undefine waitList;
      waitList.empty := true;
    else
      waitList.head := next[r];
    end;
    UnparkRay(r);
  end;

  -- miss intake, one per cycle
  if missWaiting then
    if Intake(brqFree) then
      MissPop();
    end;
  end;

  -- refill retries, spill and refill sends
  for k: Ray do
    if brqFree & refillRetry[k] & FreeMshr() then
      BrqLoad(REFILL, k, SPILL_LINE, SpillSector(k));
      refillRetry[k] := false;
      brqFree := false;
    end;
  end;
  if brqFree & spillBuf.busy & spillBuf.send then
    BrqLoad(SPILL, spillBuf.ray, SPILL_LINE, SpillSector(spillBuf.ray));
    spillBuf.send := false;
    spillBuf.released := false;
    brqFree := false;
  end;
  for k: Ray do
    if brqFree & refillSend[k] then
      BrqLoad(REFILL, k, SPILL_LINE, SpillSector(k));
      refillSend[k] := false;
      brqFree := false;
    end;
  end;

  -- one L2 read per cycle, only behind every queued writeback
  if !wbFifo.valid & wbBuf.count = 0 then
    loaded := false;
    for k: Mshr do
      if !loaded & mshrs[k].mode = OPEN &
         exists s: Sector do mshrs[k].requested[s] & !mshrs[k].issued[s] end then
        for s: Sector do
          if mshrs[k].requested[s] & !mshrs[k].issued[s] then
            beats[k][s].valid := true;
            beats[k][s].data := l2Image[mshrs[k].line][s];
            mshrs[k].issued[s] := true;
          end;
        end;
        loaded := true;
      end;
    end;
  end;
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- One firing is one clock edge. Registers read at the start of the rule are
-- copied first, so a value written in this edge is seen only in the next.
ruleset act: Action; r: Ray; nl: 0..NODE_LINES-1; ns: Sector; beat: 0..BEAT_COUNT do
  rule "clock"
    (act = IDLE_ACT -> r = 0 & nl = 0 & ns = 0) &
    (act = FETCH_ACT -> !fetchBusy[r] & pq.count < PQ_DEPTH) &
    (act = SPILL_ACT -> r = RAY_COUNT-1 & stack[r] = EMPTY & !spillBuf.busy & nl = 0 & ns = 0) &
    (act = REFILL_ACT -> stack[r] = SPILLED & nl = 0 & ns = 0) &
    (beat < BEAT_COUNT -> beats[beat / SECTOR_COUNT][beat % SECTOR_COUNT].valid)
  ==>
  var ackValid: boolean;
      ackMshr: Mshr;
      ackOk: boolean;
      ackWay: Way;
      missWaiting: boolean;
      brqFree: boolean;
  begin
    -- rays take the response
    if rsp.valid then
      if !fetchBusy[rsp.ray] | rsp.line != fetchLine[rsp.ray] then
        error "response the ray did not expect";
      end;
      assert rsp.data.line = rsp.line & rsp.data.fresh "node data from another line";
      fetchBusy[rsp.ray] := false;
      undefine fetchLine[rsp.ray];
      undefine fetchNode[rsp.ray];
      undefine rsp;
      rsp.valid := false;
    end;

    -- registers that ray_state reads in this cycle
    ackValid := ackReg.valid;
    if ackValid then
      ackMshr := ackReg.mshr;
      ackOk := ackReg.ok;
      if ackOk then ackWay := ackReg.way; else ackWay := 0; end;
      undefine ackReg;
      ackReg.valid := false;
    else
      ackMshr := 0;
      ackOk := false;
      ackWay := 0;
    end;
    missWaiting := missq.count > 0;

    -- ray_state's brq register goes straight to the bank
    if brq.valid & sq.count < SQ_DEPTH then
      SqPush(brq.req.kind, brq.req.ray, brq.req.line, brq.req.sector);
      undefine brq;
      brq.valid := false;
    end;
    brqFree := !brq.valid;

    BankClock();
    RayStateClock(ackValid, ackMshr, ackOk, ackWay, missWaiting, brqFree);

    -- L2 returns one beat into the fill register
    if beat < BEAT_COUNT then
      assert !fillReg.valid "fill register overwritten";
      fillReg.valid := true;
      fillReg.mshr := beat / SECTOR_COUNT;
      fillReg.sector := beat % SECTOR_COUNT;
      fillReg.data := beats[beat / SECTOR_COUNT][beat % SECTOR_COUNT].data;
      undefine beats[beat / SECTOR_COUNT][beat % SECTOR_COUNT];
      beats[beat / SECTOR_COUNT][beat % SECTOR_COUNT].valid := false;
    end;

    -- one ray request per cycle
    switch act
    case FETCH_ACT:
      fetchBusy[r] := true;
      fetchLine[r] := nl;
      fetchNode[r] := ns;
      pq.entry[pq.count].kind := FETCH;
      pq.entry[pq.count].ray := r;
      pq.entry[pq.count].line := nl;
      pq.entry[pq.count].sector := ns;
      pq.count := pq.count + 1;
    case SPILL_ACT:
      StaleSector(SPILL_LINE, SpillSector(r));
      stack[r] := SPILLING;
      spillBuf.busy := true;
      spillBuf.ray := r;
      spillBuf.send := true;
      spillBuf.parked := false;
      spillBuf.released := false;
    case REFILL_ACT:
      stack[r] := REFILLING;
      refillSend[r] := true;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a line is in one way only"
  forall a: Way do forall b: Way do
    a != b & tagSet[a] & tagSet[b] -> tagMacro[a] != tagMacro[b]
  end end;

invariant "an open MSHR owns a reserved way with its tag"
  forall m: Mshr do
    mshrs[m].mode = OPEN | mshrs[m].mode = DONE ->
      reserved[mshrs[m].way] > 0 & tagSet[mshrs[m].way] &
      tagMacro[mshrs[m].way] = mshrs[m].line
  end;

invariant "one MSHR per line"
  forall a: Mshr do forall b: Mshr do
    a != b & mshrs[a].mode != FREE & mshrs[b].mode != FREE -> mshrs[a].line != mshrs[b].line
  end end;

liveness "every request completes"
  forall r: Ray do
    !fetchBusy[r] & stack[r] != SPILLING & stack[r] != REFILLING & !parked[r]
  end &
  (forall m: Mshr do mshrs[m].mode = FREE end) & !walk.active & waitList.empty;

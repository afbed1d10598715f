-- ============================================================================
-- messages.m : node cache miss, spill and reissue messages
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  RAY_COUNT     : 3;
  MSHR_COUNT    : 2;
  WAY_COUNT     : 2;
  SECTOR_COUNT  : 2;
  NODE_LINES    : 2;
  SPILL_LINES   : 1;
  LINE_COUNT    : 3;
  STACK_SLOTS   : 1;
  STACK_LIMIT   : 2;
  PQ_DEPTH      : 2;
  SQ_DEPTH      : 2;
  STQ_DEPTH     : 1;
  MISSQ_DEPTH   : 2;
  WB_DEPTH      : 2;
  WBF_DEPTH     : 1;
  L2_DEPTH      : 2;

  RESERVE_MAX   : 3;
  POP_LINES     : 1;

  -- Traffic mix, one of the two per run
  FETCH_TRAFFIC : true;
  STACK_TRAFFIC : false;

  -- Planted faults, all false in the checked model
  PLANT_READ_PASSES_WRITEBACK : false;
  PLANT_RESERVE_BIT           : false;
  PLANT_SPILL_WAITS_FOR_WALK  : false;

type
  Ray      : 0..RAY_COUNT-1;
  Mshr     : 0..MSHR_COUNT-1;
  Way      : 0..WAY_COUNT-1;
  Sector   : 0..SECTOR_COUNT-1;
  Line     : 0..LINE_COUNT-1;
  NodeLine : 0..NODE_LINES-1;
  Kind     : enum { FETCH, POP, SPILL, REFILL };
  StackOp  : enum { OP_POP, OP_PUSH };
  MshrMode : enum { FREE, ALLOC, OPEN, DONE };
  Parking  : enum { IDLE, ON_MSHR, ON_WALK, ON_WAIT };
  Mask     : array [Sector] of boolean;

  -- Data is its source line and whether it is the newest copy
  Data : record
    line  : Line;
    fresh : boolean;
  end;

  Lookup : record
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

  AllocCmd : record
    mshr : Mshr;
    line : Line;
  end;

  WbEntry : record
    line   : Line;
    sector : Sector;
    data   : Data;
  end;

  L2Request : record
    write  : boolean;
    line   : Line;
    sector : Sector;
    mask   : Mask;
    mshr   : Mshr;
    data   : Data;
  end;

  WayState : record
    present  : boolean;
    tag      : Line;
    valid    : Mask;
    dirty    : Mask;
    data     : array [Sector] of Data;
    reserved : 0..RESERVE_MAX;
  end;

  MshrState : record
    mode      : MshrMode;
    line      : Line;
    way       : Way;
    requested : Mask;
    issued    : Mask;
    received  : Mask;
    refill    : Mask;
  end;

  RayState : record
    count       : 0..STACK_SLOTS;
    depth       : 0..1;
    refillBusy  : boolean;
    refillSend  : boolean;
    refillRetry : boolean;
    spillBusy   : boolean;
    park        : Parking;
    parkMshr    : Mshr;
    op          : Kind;
    line        : Line;
    sector      : Sector;
    recordBusy  : boolean;
  end;

  Client : record
    outstanding : boolean;
    isPop       : boolean;
    expectEmpty : boolean;
    depth       : 0..STACK_LIMIT;
  end;

  Response : record
    valid : boolean;
    pop   : boolean;
    empty : boolean;
    line  : Line;
    data  : Data;
  end;

  Beat : record
    valid : boolean;
    data  : Data;
  end;

  StackEntry : record
    ray : Ray;
    op  : StackOp;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- bank
  ways    : array [Way] of WayState;
  pq      : record count: 0..PQ_DEPTH;    entry: array [0..PQ_DEPTH-1] of Lookup;   end;
  sq      : record count: 0..SQ_DEPTH;    entry: array [0..SQ_DEPTH-1] of Lookup;   end;
  allocq  : record full: boolean;         entry: AllocCmd;                          end;
  wbBuf   : record count: 0..WB_DEPTH;    entry: array [0..WB_DEPTH-1] of WbEntry;  end;
  missq   : record count: 0..MISSQ_DEPTH; entry: array [0..MISSQ_DEPTH-1] of Miss; end;

  -- top and L2
  wbFifo  : record count: 0..WBF_DEPTH;   entry: array [0..WBF_DEPTH-1] of WbEntry; end;
  l2q     : record count: 0..L2_DEPTH;    entry: array [0..L2_DEPTH-1] of L2Request; end;
  l2Image : array [Line] of array [Sector] of Data;
  beats   : array [Mshr] of array [Sector] of Beat;

  -- ray_state
  mshrs   : array [Mshr] of MshrState;
  rays    : array [Ray] of RayState;
  stq     : record count: 0..STQ_DEPTH;   entry: array [0..STQ_DEPTH-1] of StackEntry; end;
  walk    : record active: boolean; line: Line; way: Way; refill: Mask; end;
  spillBuf: record busy: boolean; ray: Ray; send: boolean; parked: boolean; released: boolean; data: Data; end;

  -- rays and their responses
  clients : array [Ray] of Client;
  rsp     : array [Ray] of Response;

-- ============================================================================
-- Functions
-- ============================================================================

function SpillLine(r: Ray): Line;
begin
  return NODE_LINES + r / SECTOR_COUNT;
end;

function SpillSector(r: Ray): Sector;
begin
  return r % SECTOR_COUNT;
end;

function SpillOwner(l: Line; s: Sector): Ray;
begin
  return (l - NODE_LINES) * SECTOR_COUNT + s;
end;

function EmptyMask(m: Mask): boolean;
begin
  return forall s: Sector do !m[s] end;
end;

function Covers(a: Mask; b: Mask): boolean;
begin
  return forall s: Sector do b[s] -> a[s] end;
end;

function FindWay(l: Line): -1..WAY_COUNT-1;
begin
  for w: Way do
    if ways[w].present & ways[w].tag = l then
      return w;
    end;
  end;
  return -1;
end;

function DirtyCount(w: Way): 0..SECTOR_COUNT;
var n: 0..SECTOR_COUNT;
begin
  n := 0;
  if ways[w].present then
    for s: Sector do
      if ways[w].dirty[s] then n := n + 1; end;
    end;
  end;
  return n;
end;

function WbHolds(l: Line): boolean;
begin
  return exists i: 0..WB_DEPTH-1 do i < wbBuf.count & wbBuf.entry[i].line = l end;
end;

function SqFree(): 0..SQ_DEPTH;
begin
  return SQ_DEPTH - sq.count;
end;

function FreeMshr(): boolean;
begin
  return exists m: Mshr do mshrs[m].mode = FREE end;
end;

-- A new spill makes every other copy of its sector stale
procedure StaleSector(l: Line; s: Sector);
begin
  l2Image[l][s].fresh := false;
  for w: Way do
    if ways[w].present & ways[w].tag = l & ways[w].valid[s] then
      ways[w].data[s].fresh := false;
    end;
  end;
  for i: 0..WB_DEPTH-1 do
    if i < wbBuf.count & wbBuf.entry[i].line = l & wbBuf.entry[i].sector = s then
      wbBuf.entry[i].data.fresh := false;
    end;
  end;
  for i: 0..WBF_DEPTH-1 do
    if i < wbFifo.count & wbFifo.entry[i].line = l & wbFifo.entry[i].sector = s then
      wbFifo.entry[i].data.fresh := false;
    end;
  end;
  for i: 0..L2_DEPTH-1 do
    if i < l2q.count & l2q.entry[i].write & l2q.entry[i].line = l & l2q.entry[i].sector = s then
      l2q.entry[i].data.fresh := false;
    end;
  end;
  for m: Mshr do
    if beats[m][s].valid & beats[m][s].data.line = l then
      beats[m][s].data.fresh := false;
    end;
  end;
end;

-- ============================================================================
-- Queues
-- ============================================================================

procedure SqPush(k: Kind; r: Ray; l: Line; s: Sector);
begin
  assert sq.count < SQ_DEPTH "sq overflow";
  sq.entry[sq.count].kind := k;
  sq.entry[sq.count].ray := r;
  sq.entry[sq.count].line := l;
  sq.entry[sq.count].sector := s;
  sq.count := sq.count + 1;
end;

procedure SqPop();
begin
  for i: 0..SQ_DEPTH-1 do
    if i + 1 < SQ_DEPTH then
      sq.entry[i] := sq.entry[i+1];
    end;
  end;
  undefine sq.entry[SQ_DEPTH-1];
  sq.count := sq.count - 1;
end;

procedure PqPop();
begin
  for i: 0..PQ_DEPTH-1 do
    if i + 1 < PQ_DEPTH then
      pq.entry[i] := pq.entry[i+1];
    end;
  end;
  undefine pq.entry[PQ_DEPTH-1];
  pq.count := pq.count - 1;
end;

procedure MissPush(k: Kind; r: Ray; l: Line; s: Sector);
begin
  assert missq.count < MISSQ_DEPTH "miss sent without a miss credit";
  missq.entry[missq.count].kind := k;
  missq.entry[missq.count].ray := r;
  missq.entry[missq.count].line := l;
  missq.entry[missq.count].sector := s;
  missq.entry[missq.count].wb := WbHolds(l);
  missq.count := missq.count + 1;
end;

procedure MissPop();
begin
  for i: 0..MISSQ_DEPTH-1 do
    if i + 1 < MISSQ_DEPTH then
      missq.entry[i] := missq.entry[i+1];
    end;
  end;
  undefine missq.entry[MISSQ_DEPTH-1];
  missq.count := missq.count - 1;
end;

procedure WbPush(l: Line; s: Sector; d: Data);
begin
  assert wbBuf.count < WB_DEPTH "writeback buffer overflow";
  wbBuf.entry[wbBuf.count].line := l;
  wbBuf.entry[wbBuf.count].sector := s;
  wbBuf.entry[wbBuf.count].data := d;
  wbBuf.count := wbBuf.count + 1;
end;

procedure WbPop();
begin
  for i: 0..WB_DEPTH-1 do
    if i + 1 < WB_DEPTH then
      wbBuf.entry[i] := wbBuf.entry[i+1];
    end;
  end;
  undefine wbBuf.entry[WB_DEPTH-1];
  wbBuf.count := wbBuf.count - 1;
end;

procedure WbfPop();
begin
  for i: 0..WBF_DEPTH-1 do
    if i + 1 < WBF_DEPTH then
      wbFifo.entry[i] := wbFifo.entry[i+1];
    end;
  end;
  undefine wbFifo.entry[WBF_DEPTH-1];
  wbFifo.count := wbFifo.count - 1;
end;

procedure L2Remove(n: 0..L2_DEPTH-1);
begin
  for i: 0..L2_DEPTH-1 do
    if i >= n & i + 1 < L2_DEPTH then
      l2q.entry[i] := l2q.entry[i+1];
    end;
  end;
  undefine l2q.entry[L2_DEPTH-1];
  l2q.count := l2q.count - 1;
end;

procedure StqPop();
begin
  for i: 0..STQ_DEPTH-1 do
    if i + 1 < STQ_DEPTH then
      stq.entry[i] := stq.entry[i+1];
    end;
  end;
  undefine stq.entry[STQ_DEPTH-1];
  stq.count := stq.count - 1;
end;

-- ============================================================================
-- Bank actions
-- ============================================================================

-- Victim eviction queues the dirty sectors before the new tag is visible
procedure Evict(w: Way; l: Line);
begin
  assert ways[w].reserved = 0 "victim way is reserved";
  if ways[w].present then
    for s: Sector do
      if ways[w].dirty[s] then
        assert ways[w].valid[s] "dirty sector not valid";
        WbPush(ways[w].tag, s, ways[w].data[s]);
      end;
    end;
  end;
  ways[w].present := true;
  ways[w].tag := l;
  for s: Sector do
    ways[w].valid[s] := false;
    ways[w].dirty[s] := false;
    undefine ways[w].data[s];
  end;
end;

-- A way can be held by one open MSHR and the walks of earlier MSHRs on
-- the same line, so the bank counts holders instead of keeping one bit.
procedure Reserve(w: Way);
begin
  if PLANT_RESERVE_BIT then
    ways[w].reserved := 1;
  else
    assert ways[w].reserved < RESERVE_MAX "reservation count overflow";
    ways[w].reserved := ways[w].reserved + 1;
  end;
end;

function VictimReady(w: Way): boolean;
begin
  return ways[w].reserved = 0 & WB_DEPTH - wbBuf.count >= SECTOR_COUNT;
end;

procedure Respond(r: Ray; pop: boolean; l: Line; d: Data);
begin
  assert !rsp[r].valid "second response for one ray";
  rsp[r].valid := true;
  rsp[r].pop := pop;
  rsp[r].empty := false;
  rsp[r].line := l;
  rsp[r].data := d;
end;

procedure RespondEmpty(r: Ray);
begin
  assert !rsp[r].valid "second response for one ray";
  rsp[r].valid := true;
  rsp[r].pop := true;
  rsp[r].empty := true;
end;

procedure RefillArrives(r: Ray; d: Data);
begin
  if !rays[r].refillBusy then
    error "refill data for a ray without a refill";
  end;
  assert d.line = SpillLine(r) & d.fresh "refill returned stale stack entries";
  assert rays[r].count = 0 "stack changed during a refill";
  rays[r].count := 1;
  rays[r].refillBusy := false;
end;

procedure SpillAcked(r: Ray);
begin
  if !rays[r].spillBusy | !spillBuf.busy | spillBuf.ray != r then
    error "spill acknowledge for a ray without a spill";
  end;
  rays[r].spillBusy := false;
  spillBuf.busy := false;
  spillBuf.send := false;
  spillBuf.parked := false;
  spillBuf.released := false;
  undefine spillBuf.ray;
  undefine spillBuf.data;
end;

-- ============================================================================
-- ray_state actions
-- ============================================================================

procedure AllocAcked(m: Mshr; ok: boolean; w: Way);
begin
  if mshrs[m].mode != ALLOC then
    error "allocation acknowledge for an MSHR not allocating";
  end;
  if ok then
    mshrs[m].mode := OPEN;
    mshrs[m].way := w;
  else
    -- splice the list onto the wait list and the refills onto retry
    for r: Ray do
      if rays[r].park = ON_MSHR & rays[r].parkMshr = m then
        rays[r].park := ON_WAIT;
        undefine rays[r].parkMshr;
      end;
    end;
    for s: Sector do
      if mshrs[m].refill[s] then
        rays[SpillOwner(mshrs[m].line, s)].refillRetry := true;
      end;
    end;
    undefine mshrs[m];
    mshrs[m].mode := FREE;
  end;
end;

procedure Park(r: Ray; where: Parking; m: Mshr; k: Kind; l: Line; s: Sector);
begin
  if rays[r].park != IDLE then
    error "ray parked twice";
  end;
  rays[r].park := where;
  if where = ON_MSHR then
    rays[r].parkMshr := m;
  end;
  rays[r].op := k;
  rays[r].line := l;
  rays[r].sector := s;
  if where = ON_WAIT | k = POP then
    if rays[r].recordBusy then
      error "ray record already holds a value";
    end;
    rays[r].recordBusy := true;
  end;
end;

procedure Unpark(r: Ray);
begin
  rays[r].park := IDLE;
  undefine rays[r].parkMshr;
  undefine rays[r].op;
  undefine rays[r].line;
  undefine rays[r].sector;
  rays[r].recordBusy := false;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  undefine ways;
  for w: Way do
    ways[w].present := false;
    ways[w].reserved := 0;
    for s: Sector do
      ways[w].valid[s] := false;
      ways[w].dirty[s] := false;
    end;
  end;
  undefine pq;   pq.count := 0;
  undefine sq;   sq.count := 0;
  undefine allocq; allocq.full := false;
  undefine wbBuf;  wbBuf.count := 0;
  undefine missq;  missq.count := 0;
  undefine wbFifo; wbFifo.count := 0;
  undefine l2q;    l2q.count := 0;
  for l: Line do
    for s: Sector do
      l2Image[l][s].line := l;
      l2Image[l][s].fresh := true;
    end;
  end;
  undefine beats;
  for m: Mshr do
    for s: Sector do beats[m][s].valid := false; end;
  end;
  undefine mshrs;
  for m: Mshr do mshrs[m].mode := FREE; end;
  undefine rays;
  for r: Ray do
    rays[r].count := 0;
    rays[r].depth := 0;
    rays[r].refillBusy := false;
    rays[r].refillSend := false;
    rays[r].refillRetry := false;
    rays[r].spillBusy := false;
    rays[r].park := IDLE;
    rays[r].recordBusy := false;
  end;
  undefine stq; stq.count := 0;
  undefine walk; walk.active := false;
  undefine spillBuf;
  spillBuf.busy := false;
  spillBuf.send := false;
  spillBuf.parked := false;
  spillBuf.released := false;
  undefine clients;
  for r: Ray do
    clients[r].outstanding := false;
    clients[r].depth := 0;
  end;
  undefine rsp;
  for r: Ray do rsp[r].valid := false; end;
end;

-- ============================================================================
-- Rays
-- ============================================================================

ruleset r: Ray; l: NodeLine; s: Sector do
  rule "ray sends FETCH"
    FETCH_TRAFFIC & !clients[r].outstanding & pq.count < PQ_DEPTH
  ==>
  begin
    clients[r].outstanding := true;
    clients[r].isPop := false;
    pq.entry[pq.count].kind := FETCH;
    pq.entry[pq.count].ray := r;
    pq.entry[pq.count].line := l;
    pq.entry[pq.count].sector := s;
    pq.count := pq.count + 1;
  end;
end;

ruleset r: Ray; op: StackOp do
  rule "ray sends stack operation"
    STACK_TRAFFIC & stq.count < STQ_DEPTH & (op != OP_POP | !clients[r].outstanding)
  ==>
  begin
    switch op
    case OP_POP:
      clients[r].outstanding := true;
      clients[r].isPop := true;
      clients[r].expectEmpty := clients[r].depth = 0;
      if clients[r].depth > 0 then
        clients[r].depth := clients[r].depth - 1;
      end;
    case OP_PUSH:
      if clients[r].depth < STACK_LIMIT then
        clients[r].depth := clients[r].depth + 1;
      end;
    end;
    stq.entry[stq.count].ray := r;
    stq.entry[stq.count].op := op;
    stq.count := stq.count + 1;
  end;
end;

ruleset r: Ray do
  rule "ray takes response"
    rsp[r].valid
  ==>
  begin
    if !clients[r].outstanding | clients[r].isPop != rsp[r].pop then
      error "response the ray did not expect";
    end;
    if rsp[r].pop then
      assert rsp[r].empty = clients[r].expectEmpty "stack operations out of order";
    end;
    if !rsp[r].empty then
      assert rsp[r].data.line = rsp[r].line & rsp[r].data.fresh "node data from another line";
    end;
    clients[r].outstanding := false;
    undefine clients[r].isPop;
    undefine clients[r].expectEmpty;
    undefine rsp[r];
    rsp[r].valid := false;
  end;
end;

-- ============================================================================
-- Stack unit
-- ============================================================================

-- A popped entry names node 0 of a node line
ruleset l: 0..POP_LINES-1; s: 0..0 do
  rule "stack unit applies head operation"
    stq.count > 0 &
    !rays[stq.entry[0].ray].refillBusy & !rays[stq.entry[0].ray].spillBusy
  ==>
  var r: Ray;
  begin
    r := stq.entry[0].ray;
    switch stq.entry[0].op
    case OP_POP:
      if rays[r].count > 0 then
        if SqFree() > 0 then
          rays[r].count := rays[r].count - 1;
          SqPush(POP, r, l, s);
          if rays[r].count = 0 & rays[r].depth > 0 then
            rays[r].depth := rays[r].depth - 1;
            rays[r].refillBusy := true;
            rays[r].refillSend := true;
          end;
          StqPop();
        end;
      else
        assert rays[r].depth = 0 "empty stack with spilled entries";
        if l = 0 & s = 0 then
          RespondEmpty(r);
          StqPop();
        end;
      end;
    case OP_PUSH:
      if l = 0 & s = 0 then
        if rays[r].count < STACK_SLOTS then
          rays[r].count := rays[r].count + 1;
          StqPop();
        elsif rays[r].depth = 1 then
          StqPop();
        elsif !spillBuf.busy then
          StaleSector(SpillLine(r), SpillSector(r));
          spillBuf.busy := true;
          spillBuf.ray := r;
          spillBuf.send := true;
          spillBuf.parked := false;
          spillBuf.data.line := SpillLine(r);
          spillBuf.data.fresh := true;
          rays[r].spillBusy := true;
          rays[r].depth := 1;
          StqPop();
        end;
      end;
    end;
  end;
end;

ruleset r: Ray do
  rule "stack unit sends refill"
    rays[r].refillSend & SqFree() > 0
  ==>
  begin
    SqPush(REFILL, r, SpillLine(r), SpillSector(r));
    rays[r].refillSend := false;
  end;
end;

rule "stack unit sends spill"
  spillBuf.busy & spillBuf.send & SqFree() > 0
==>
begin
  SqPush(SPILL, spillBuf.ray, SpillLine(spillBuf.ray), SpillSector(spillBuf.ray));
  sq.entry[sq.count-1].data := spillBuf.data;
  spillBuf.send := false;
  spillBuf.released := false;
end;

-- ============================================================================
-- Bank lookups
-- ============================================================================

-- One rule per queue head and victim choice; the sq has priority in the
-- design, but any order is allowed here.
ruleset fromSq: boolean; v: Way do
  rule "bank looks up"
    (fromSq & sq.count > 0 | !fromSq & pq.count > 0) &
    missq.count < MISSQ_DEPTH
  ==>
  var req: Lookup;
      w: -1..WAY_COUNT-1;
  begin
    if fromSq then
      req := sq.entry[0];
    else
      req := pq.entry[0];
    end;
    w := FindWay(req.line);

    switch req.kind
    case FETCH, POP:
      if v = 0 then
        if w >= 0 & ways[w].valid[req.sector] then
          Respond(req.ray, req.kind = POP, req.line, ways[w].data[req.sector]);
        else
          MissPush(req.kind, req.ray, req.line, req.sector);
        end;
        if fromSq then SqPop(); else PqPop(); end;
      end;

    case SPILL:
      if w >= 0 then
        if v = 0 then
          ways[w].valid[req.sector] := true;
          ways[w].dirty[req.sector] := true;
          ways[w].data[req.sector] := req.data;
          SpillAcked(req.ray);
          SqPop();
        end;
      elsif exists x: Way do ways[x].reserved = 0 end then
        if VictimReady(v) then
          Evict(v, req.line);
          ways[v].valid[req.sector] := true;
          ways[v].dirty[req.sector] := true;
          ways[v].data[req.sector] := req.data;
          SpillAcked(req.ray);
          SqPop();
        end;
      elsif v = 0 then
        MissPush(SPILL, req.ray, req.line, req.sector);
        SqPop();
      end;

    case REFILL:
      if v = 0 then
        if w >= 0 & ways[w].valid[req.sector] then
          ways[w].dirty[req.sector] := false;
          RefillArrives(req.ray, ways[w].data[req.sector]);
        else
          MissPush(REFILL, req.ray, req.line, req.sector);
        end;
        SqPop();
      end;
    end;
  end;
end;

ruleset v: Way do
  rule "bank allocates"
    allocq.full
  ==>
  var cmd: AllocCmd;
      w: -1..WAY_COUNT-1;
  begin
    cmd := allocq.entry;
    w := FindWay(cmd.line);
    if w >= 0 then
      if v = 0 then
        Reserve(w);
        AllocAcked(cmd.mshr, true, w);
        allocq.full := false;
        undefine allocq.entry;
      end;
    elsif WbHolds(cmd.line) | forall x: Way do ways[x].reserved > 0 end then
      if v = 0 then
        AllocAcked(cmd.mshr, false, 0);
        allocq.full := false;
        undefine allocq.entry;
      end;
    elsif VictimReady(v) then
      Evict(v, cmd.line);
      Reserve(v);
      AllocAcked(cmd.mshr, true, v);
      allocq.full := false;
      undefine allocq.entry;
    end;
  end;
end;

rule "bank sends writeback"
  wbBuf.count > 0 & wbFifo.count < WBF_DEPTH
==>
begin
  wbFifo.entry[wbFifo.count] := wbBuf.entry[0];
  wbFifo.count := wbFifo.count + 1;
  WbPop();
end;

-- ============================================================================
-- Miss intake
-- ============================================================================

ruleset m: Mshr do
  rule "ray_state takes miss"
    missq.count > 0 & (mshrs[m].mode = FREE | m = 0)
  ==>
  var mis: Miss;
      hit: -1..MSHR_COUNT-1;
      done: boolean;
  begin
    mis := missq.entry[0];
    done := true;
    hit := -1;
    for x: Mshr do
      if mshrs[x].mode != FREE & mshrs[x].line = mis.line then
        hit := x;
      end;
    end;

    switch mis.kind
    case FETCH, POP:
      if mis.wb then
        if m = 0 then Park(mis.ray, ON_WAIT, 0, mis.kind, mis.line, mis.sector); else done := false; end;
      elsif hit >= 0 & mshrs[hit].mode = DONE then
        if m = 0 & SqFree() > 0 then
          SqPush(mis.kind, mis.ray, mis.line, mis.sector);
        else
          done := false;
        end;
      elsif hit >= 0 then
        if m = 0 then
          Park(mis.ray, ON_MSHR, hit, mis.kind, mis.line, mis.sector);
          mshrs[hit].requested[mis.sector] := true;
        else
          done := false;
        end;
      elsif FreeMshr() then
        if mshrs[m].mode = FREE & !allocq.full then
          mshrs[m].mode := ALLOC;
          mshrs[m].line := mis.line;
          for s: Sector do
            mshrs[m].requested[s] := s = mis.sector;
            mshrs[m].issued[s] := false;
            mshrs[m].received[s] := false;
            mshrs[m].refill[s] := false;
          end;
          Park(mis.ray, ON_MSHR, m, mis.kind, mis.line, mis.sector);
          allocq.full := true;
          allocq.entry.mshr := m;
          allocq.entry.line := mis.line;
        else
          done := false;
        end;
      else
        if m = 0 then Park(mis.ray, ON_WAIT, 0, mis.kind, mis.line, mis.sector); else done := false; end;
      end;

    case REFILL:
      if !rays[mis.ray].refillBusy | rays[mis.ray].refillRetry then
        error "refill miss for a ray without a refill";
      end;
      if mis.wb then
        if m = 0 then rays[mis.ray].refillRetry := true; else done := false; end;
      elsif hit >= 0 & mshrs[hit].mode = DONE then
        if m = 0 & SqFree() > 0 then
          SqPush(REFILL, mis.ray, mis.line, mis.sector);
        else
          done := false;
        end;
      elsif hit >= 0 then
        if m = 0 then
          mshrs[hit].refill[mis.sector] := true;
          mshrs[hit].requested[mis.sector] := true;
        else
          done := false;
        end;
      elsif FreeMshr() then
        if mshrs[m].mode = FREE & !allocq.full then
          mshrs[m].mode := ALLOC;
          mshrs[m].line := mis.line;
          for s: Sector do
            mshrs[m].requested[s] := s = mis.sector;
            mshrs[m].issued[s] := false;
            mshrs[m].received[s] := false;
            mshrs[m].refill[s] := s = mis.sector;
          end;
          allocq.full := true;
          allocq.entry.mshr := m;
          allocq.entry.line := mis.line;
        else
          done := false;
        end;
      else
        if m = 0 then rays[mis.ray].refillRetry := true; else done := false; end;
      end;

    case SPILL:
      if !spillBuf.busy | spillBuf.ray != mis.ray | spillBuf.send | spillBuf.parked then
        error "spill miss the spill buffer did not expect";
      end;
      -- A walk that ended while the miss was queued freed a way, so the
      -- spill goes out again at once instead of waiting for the next walk.
      if m != 0 then
        done := false;
      elsif spillBuf.released & !PLANT_SPILL_WAITS_FOR_WALK then
        spillBuf.send := true;
      else
        spillBuf.parked := true;
      end;
    end;

    if done then
      MissPop();
    end;
  end;
end;

-- ============================================================================
-- L2 requests and fills
-- ============================================================================

ruleset m: Mshr do
  rule "ray_state issues L2 read"
    mshrs[m].mode = OPEN &
    (exists s: Sector do mshrs[m].requested[s] & !mshrs[m].issued[s] end) &
    (wbFifo.count = 0 | PLANT_READ_PASSES_WRITEBACK) &
    l2q.count < L2_DEPTH
  ==>
  begin
    l2q.entry[l2q.count].write := false;
    l2q.entry[l2q.count].line := mshrs[m].line;
    l2q.entry[l2q.count].mshr := m;
    for s: Sector do
      l2q.entry[l2q.count].mask[s] := mshrs[m].requested[s] & !mshrs[m].issued[s];
      mshrs[m].issued[s] := mshrs[m].requested[s];
    end;
    l2q.count := l2q.count + 1;
  end;
end;

rule "top sends writeback to L2"
  wbFifo.count > 0 & l2q.count < L2_DEPTH
==>
begin
  l2q.entry[l2q.count].write := true;
  l2q.entry[l2q.count].line := wbFifo.entry[0].line;
  l2q.entry[l2q.count].sector := wbFifo.entry[0].sector;
  l2q.entry[l2q.count].data := wbFifo.entry[0].data;
  l2q.count := l2q.count + 1;
  WbfPop();
end;

-- L2 performs requests to one address in acceptance order
ruleset n: 0..L2_DEPTH-1 do
  rule "L2 performs request"
    n < l2q.count &
    !(exists i: 0..L2_DEPTH-1 do i < n & l2q.entry[i].line = l2q.entry[n].line end)
  ==>
  var req: L2Request;
  begin
    req := l2q.entry[n];
    if req.write then
      l2Image[req.line][req.sector] := req.data;
    else
      for s: Sector do
        if req.mask[s] then
          assert !beats[req.mshr][s].valid "two fills of one sector";
          beats[req.mshr][s].valid := true;
          beats[req.mshr][s].data := l2Image[req.line][s];
        end;
      end;
    end;
    L2Remove(n);
  end;
end;

-- The top writes the bank and notifies ray_state from one register
ruleset m: Mshr; s: Sector do
  rule "fill lands"
    beats[m][s].valid
  ==>
  var w: Way;
  begin
    if mshrs[m].mode != OPEN | !mshrs[m].issued[s] | mshrs[m].received[s] then
      error "fill for an MSHR not waiting for it";
    end;
    w := mshrs[m].way;
    if ways[w].reserved = 0 | !ways[w].present | ways[w].tag != mshrs[m].line then
      error "fill to a way not reserved for its line";
    end;
    ways[w].valid[s] := true;
    ways[w].dirty[s] := false;
    ways[w].data[s] := beats[m][s].data;
    undefine beats[m][s];
    beats[m][s].valid := false;

    mshrs[m].received[s] := true;
    if Covers(mshrs[m].received, mshrs[m].requested) then
      mshrs[m].mode := DONE;
    end;
  end;
end;

-- ============================================================================
-- Walker, wait list and retries
-- ============================================================================

ruleset m: Mshr do
  rule "walker loads MSHR"
    !walk.active & mshrs[m].mode = DONE
  ==>
  begin
    walk.active := true;
    walk.line := mshrs[m].line;
    walk.way := mshrs[m].way;
    walk.refill := mshrs[m].refill;
    for r: Ray do
      if rays[r].park = ON_MSHR & rays[r].parkMshr = m then
        rays[r].park := ON_WALK;
        undefine rays[r].parkMshr;
      end;
    end;
    undefine mshrs[m];
    mshrs[m].mode := FREE;
  end;
end;

ruleset s: Sector do
  rule "walker reissues refill"
    walk.active & walk.refill[s] & SqFree() > 0
  ==>
  begin
    SqPush(REFILL, SpillOwner(walk.line, s), walk.line, s);
    walk.refill[s] := false;
  end;
end;

ruleset r: Ray do
  rule "walker reissues ray"
    walk.active & EmptyMask(walk.refill) & rays[r].park = ON_WALK & SqFree() > 0
  ==>
  begin
    SqPush(rays[r].op, r, rays[r].line, rays[r].sector);
    Unpark(r);
  end;
end;

rule "walker ends"
  walk.active & EmptyMask(walk.refill) &
  !(exists r: Ray do rays[r].park = ON_WALK end)
==>
begin
  if ways[walk.way].reserved = 0 then
    error "release of a way that is not reserved";
  end;
  if PLANT_RESERVE_BIT then
    ways[walk.way].reserved := 0;
  else
    ways[walk.way].reserved := ways[walk.way].reserved - 1;
  end;
  undefine walk;
  walk.active := false;
  if spillBuf.parked then
    spillBuf.parked := false;
    spillBuf.send := true;
  elsif spillBuf.busy & !spillBuf.send then
    spillBuf.released := true;
  end;
end;

ruleset r: Ray do
  rule "wait list releases ray"
    rays[r].park = ON_WAIT & FreeMshr() & SqFree() > 0
  ==>
  begin
    SqPush(rays[r].op, r, rays[r].line, rays[r].sector);
    Unpark(r);
  end;

  rule "refill retry"
    rays[r].refillRetry & FreeMshr() & SqFree() > 0
  ==>
  begin
    SqPush(REFILL, r, SpillLine(r), SpillSector(r));
    rays[r].refillRetry := false;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a line is in one way only"
  forall a: Way do forall b: Way do
    a != b & ways[a].present & ways[b].present -> ways[a].tag != ways[b].tag
  end end;

invariant "valid sectors hold their line's data"
  forall w: Way do forall s: Sector do
    ways[w].present & ways[w].valid[s] & ways[w].tag < NODE_LINES ->
      ways[w].data[s].line = ways[w].tag
  end end;

invariant "an open MSHR owns a reserved way with its tag"
  forall m: Mshr do
    mshrs[m].mode = OPEN | mshrs[m].mode = DONE ->
      ways[mshrs[m].way].reserved > 0 & ways[mshrs[m].way].present &
      ways[mshrs[m].way].tag = mshrs[m].line
  end;

invariant "stack depth matches the ray's order of operations"
  forall r: Ray do
    !rays[r].refillBusy & !rays[r].spillBusy &
    !(exists i: 0..STQ_DEPTH-1 do i < stq.count & stq.entry[i].ray = r end) ->
      rays[r].count + rays[r].depth = clients[r].depth
  end;

liveness "every request completes"
  forall r: Ray do !clients[r].outstanding & !rays[r].refillBusy & !rays[r].spillBusy end &
  stq.count = 0 & pq.count = 0 & sq.count = 0 & missq.count = 0 & !allocq.full &
  (forall m: Mshr do mshrs[m].mode = FREE end) & !walk.active;

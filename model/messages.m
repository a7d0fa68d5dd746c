-- Reconciler messages: links, lanes, mapper table, bank queues, release and grants

const
  LINKS: 2;
  DOMAINS: 2;
  SLOTS: 3;
  GROUPS: 2;
  CREDIT_LIMIT: 2;
  UPDATES_PER_LINK: 2;
  UPDATES: 2;
  QUEUE_DEPTH: 2;
  LAST: 4;

  -- A waiting head raises the allowance only once every update ahead of it
  -- has passed its bank write. Set it false to replay the plan as written.
  HEAD_WAIT_NEEDS_WRITES: true;

  -- A waiting head raises the allowance to the newest grant with an edge
  -- bound, the larger of the head bound B and F - 1, where F is the last
  -- grant allowed in full. B starts at the head domain's edge that the head's
  -- first lookup read and steps by one period up to the last edge that the
  -- release must leave. The release may leave only instants at or below the
  -- bound until the tracked grant is allowed in full, and the allowance then
  -- drops to the tracked grant. Set it false for the least of the grant and
  -- the head's own timestamp.
  HEAD_EDGE_BOUND: true;

  -- Under an edge bound a lane also allows its tracked grant in full once
  -- every update of the snapshot is in a bank queue or written, and no update
  -- of the lane in a bank queue lands below that grant. Every update already
  -- in a bank queue when a snapshot is taken counts as below the new grant.
  -- Set BOUND_PASS_NEEDS_LANDING false to allow at the pass with any write in
  -- flight, which must fail, and BOUND_SNAPSHOT_COUNTS_FLIGHT false to count
  -- nothing at a snapshot.
  BOUND_FULL_AT_PASS: true;
  BOUND_PASS_NEEDS_LANDING: true;
  BOUND_SNAPSHOT_COUNTS_FLIGHT: true;

  -- A run start may come once per run under a waiting head, once nothing
  -- else is queued or stored. It moves the table back to the first edges and
  -- the release before the first instant, restarts the senders' order and
  -- sends the head through the lookup again. A lane whose allowance carries
  -- an edge bound drops the bound, and its allowance falls back to F - 1, or
  -- to nothing without an F. Setting RUN_START_DROPS_EDGE false keeps the
  -- newest grant and its bound across the run start, which passes, because
  -- the run start keeps the plan.
  RUN_START: true;
  RUN_START_DROPS_EDGE: true;

  -- The bound takes a third term L, the least of G_t - 1, the waiting head's
  -- timestamp and the timestamps of the tracked snapshot's unread updates,
  -- which here are none, since the FIFO holds the head alone. The lane learns
  -- L at any step while the head waits under a tracked grant and keeps it
  -- until the next snapshot. LOOK_AHEAD_HEAD_STAMP false leaves out the
  -- head's timestamp, which must fail. LOOK_AHEAD_BELOW_GRANT false leaves
  -- out the cap at G_t - 1, which passes here, because no update can queue
  -- behind a waiting head.
  LOOK_AHEAD: true;
  LOOK_AHEAD_HEAD_STAMP: true;
  LOOK_AHEAD_BELOW_GRANT: true;

type
  Link: 0..LINKS-1;
  Domain: 0..DOMAINS-1;
  Slot: 0..SLOTS-1;
  Group: 0..GROUPS-1;
  Time: 0..LAST+1;
  EdgeIndex: 0..LAST+2;
  Position: 0..UPDATES_PER_LINK-1;
  UpdateId: 0..LINKS*UPDATES_PER_LINK-1;
  FlitCount: 0..2*UPDATES_PER_LINK;

  FlitKind: enum {HEADER, VALUE};
  Flit: record
    kind: FlitKind;
    id: UpdateId;
  end;
  FlitQueue: record
    entry: array[0..CREDIT_LIMIT-1] of Flit;
    count: 0..CREDIT_LIMIT;
  end;

  UpdateState: enum {SENDING, SENT, QUEUED, WRITTEN, DONE};
  Update: record
    made: boolean;
    state: UpdateState;
    domain: Domain;
    group: Group;
    stamp: Time;
    edge: EdgeIndex;
    released: 0..2;
    replaced: boolean;
  end;

  Sender: record
    credits: 0..CREDIT_LIMIT;
    made: 0..UPDATES_PER_LINK;
    valuePending: boolean;
    lastStamp: Time;
    flitsSent: FlitCount;
  end;

  HeadState: enum {EMPTY, MAPPED, WAITING};
  Lane: record
    head: HeadState;
    headEdge: EdgeIndex;
    waitTable: EdgeIndex;
    arrived: Time;
    settling: Time;
    snapshotMark: FlitCount;
    allowed: Time;
    below: boolean;
    edgeBound: Time;
    headBound: Time;
    full: Time;
    look: Time;
  end;

  WriteRequest: record
    id: UpdateId;
    slot: Slot;
  end;
  BankQueue: record
    entry: array[0..QUEUE_DEPTH-1] of WriteRequest;
    count: 0..QUEUE_DEPTH;
  end;

var
  grantSent: Time;
  sender: array[Link] of Sender;
  fifo: array[Link] of FlitQueue;
  update: array[UpdateId] of Update;
  lane: array[Link] of Lane;
  mapperTable: array[Domain] of EdgeIndex;
  advanceWire: array[0..1] of Time;
  advanceCount: 0..2;
  bankQueue: array[Domain] of BankQueue;
  word: array[Domain] of array[Slot] of array[Group] of UpdateId;
  instant: 1..LAST+1;
  released: array[Domain] of EdgeIndex;
  runStarted: boolean;

-- calendar and periods

function Period(d: Domain): Time;
begin
  if d = 0 then return 1; else return 2; end;
end;

function FirstEdge(d: Domain): Time;
begin
  if d = 0 then return 1; else return 2; end;
end;

function EdgeTime(d: Domain; k: EdgeIndex): 0..3*LAST;
begin
  return FirstEdge(d) + k * Period(d);
end;

function Due(d: Domain; i: Time): boolean;
begin
  return i >= FirstEdge(d) & (i - FirstEdge(d)) % Period(d) = 0;
end;

function LandingEdge(d: Domain; t: Time): EdgeIndex;
var k: 0..LAST+1;
begin
  k := 0;
  while EdgeTime(d, k) <= t do
    k := k + 1;
  end;
  return k;
end;

function Id(l: Link; k: Position): UpdateId;
begin
  return l * UPDATES_PER_LINK + k;
end;

function Newest(l: Link): Time;
begin
  if lane[l].arrived > 0 then return lane[l].arrived; end;
  if lane[l].settling > 0 then return lane[l].settling; end;
  return lane[l].allowed;
end;

function LeastAllowance(): Time;
var g: Time;
begin
  g := LAST + 1;
  for l: Link do
    if lane[l].allowed < g then g := lane[l].allowed; end;
  end;
  return g;
end;

procedure Retire(u: UpdateId);
begin
  update[u].state := DONE;
  undefine update[u].domain;
  undefine update[u].group;
  undefine update[u].stamp;
  undefine update[u].edge;
end;

-- queues

procedure Push(var q: FlitQueue; f: Flit);
begin
  if q.count = CREDIT_LIMIT then
    error "flit arrived with no FIFO entry free";
  end;
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure Pop(var q: FlitQueue);
begin
  for i: 0..CREDIT_LIMIT-2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i+1];
    end;
  end;
  undefine q.entry[q.count-1];
  q.count := q.count - 1;
end;

-- rack master and senders

ruleset l: Link; d: Domain; g: Group; t: 0..LAST-1 do
  rule "sender starts an update"
    sender[l].made < UPDATES_PER_LINK
    & sender[0].made + sender[1].made < UPDATES
    & !sender[l].valuePending
    & sender[l].credits > 0
    & t >= sender[l].lastStamp
    & EdgeTime(d, LandingEdge(d, t)) >= grantSent
    & EdgeTime(d, LandingEdge(d, t)) <= LAST
  ==>
  var u: UpdateId;
      f: Flit;
  begin
    u := Id(l, sender[l].made);
    update[u].made := true;
    update[u].state := SENDING;
    update[u].domain := d;
    update[u].group := g;
    update[u].stamp := t;
    update[u].edge := LandingEdge(d, t);
    update[u].released := 0;
    update[u].replaced := false;
    f.kind := HEADER;
    f.id := u;
    Push(fifo[l], f);
    sender[l].credits := sender[l].credits - 1;
    sender[l].valuePending := true;
    sender[l].lastStamp := t;
    sender[l].flitsSent := sender[l].flitsSent + 1;
  end;
end;

ruleset l: Link do
  rule "sender sends the value flit"
    sender[l].valuePending & sender[l].credits > 0
  ==>
  var f: Flit;
  begin
    f.kind := VALUE;
    f.id := Id(l, sender[l].made);
    update[f.id].state := SENT;
    Push(fifo[l], f);
    sender[l].credits := sender[l].credits - 1;
    sender[l].valuePending := false;
    sender[l].made := sender[l].made + 1;
    sender[l].flitsSent := sender[l].flitsSent + 1;
  end;

end;

function WrittenBefore(l: Link; n: 0..UPDATES_PER_LINK): boolean;
begin
  return forall k: Position do
    k >= n | (update[Id(l, k)].made & (update[Id(l, k)].state = WRITTEN | update[Id(l, k)].state = DONE))
  end;
end;

function IssuedBefore(l: Link; n: 0..UPDATES_PER_LINK): boolean;
begin
  return forall k: Position do
    k >= n | (update[Id(l, k)].made & update[Id(l, k)].state != SENDING & update[Id(l, k)].state != SENT)
  end;
end;

function InFlight(l: Link): boolean;
begin
  return exists k: Position do
    update[Id(l, k)].made & update[Id(l, k)].state = QUEUED
  end;
end;

-- A snapshot counts every update already in a bank queue as below its grant.
procedure TakeSnapshot(l: Link; g: Time);
begin
  lane[l].settling := g;
  lane[l].snapshotMark := sender[l].flitsSent;
  if BOUND_SNAPSHOT_COUNTS_FLIGHT then
    lane[l].below := InFlight(l);
  end;
end;

function FullAllowed(l: Link): boolean;
begin
  return lane[l].settling > 0
    & (WrittenBefore(l, lane[l].snapshotMark / 2)
       | BOUND_FULL_AT_PASS & lane[l].edgeBound > 0 & IssuedBefore(l, lane[l].snapshotMark / 2)
         & (!BOUND_PASS_NEEDS_LANDING | !lane[l].below));
end;

-- Allowances are taken as soon as their condition holds. A later allowance
-- only holds the release back, so this is the hardest case for the checks.
-- A waiting head's edge bound comes in the same step as its allowance, and a
-- full allowance that ends the bound sets it again at once if the head still
-- waits.
procedure Allow();
var a: Time;
    b: Time;
begin
  for l: Link do
    while FullAllowed(l) do
      -- under an edge bound the allowance drops to the tracked grant
      cover "full allowance under an edge bound lowers the allowance"
        !HEAD_EDGE_BOUND | lane[l].edgeBound > 0 & lane[l].settling < lane[l].allowed;
      cover "full allowance under an edge bound with a write at or above the grant in flight"
        !BOUND_FULL_AT_PASS | !WrittenBefore(l, lane[l].snapshotMark / 2);
      if lane[l].edgeBound > 0 | lane[l].settling >= lane[l].allowed then
        lane[l].allowed := lane[l].settling;
        lane[l].full := lane[l].settling;
      end;
      lane[l].edgeBound := 0;
      undefine lane[l].look;
      if lane[l].arrived > 0 then
        TakeSnapshot(l, lane[l].arrived);
        lane[l].arrived := 0;
      else
        lane[l].settling := 0;
        lane[l].snapshotMark := 0;
      end;
    end;
    if lane[l].head = WAITING
       & (!HEAD_WAIT_NEEDS_WRITES
          | WrittenBefore(l, fifo[l].entry[0].id - l * UPDATES_PER_LINK)) then
      a := Newest(l);
      if !HEAD_EDGE_BOUND then
        if update[fifo[l].entry[0].id].stamp < a then
          a := update[fifo[l].entry[0].id].stamp;
        end;
      elsif lane[l].settling > 0 then
        b := lane[l].headBound;
        if lane[l].full > 0 & lane[l].full - 1 > b then
          b := lane[l].full - 1;
        end;
        cover "an edge bound set by L above B and F - 1"
          !LOOK_AHEAD | !isundefined(lane[l].look) & lane[l].look > b;
        if !isundefined(lane[l].look) & lane[l].look > b then
          b := lane[l].look;
        end;
        lane[l].edgeBound := b;
      end;
      if a > lane[l].allowed then
        lane[l].allowed := a;
      end;
    end;
  end;
end;

-- The promise: every update landing on an edge before G is at the pins.
ruleset g: 1..LAST+1 do
  rule "rack master sends a grant"
    g > grantSent
    & forall u: UpdateId do
        !(update[u].made & update[u].state = SENDING
          & EdgeTime(update[u].domain, update[u].edge) < g)
      end
  ==>
  begin
    grantSent := g;
    for l: Link do
      if g <= Newest(l) then
        error "grant did not increase";
      end;
      if lane[l].settling = 0 then
        TakeSnapshot(l, g);
      else
        lane[l].arrived := g;
      end;
    end;
    Allow();
  end;
end;

-- lanes

procedure MapHead(l: Link);
var u: UpdateId;
    d: Domain;
    e: 0..3*LAST;
    delta: -3*LAST..LAST;
    q: 0..LAST;
begin
  u := fifo[l].entry[0].id;
  d := update[u].domain;
  e := EdgeTime(d, mapperTable[d]);
  delta := update[u].stamp - e;
  if delta < -Period(d) then
    error "update dropped as late although the grant promise held";
  elsif delta < 0 then
    lane[l].head := MAPPED;
    lane[l].headEdge := mapperTable[d];
    undefine lane[l].waitTable;
  else
    q := delta / Period(d);
    if q <= SLOTS - 2 then
      lane[l].head := MAPPED;
      lane[l].headEdge := mapperTable[d] + q + 1;
      undefine lane[l].waitTable;
    else
      lane[l].head := WAITING;
      lane[l].waitTable := mapperTable[d];
      undefine lane[l].headEdge;
      -- a repeated lookup keeps the bound of the first
      if isundefined(lane[l].headBound) then
        lane[l].headBound := e;
      end;
    end;
  end;
end;


ruleset l: Link do
  rule "lane maps its head"
    lane[l].head = EMPTY & fifo[l].count = 2
  ==>
  begin
    if fifo[l].entry[0].kind != HEADER then
      error "value flit where a header was expected";
    end;
    if fifo[l].entry[1].kind != VALUE | fifo[l].entry[1].id != fifo[l].entry[0].id then
      error "header not followed by its value";
    end;
    MapHead(l);
    Allow();
  end;

  rule "waiting head maps again after a table update"
    lane[l].head = WAITING
    & mapperTable[update[fifo[l].entry[0].id].domain] != lane[l].waitTable
  ==>
  begin
    MapHead(l);
    Allow();
  end;

  rule "head bound steps towards the last edge the release must leave"
    lane[l].head = WAITING
    & update[fifo[l].entry[0].id].stamp - lane[l].headBound
      >= SLOTS * Period(update[fifo[l].entry[0].id].domain)
  ==>
  begin
    lane[l].headBound := lane[l].headBound + Period(update[fifo[l].entry[0].id].domain);
    Allow();
  end;

  rule "lane's scan behind its waiting head ends"
    LOOK_AHEAD & lane[l].head = WAITING & lane[l].settling > 0 & isundefined(lane[l].look)
  ==>
  var a: Time;
  begin
    a := LAST + 1;
    if LOOK_AHEAD_BELOW_GRANT then
      a := lane[l].settling - 1;
    end;
    if LOOK_AHEAD_HEAD_STAMP & update[fifo[l].entry[0].id].stamp < a then
      a := update[fifo[l].entry[0].id].stamp;
    end;
    lane[l].look := a;
    Allow();
  end;

  rule "lane issues its head to the bank queue"
    lane[l].head = MAPPED
    & bankQueue[update[fifo[l].entry[0].id].domain].count < QUEUE_DEPTH
  ==>
  var u: UpdateId;
      d: Domain;
      r: WriteRequest;
  begin
    u := fifo[l].entry[0].id;
    d := update[u].domain;
    if lane[l].headEdge != update[u].edge then
      error "update mapped to a slot of another edge";
    end;
    r.id := u;
    r.slot := lane[l].headEdge % SLOTS;
    bankQueue[d].entry[bankQueue[d].count] := r;
    bankQueue[d].count := bankQueue[d].count + 1;
    update[u].state := QUEUED;
    if EdgeTime(d, update[u].edge) < lane[l].settling then
      lane[l].below := true;
    end;
    undefine update[u].stamp;
    Pop(fifo[l]);
    Pop(fifo[l]);
    if sender[l].credits + 2 > CREDIT_LIMIT then
      error "credit returned beyond the link's limit";
    end;
    sender[l].credits := sender[l].credits + 2;
    lane[l].head := EMPTY;
    undefine lane[l].headEdge;
    undefine lane[l].headBound;
    Allow();

    -- L and the run start are idle once no head can reach a lane
    if sender[0].made + sender[1].made = UPDATES & fifo[l].count = 0 then
      undefine lane[l].look;
      if forall k: Link do fifo[k].count = 0 end then
        undefine runStarted;
      end;
    end;
  end;

end;

-- banks

ruleset d: Domain do
  rule "bank writes the head of its queue"
    bankQueue[d].count > 0
  ==>
  var r: WriteRequest;
      u: UpdateId;
      v: UpdateId;
  begin
    r := bankQueue[d].entry[0];
    u := r.id;
    for i: 0..QUEUE_DEPTH-2 do
      if i + 1 < bankQueue[d].count then
        bankQueue[d].entry[i] := bankQueue[d].entry[i+1];
      end;
    end;
    undefine bankQueue[d].entry[bankQueue[d].count-1];
    bankQueue[d].count := bankQueue[d].count - 1;

    if update[u].edge < released[d] then
      error "bank write after its edge was released";
    end;
    if update[u].edge > released[d] + SLOTS - 1 then
      error "bank write beyond the ring";
    end;
    if !isundefined(word[d][r.slot][update[u].group]) then
      v := word[d][r.slot][update[u].group];
      if update[v].edge != update[u].edge then
        error "slot overwritten by a word of another edge";
      end;
      Retire(v);
      update[v].replaced := true;
    end;
    word[d][r.slot][update[u].group] := u;
    update[u].state := WRITTEN;
    if !InFlight(u / UPDATES_PER_LINK) then
      lane[u / UPDATES_PER_LINK].below := false;
    end;
    Allow();
  end;
end;

-- release

ruleset d: Domain; g: Group do
  rule "release picks a word"
    instant <= LAST & Due(d, instant)
    & !isundefined(word[d][released[d] % SLOTS][g])
  ==>
  var u: UpdateId;
  begin
    u := word[d][released[d] % SLOTS][g];
    if update[u].edge != released[d] | EdgeTime(d, update[u].edge) != instant then
      error "word released at another edge";
    end;
    if update[u].released > 0 then
      error "update released twice";
    end;
    Retire(u);
    update[u].released := 1;
    undefine word[d][released[d] % SLOTS][g];
  end;
end;

-- The table lags by one or two cycles, so at most two advances are in flight.
rule "release advances the instant"
  instant <= LAST
  & advanceCount < 2
  & instant + 1 <= LeastAllowance()
  & forall l: Link do lane[l].edgeBound = 0 | instant <= lane[l].edgeBound end
  & forall d: Domain do forall g: Group do
      !Due(d, instant) | isundefined(word[d][released[d] % SLOTS][g])
    end end
==>
begin
  cover "the release leaves an instant above the head bound and below the last full allowance"
    !HEAD_EDGE_BOUND
    | exists l: Link do
        lane[l].edgeBound > 0 & !isundefined(lane[l].headBound)
        & instant > lane[l].headBound & instant < lane[l].full
      end;
  cover "the release leaves an instant above B and F - 1 and below L"
    !LOOK_AHEAD
    | exists l: Link do
        lane[l].edgeBound > 0 & !isundefined(lane[l].headBound) & !isundefined(lane[l].look)
        & instant > lane[l].headBound & instant >= lane[l].full & instant < lane[l].look
      end;
  for d: Domain do
    if Due(d, instant) then
      released[d] := released[d] + 1;
    end;
  end;
  advanceWire[advanceCount] := instant;
  advanceCount := advanceCount + 1;
  instant := instant + 1;
end;

rule "mapper table takes an advance"
  advanceCount > 0
==>
begin
  for d: Domain do
    if Due(d, advanceWire[0]) then
      mapperTable[d] := mapperTable[d] + 1;
    end;
  end;
  for i: 0..0 do
    if i + 1 < advanceCount then
      advanceWire[i] := advanceWire[i+1];
    end;
  end;
  undefine advanceWire[advanceCount-1];
  advanceCount := advanceCount - 1;
end;

-- A run start needs every beat handed over. The model also waits until no
-- word is queued or stored, so that nothing of the old run is discarded.
rule "run starts under a waiting head"
  RUN_START
  & (exists l: Link do lane[l].head = WAITING end)
  & !runStarted
  & (forall l: Link do lane[l].head != MAPPED end)
  & (forall d: Domain do bankQueue[d].count = 0 end)
  & (forall u: UpdateId do !update[u].made | update[u].state != QUEUED & update[u].state != WRITTEN end)
==>
begin
  runStarted := true;

  -- release and table back to the first edges
  for d: Domain do
    mapperTable[d] := 0;
    released[d] := 0;
  end;
  undefine advanceWire;
  advanceCount := 0;
  instant := 1;

  -- senders' order, head lookup and edge allowance
  for l: Link do
    sender[l].lastStamp := 0;
    if lane[l].head = WAITING then
      lane[l].head := EMPTY;
      undefine lane[l].waitTable;
      undefine lane[l].headBound;
    end;
    cover "a run start drops an edge allowance"
      !RUN_START_DROPS_EDGE | lane[l].edgeBound > 0;
    if RUN_START_DROPS_EDGE & lane[l].edgeBound > 0 then
      lane[l].allowed := (lane[l].full > 0 ? lane[l].full - 1 : 0);
      lane[l].edgeBound := 0;
    end;
  end;
end;

-- end of a run

function Quiet(): boolean;
begin
  return instant = LAST + 1
    & advanceCount = 0
    & forall l: Link do
        fifo[l].count = 0
        & !sender[l].valuePending
      end
    & forall d: Domain do bankQueue[d].count = 0 end
    & forall u: UpdateId do !update[u].made | update[u].state = DONE end;
end;

procedure Reset();
begin
  grantSent := 0;
  for l: Link do
    sender[l].credits := CREDIT_LIMIT;
    sender[l].made := 0;
    sender[l].valuePending := false;
    sender[l].lastStamp := 0;
    sender[l].flitsSent := 0;
    undefine fifo[l];
    fifo[l].count := 0;
    lane[l].head := EMPTY;
    undefine lane[l].headEdge;
    undefine lane[l].waitTable;
    lane[l].arrived := 0;
    lane[l].settling := 0;
    lane[l].snapshotMark := 0;
    lane[l].allowed := 0;
    lane[l].below := false;
    lane[l].edgeBound := 0;
    undefine lane[l].headBound;
    lane[l].full := 0;
    undefine lane[l].look;
  end;
  runStarted := false;
  for u: UpdateId do
    undefine update[u];
    update[u].made := false;
  end;
  for d: Domain do
    mapperTable[d] := 0;
    released[d] := 0;
    undefine bankQueue[d];
    bankQueue[d].count := 0;
  end;
  undefine word;
  undefine advanceWire;
  advanceCount := 0;
  instant := 1;
end;

startstate "run start"
begin
  Reset();
end;

rule "run ends and restarts"
  Quiet()
==>
begin
  for u: UpdateId do
    if update[u].made & update[u].released != 1 & !update[u].replaced then
      error "update never released";
    end;
  end;
  Reset();
end;


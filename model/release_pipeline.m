-- Reconciler release pipeline, one rule firing per core cycle

const
  LANES: 2;
  DOMAINS: 2;
  SLOTS: 3;
  GROUPS: 2;
  PORTS: 2;
  UPDATES: 2;
  FIFO_DEPTH: 2;
  QUEUE_DEPTH: 2;
  PORT_CREDITS: 1;
  MAPPER_LAG: 2;
  LAST: 4;

  -- A registered bank write that meets a pick of the same word in this or the
  -- previous cycle sets no occupancy bit, because that pick's read returns the
  -- new word. Set it false to replay the plan as written.
  PICK_TAKES_LATE_WRITE: true;

  -- The lane counts a bank write one cycle after it happens, so the allowance
  -- reaches the advance test in the same cycle as the occupancy bit. Set it
  -- true to let the allowance see the write one cycle earlier.
  ALLOW_SEES_WRITE_EARLY: false;

  -- A waiting head maps again once its domain's table entry differs from the
  -- one it was mapped with. Set it false to map again only on an advance.
  WAIT_COMPARES_TABLE: true;

  -- Release 1.3 allows a grant early once the last update of its snapshot is
  -- in the second mapping stage with the output register empty and nothing of
  -- the lane in flight. An update that lands at or above the grant, or will be
  -- dropped, ends the grant at once. One that lands below it raises the
  -- allowance to its own edge only. Set it false for release 1.2's rule.
  EARLY_LANDING: true;

  -- Setting one of these false drops one part of that rule, in this order:
  -- the partial allowance (the grant itself is allowed instead), the wait for
  -- writes in flight, the empty output register and the last update of the
  -- snapshot. Every such variant must fail.
  EARLY_BELOW_TAKES_EDGE: true;
  EARLY_NEEDS_WRITES: true;
  EARLY_NEEDS_EMPTY_OUTPUT: true;
  EARLY_NEEDS_LAST: true;

  -- While the same update is in the first stage, the lane allows the least of
  -- the grant and its timestamp, since the update lands on a later edge. Set
  -- EARLY_STAMP_NEEDS_WRITES false to drop the wait for writes in flight,
  -- which must fail.
  EARLY_STAMP: true;
  EARLY_STAMP_NEEDS_WRITES: true;

  -- A waiting head raises its lane's allowance to the newest grant with an
  -- edge bound, the larger of the head bound B and F - 1, where F is the last
  -- grant allowed in full. B starts at the head domain's edge that the head's
  -- first lookup read and steps one period a cycle up to the last edge that
  -- the release must leave. The release may leave only instants at or below
  -- the bound until the tracked grant is allowed in full, and the allowance
  -- then drops to the tracked grant. Set HEAD_EDGE_BOUND false for the least
  -- of the grant and the head's own timestamp, which trusts per-link order.
  -- Each of the other switches set false breaks one part, and must fail: the
  -- release passes the bound, the bound is F, B steps one period too far, the
  -- allowance keeps the newest grant when the bound clears, the bound stays
  -- when the allowance drops, and the bound clears as soon as the head maps.
  HEAD_EDGE_BOUND: true;
  EDGE_BOUND_HOLDS_RELEASE: true;
  BOUND_BELOW_FULL: true;
  HEAD_BOUND_STOPS: true;
  FULL_ALLOWANCE_LOWERS: true;
  FULL_CLEARS_BOUND: true;
  BOUND_HOLDS_TO_FULL: true;

  -- Under an edge bound the lane also allows its tracked grant in full once
  -- the snapshot has passed and no update on its way to a bank lands below
  -- that grant. The lane learns each landing edge in the cycle after the
  -- update leaves the second stage and waits through that cycle. Every update
  -- already on its way when a snapshot is taken counts as below the new
  -- grant. Set BOUND_PASS_NEEDS_LANDING false to allow at the pass with any
  -- write in flight, which must fail, and BOUND_SNAPSHOT_COUNTS_FLIGHT false
  -- to count nothing at a snapshot.
  BOUND_FULL_AT_PASS: true;
  BOUND_PASS_NEEDS_LANDING: true;
  BOUND_SNAPSHOT_COUNTS_FLIGHT: true;

  -- The link's order check may restart once under a waiting head, as a run
  -- start does under a head read before it. Updates behind the head may then
  -- have lower timestamps, and the promise still holds. Such an update may be
  -- dropped as late if it lands on an edge that the release must leave to
  -- bring the head into the window, or below one, which the specification
  -- allows. A late drop above those edges is an error. Set
  -- RESTART_LATE_IS_DROP false to report every such drop as an error.
  ORDER_RESTART: true;
  RESTART_LATE_IS_DROP: true;

  -- A run start may come once per run under a waiting head, once every
  -- beat has left and nothing else is on its way. It moves the table back to
  -- the first edges, the release before the first instant, restarts every
  -- link's order check and sends the head through the lookup again, where a
  -- head that still waits starts B afresh. A lane whose allowance carries an
  -- edge bound drops the bound, and its allowance falls back to F - 1, or to
  -- nothing without an F. Setting RUN_START_DROPS_EDGE false keeps the
  -- newest grant and its bound across the run start, which passes, because
  -- the run start keeps the plan.
  RUN_START: true;
  RUN_START_DROPS_EDGE: true;

  -- The bound takes a third term L, the least of G_t - 1, the waiting head's
  -- timestamp and the timestamps of the tracked snapshot's updates that the
  -- lane has not read. The lane learns L from a scan of its FIFO that ends at
  -- any time while the head waits under a tracked grant, and keeps it until
  -- the next snapshot. Setting one of the last two false leaves out the
  -- head's timestamp or the cap at G_t - 1, which must fail.
  LOOK_AHEAD: true;
  LOOK_AHEAD_HEAD_STAMP: true;
  LOOK_AHEAD_BELOW_GRANT: true;

  -- A snapshot that ends on a header whose value came later is one flit
  -- longer. Set it true to let the early rule treat the update of that header
  -- as outside the snapshot, as the pass does. The model knows such an
  -- update as one sent after the grant.
  EARLY_HEADER_SLACK: true;

type
  Lane: 0..LANES-1;
  Domain: 0..DOMAINS-1;
  Slot: 0..SLOTS-1;
  Group: 0..GROUPS-1;
  Port: 0..PORTS-1;
  Time: 0..LAST+1;
  Instant: 1..LAST+1;
  EdgeIndex: 0..LAST+2;
  UpdateId: 0..UPDATES-1;
  Count: 0..UPDATES;

  Update: record
    made: boolean;
    done: boolean;
    bad: boolean;
    domain: Domain;
    group: Group;
    stamp: Time;
    edge: EdgeIndex;
    floor: Time;
  end;

  Result: enum {TO_SLOT, WAIT, LATE, DROP};
  Stage: record
    valid: boolean;
    id: UpdateId;
    result: Result;
    edge: EdgeIndex;
    tableEdge: EdgeIndex;
  end;

  LaneState: record
    fifo: array[0..FIFO_DEPTH-1] of UpdateId;
    count: 0..FIFO_DEPTH;
    read: 0..FIFO_DEPTH;
    stage: array[1..3] of Stage;
    headWait: boolean;
    entered: Count;
    retired: Count;
    outstanding: Count;
    lastStamp: Time;
    newest: Time;
    settling: Time;
    mark: Count;
    pending: Time;
    issued: boolean;
    below: boolean;
    allowed: Time;
    edgeBound: Time;
    headBound: Time;
    full: Time;
    restarted: boolean;
    lateLimit: Time;
    look: Time;
  end;

  Write: record
    valid: boolean;
    id: UpdateId;
    lane: Lane;
    slot: Slot;
    group: Group;
  end;

  Queue: record
    entry: array[0..QUEUE_DEPTH-1] of Write;
    count: 0..QUEUE_DEPTH;
  end;

  Beat: record
    valid: boolean;
    empty: boolean;
    last: boolean;
    domain: Domain;
    slot: Slot;
    group: Group;
    instant: Instant;
  end;

  Bits: array[Domain] of array[Group] of boolean;
  PortRecord: array[Domain] of array[Group] of Port;

  State: record
    update: array[UpdateId] of Update;
    made: Count;
    grantSent: Time;
    grantCapture: Time;
    lane: array[Lane] of LaneState;
    table: array[Domain] of EdgeIndex;
    advancePipe: array[1..MAPPER_LAG] of Instant;
    hop: array[Domain] of Write;
    credit: array[Domain] of 0..QUEUE_DEPTH;
    creditReturn: array[Domain] of boolean;
    queue: array[Domain] of Queue;
    word: array[Domain] of array[Slot] of array[Group] of UpdateId;
    bankWrite: array[Domain] of Write;
    instant: Instant;
    edge: array[Domain] of EdgeIndex;
    current: Bits;
    prepared: Bits;
    ring: array[Domain] of array[Slot] of array[Group] of boolean;
    portOf: PortRecord;
    portCredit: array[Port] of 0..PORT_CREDITS;
    read: array[Port] of Beat;
    fabricInstant: array[Port] of Instant;
    fabricPort: PortRecord;
    runStarted: boolean;
  end;

var
  s: State;

-- calendar

function Period(d: Domain): Time;
begin
  if d = 0 then return 1; else return 2; end;
end;

function FirstEdge(d: Domain): Time;
begin
  if d = 0 then return 1; else return 2; end;
end;

function EdgeTime(d: Domain; k: EdgeIndex): 0..4*LAST;
begin
  return FirstEdge(d) + k * Period(d);
end;

function Due(d: Domain; i: 0..LAST+2): boolean;
begin
  return i <= LAST & i >= FirstEdge(d) & (i - FirstEdge(d)) % Period(d) = 0;
end;

function LandingEdge(d: Domain; t: Time): EdgeIndex;
var k: EdgeIndex;
begin
  k := 0;
  while EdgeTime(d, k) <= t do
    k := k + 1;
  end;
  return k;
end;

function SlotOf(k: EdgeIndex): Slot;
begin
  return k % SLOTS;
end;

-- mapper: the first stage takes E_d and n_d together from the table

function Map(o: State; u: UpdateId): Stage;
var r: Stage;
    d: Domain;
    delta: -4*LAST..LAST;
    q: 0..LAST;
begin
  r.valid := true;
  r.id := u;
  if o.update[u].bad then
    r.result := DROP;
    undefine r.edge;
    undefine r.tableEdge;
    return r;
  end;
  d := o.update[u].domain;
  -- only a waiting head keeps the table entry it was mapped with
  undefine r.tableEdge;
  delta := o.update[u].stamp - EdgeTime(d, o.table[d]);
  if delta < -Period(d) then
    r.result := LATE;
    undefine r.edge;
  elsif delta < 0 then
    r.result := TO_SLOT;
    r.edge := o.table[d];
  else
    q := delta / Period(d);
    if q <= SLOTS - 2 then
      r.result := TO_SLOT;
      r.edge := o.table[d] + q + 1;
    else
      r.result := WAIT;
      r.tableEdge := o.table[d];
      undefine r.edge;
    end;
  end;
  if r.result = TO_SLOT & r.edge != o.update[u].edge then
    error "update mapped to another edge";
  end;
  return r;
end;

procedure ClearStage(var x: Stage);
begin
  undefine x;
  x.valid := false;
end;

procedure ClearWrite(var x: Write);
begin
  undefine x;
  x.valid := false;
end;

procedure ClearBeat(var x: Beat);
begin
  undefine x;
  x.valid := false;
end;

function Least(a: Time; b: Time): Time;
begin
  if a < b then return a; else return b; end;
end;

function GrantEffective(o: State): Time;
var g: Time;
begin
  g := LAST + 1;
  for l: Lane do
    g := Least(g, o.lane[l].allowed);
  end;
  return g;
end;

-- The promise covers an update that lands below the newest grant, since
-- every later update lands at or above it.
function Covered(o: State; u: UpdateId): boolean;
begin
  return EdgeTime(o.update[u].domain, o.update[u].edge) < o.grantSent;
end;

procedure Retire(u: UpdateId);
begin
  s.update[u].done := true;
  undefine s.update[u].bad;
  undefine s.update[u].domain;
  undefine s.update[u].group;
  undefine s.update[u].stamp;
  undefine s.update[u].edge;
  undefine s.update[u].floor;
end;

-- fabric side checks

procedure Deliver(p: Port; b: Beat; u: UpdateId; hasWord: boolean);
var d: Domain;
    g: Group;
begin
  if b.instant != s.fabricInstant[p] then
    error "beat of another instant after the port's last beat";
  end;
  if hasWord then
    d := b.domain;
    g := b.group;
    if s.update[u].done then
      error "update released twice";
    end;
    if !Due(d, b.instant) | EdgeTime(d, s.update[u].edge) != b.instant then
      if Covered(s, u) then
        error "word released at another edge, update below the grant";
      else
        error "word released at another edge, update at or above the grant";
      end;
    end;
    if !isundefined(s.fabricPort[d][g]) & s.fabricPort[d][g] != p then
      error "repeat of a domain and group on the other port";
    end;
    s.fabricPort[d][g] := p;
    Retire(u);
  end;
  if b.last then
    s.fabricInstant[p] := s.fabricInstant[p] + 1;
    if forall q: Port do s.fabricInstant[q] = s.fabricInstant[p] end then
      undefine s.fabricPort;
    end;
  end;
end;

-- environment

ruleset l: Lane; d: Domain; g: Group; t: 0..LAST-1 do
  rule "link delivers an update into the lane FIFO"
    s.made < UPDATES
    & s.lane[l].count < FIFO_DEPTH
    & t >= s.lane[l].lastStamp
    & EdgeTime(d, LandingEdge(d, t)) >= s.grantSent
    & EdgeTime(d, LandingEdge(d, t)) <= LAST
  ==>
  var u: UpdateId;
  begin
    u := s.made;
    s.made := s.made + 1;
    s.update[u].made := true;
    s.update[u].done := false;
    s.update[u].bad := false;
    s.update[u].domain := d;
    s.update[u].group := g;
    s.update[u].stamp := t;
    s.update[u].edge := LandingEdge(d, t);
    if EARLY_HEADER_SLACK then
      s.update[u].floor := s.grantSent;
    end;
    s.lane[l].fifo[s.lane[l].count] := u;
    s.lane[l].count := s.lane[l].count + 1;
    s.lane[l].entered := s.lane[l].entered + 1;
    s.lane[l].lastStamp := t;
    -- the order bound is idle once every update is sent
    if s.made = UPDATES then
      for k: Lane do
        undefine s.lane[k].lastStamp;
      end;
    end;
  end;
end;

-- A disabled domain is dropped whole in the lane, which makes the one drop
-- that the promise allows.
ruleset l: Lane do
  rule "link delivers an update for a disabled domain"
    s.made < UPDATES
    & s.lane[l].count < FIFO_DEPTH
  ==>
  var u: UpdateId;
  begin
    u := s.made;
    s.made := s.made + 1;
    s.update[u].made := true;
    s.update[u].done := false;
    s.update[u].bad := true;
    if EARLY_HEADER_SLACK then
      s.update[u].floor := s.grantSent;
    end;
    s.lane[l].fifo[s.lane[l].count] := u;
    s.lane[l].count := s.lane[l].count + 1;
    s.lane[l].entered := s.lane[l].entered + 1;
    if s.made = UPDATES then
      for k: Lane do
        undefine s.lane[k].lastStamp;
      end;
    end;
  end;
end;

-- A run start under a head read before it restarts the order check, and the
-- updates behind the head need not follow it in time.
ruleset l: Lane do
  rule "order check restarts under a waiting head"
    ORDER_RESTART & !s.lane[l].restarted & s.lane[l].headWait & s.made < UPDATES
  ==>
  var u: UpdateId;
  begin
    s.lane[l].restarted := true;
    s.lane[l].lastStamp := 0;
    -- the head's own edge less a ring of periods
    u := s.lane[l].fifo[0];
    s.lane[l].lateLimit := EdgeTime(s.update[u].domain, LandingEdge(s.update[u].domain, s.update[u].stamp) - SLOTS);
  end;
end;

-- The scan of the FIFO behind a waiting head ends while the head stalls the
-- lane. Updates behind the head in the first two stages are read again once
-- the head moves, so they count as unread.
ruleset l: Lane do
  rule "lane's scan behind its waiting head ends"
    LOOK_AHEAD & isundefined(s.lane[l].look) & s.lane[l].settling > 0
    & s.lane[l].stage[3].valid & s.lane[l].stage[3].result = WAIT
  ==>
  var a: Time;
      u: UpdateId;
  begin
    a := LAST + 1;
    if LOOK_AHEAD_BELOW_GRANT then
      a := s.lane[l].settling - 1;
    end;
    if LOOK_AHEAD_HEAD_STAMP then
      a := Least(a, s.update[s.lane[l].fifo[0]].stamp);
    end;
    for i: 1..FIFO_DEPTH-1 do
      if i < s.lane[l].count & s.lane[l].retired + i < s.lane[l].mark then
        u := s.lane[l].fifo[i];
        if !s.update[u].bad then
          cover "L taken from an update behind the head"
            s.update[u].stamp < a;
          a := Least(a, s.update[u].stamp);
        end;
      end;
    end;
    s.lane[l].look := a;
  end;
end;

-- A run start needs every beat handed over. The model also waits until no
-- word is stored or on its way, so that nothing of the old run is discarded.
rule "run starts under a waiting head"
  RUN_START
  & (exists l: Lane do s.lane[l].headWait end)
  & !s.runStarted
  & (forall l: Lane do
       s.lane[l].outstanding = 0
       & (s.lane[l].headWait
            ? !s.lane[l].stage[3].valid | s.lane[l].stage[3].result = WAIT
            : !s.lane[l].stage[1].valid & !s.lane[l].stage[2].valid & !s.lane[l].stage[3].valid)
     end)
  & (forall d: Domain do
       !s.hop[d].valid & s.queue[d].count = 0 & !s.bankWrite[d].valid
       & (forall k: Slot do forall g: Group do isundefined(s.word[d][k][g]) end end)
     end)
  & (forall p: Port do !s.read[p].valid & s.portCredit[p] = PORT_CREDITS end)
==>
var u: UpdateId;
begin
  s.runStarted := true;

  -- release and table back to the first edges
  for d: Domain do
    s.table[d] := 0;
    s.edge[d] := 0;
    for g: Group do
      s.current[d][g] := false;
      s.prepared[d][g] := false;
      for k: Slot do
        s.ring[d][k][g] := false;
      end;
    end;
  end;
  undefine s.advancePipe;
  s.instant := 1;
  undefine s.portOf;
  undefine s.fabricPort;
  for p: Port do
    s.fabricInstant[p] := 1;
  end;

  -- lanes: order check, head lookup and edge allowance
  for l: Lane do
    if !isundefined(s.lane[l].lastStamp) then
      s.lane[l].lastStamp := 0;
    end;
    if s.lane[l].headWait then
      for i: 1..3 do
        ClearStage(s.lane[l].stage[i]);
      end;
      s.lane[l].read := 0;
      undefine s.lane[l].headBound;
      s.lane[l].restarted := true;
      u := s.lane[l].fifo[0];
      s.lane[l].lateLimit := EdgeTime(s.update[u].domain, LandingEdge(s.update[u].domain, s.update[u].stamp) - SLOTS);
    end;
    cover "a run start drops an edge allowance"
      !RUN_START_DROPS_EDGE | s.lane[l].edgeBound > 0;
    if RUN_START_DROPS_EDGE & s.lane[l].edgeBound > 0 then
      s.lane[l].allowed := (s.lane[l].full > 0 ? s.lane[l].full - 1 : 0);
      s.lane[l].edgeBound := 0;
    end;
  end;
end;

-- The promise: every update landing on an edge before G is already in a FIFO.
ruleset g: 1..LAST+1 do
  rule "rack master sends a grant"
    g > s.grantSent & s.grantCapture = 0
  ==>
  begin
    s.grantSent := g;
    s.grantCapture := g;
  end;
end;

ruleset p: Port do
  rule "fabric takes a beat"
    s.portCredit[p] < PORT_CREDITS & !s.read[p].valid
  ==>
  begin
    s.portCredit[p] := s.portCredit[p] + 1;
  end;
end;

-- one core cycle

rule "clock"
  true
==>
var o: State;
    readBusy: array[Domain] of boolean;
    written: array[Lane] of Count;
    accepted: array[Lane] of boolean;
    w: Write;
    v: UpdateId;
    tableMoves: boolean;
    hold: boolean;
    picked: array[Port] of boolean;
    pickDomain: array[Port] of Domain;
    pickGroup: array[Port] of Group;
    left: Bits;
    due: array[Domain] of 0..GROUPS;
    first: Domain;
    second: Domain;
    groupOf: array[Domain] of Group;
    want: array[Domain] of 0..PORTS;
    advance: boolean;
    slot: Slot;
    g0: Group;
    a: Time;
    late: boolean;
    dropped: boolean;
    settled: boolean;
    full: boolean;
    early: boolean;
    stampEarly: boolean;
    bound: -4*LAST..LAST+1;
    partial: boolean;
    landing: 0..4*LAST;
    stage: 1..MAPPER_LAG;
    remapped: boolean;
    stepped: boolean;
    headDomain: Domain;
    bounded: boolean;
    lowered: boolean;
    passed: boolean;
    inFlight: boolean;
    outHeld: boolean;
    snapshot: boolean;
    below: boolean;
begin
  o := s;

  -- bank reads and fabric checks
  for d: Domain do
    readBusy[d] := false;
  end;
  for p: Port do
    if o.read[p].valid then
      if o.read[p].empty then
        Deliver(p, o.read[p], 0, false);
      else
        readBusy[o.read[p].domain] := true;
        if isundefined(o.word[o.read[p].domain][o.read[p].slot][o.read[p].group]) then
          error "pick read a word that was never written";
        end;
        v := o.word[o.read[p].domain][o.read[p].slot][o.read[p].group];
        Deliver(p, o.read[p], v, true);
        undefine s.word[o.read[p].domain][o.read[p].slot][o.read[p].group];
      end;
    end;
    ClearBeat(s.read[p]);
  end;

  -- bank writes, a read wins
  for l: Lane do
    written[l] := 0;
  end;
  for d: Domain do
    ClearWrite(s.bankWrite[d]);
    s.creditReturn[d] := false;
    if !readBusy[d] & o.queue[d].count > 0 then
      w := o.queue[d].entry[0];
      if o.update[w.id].edge < o.edge[d] then
        if Covered(o, w.id) then
          error "bank write after its edge was released, update below the grant";
        else
          error "bank write after its edge was released, update at or above the grant";
        end;
      end;
      if !isundefined(o.word[d][w.slot][w.group]) then
        v := o.word[d][w.slot][w.group];
        if o.update[v].edge != o.update[w.id].edge then
          error "slot overwritten by a word of another edge";
        end;
        Retire(v);
      end;
      s.word[d][w.slot][w.group] := w.id;
      s.bankWrite[d] := w;
      undefine s.bankWrite[d].id;
      undefine s.bankWrite[d].lane;
      s.creditReturn[d] := true;
      written[w.lane] := written[w.lane] + 1;
      for i: 0..QUEUE_DEPTH-2 do
        if i + 1 < o.queue[d].count then
          s.queue[d].entry[i] := o.queue[d].entry[i+1];
        end;
      end;
      undefine s.queue[d].entry[o.queue[d].count-1];
      s.queue[d].count := o.queue[d].count - 1;
    end;
  end;

  -- crossbar hop into the queues
  for d: Domain do
    if o.hop[d].valid then
      if s.queue[d].count = QUEUE_DEPTH then
        error "crossbar wrote a full bank queue";
      end;
      s.queue[d].entry[s.queue[d].count] := o.hop[d];
      s.queue[d].count := s.queue[d].count + 1;
    end;
    ClearWrite(s.hop[d]);
    if o.creditReturn[d] then
      s.credit[d] := o.credit[d] + 1;
    end;
  end;

  -- crossbar grants, lower lane first
  for l: Lane do
    accepted[l] := false;
  end;
  for d: Domain do
    if o.credit[d] > 0 then
      for l: Lane do
        if !s.hop[d].valid & o.lane[l].stage[3].valid & o.lane[l].stage[3].result = TO_SLOT
           & o.update[o.lane[l].stage[3].id].domain = d then
          s.hop[d].valid := true;
          s.hop[d].id := o.lane[l].stage[3].id;
          s.hop[d].lane := l;
          s.hop[d].slot := SlotOf(o.lane[l].stage[3].edge);
          s.hop[d].group := o.update[o.lane[l].stage[3].id].group;
          s.credit[d] := s.credit[d] - 1;
          accepted[l] := true;
          -- past the lane only the edge is read
          undefine s.update[o.lane[l].stage[3].id].stamp;
          undefine s.update[o.lane[l].stage[3].id].group;
          undefine s.update[o.lane[l].stage[3].id].bad;
          undefine s.update[o.lane[l].stage[3].id].floor;
        end;
      end;
    end;
  end;

  -- lanes: mapper stages, replay, counts and allowance
  tableMoves := !isundefined(o.advancePipe[MAPPER_LAG]);
  for l: Lane do
    late := o.lane[l].stage[3].valid & o.lane[l].stage[3].result = LATE;
    if late & !(RESTART_LATE_IS_DROP & o.lane[l].restarted) then
      error "update dropped as late although the grant promise held";
    end;
    if late & EdgeTime(o.update[o.lane[l].stage[3].id].domain, o.update[o.lane[l].stage[3].id].edge)
              > o.lane[l].lateLimit then
      error "update behind a waiting head dropped as late above the edges the release must leave";
    end;
    dropped := o.lane[l].stage[3].valid
      & (o.lane[l].stage[3].result = DROP | late & RESTART_LATE_IS_DROP & o.lane[l].restarted);
    hold := o.lane[l].stage[3].valid & !accepted[l] & !dropped;
    if dropped then
      Retire(o.lane[l].stage[3].id);
    end;
    if accepted[l] | dropped then
      if accepted[l] then
        s.lane[l].outstanding := s.lane[l].outstanding + 1;
      end;
      s.lane[l].retired := o.lane[l].retired + 1;
      s.lane[l].headWait := false;
      undefine s.lane[l].headBound;
      for i: 0..FIFO_DEPTH-2 do
        if i + 1 < o.lane[l].count then
          s.lane[l].fifo[i] := o.lane[l].fifo[i+1];
        end;
      end;
      undefine s.lane[l].fifo[o.lane[l].count-1];
      s.lane[l].count := o.lane[l].count - 1;
      s.lane[l].read := o.lane[l].read - 1;
    end;
    if o.lane[l].stage[3].valid & o.lane[l].stage[3].result = WAIT then
      s.lane[l].headWait := true;
    end;
    -- a waiting head maps again once its table entry has moved
    remapped := false;
    s.lane[l].issued := false;
    if hold then
      if o.lane[l].stage[3].result = WAIT
         & (WAIT_COMPARES_TABLE
              ? o.table[o.update[o.lane[l].stage[3].id].domain] != o.lane[l].stage[3].tableEdge
              : tableMoves) then
        for i: 1..3 do
          ClearStage(s.lane[l].stage[i]);
        end;
        s.lane[l].read := 0;
        remapped := true;
      end;
    else
      s.lane[l].issued := o.lane[l].stage[2].valid & o.lane[l].stage[2].result != WAIT;
      s.lane[l].stage[3] := o.lane[l].stage[2];
      s.lane[l].stage[2] := o.lane[l].stage[1];
      -- a head's first lookup sets its bound, and a repeated lookup keeps it
      if s.lane[l].stage[3].valid & s.lane[l].stage[3].result = WAIT & isundefined(s.lane[l].headBound) then
        s.lane[l].headBound := EdgeTime(o.update[s.lane[l].stage[3].id].domain, s.lane[l].stage[3].tableEdge);
      end;
      if s.lane[l].read < s.lane[l].count then
        s.lane[l].stage[1] := Map(o, s.lane[l].fifo[s.lane[l].read]);
        s.lane[l].read := s.lane[l].read + 1;
      else
        ClearStage(s.lane[l].stage[1]);
      end;
    end;

    -- The head bound steps towards the last edge the release must leave in
    -- every cycle until the head leaves, also while a repeated lookup takes
    -- the head through the stages again. The head is the lane's oldest update.
    stepped := false;
    if !isundefined(o.lane[l].headBound) & !(accepted[l] | dropped) then
      headDomain := o.update[o.lane[l].fifo[0]].domain;
      if o.update[o.lane[l].fifo[0]].stamp - o.lane[l].headBound
         >= (HEAD_BOUND_STOPS ? SLOTS : SLOTS - 1) * Period(headDomain) then
        s.lane[l].headBound := o.lane[l].headBound + Period(headDomain);
        stepped := true;
      end;
    end;
    s.lane[l].outstanding := s.lane[l].outstanding - written[l];
    -- With four instants no head waits more than one period beyond the window.
    cover "the head bound steps" !HEAD_EDGE_BOUND | LAST < 5 | stepped;

    -- allowance, registered
    a := o.lane[l].allowed;
    settled := ALLOW_SEES_WRITE_EARLY ? o.lane[l].outstanding - written[l] = 0
                                      : o.lane[l].outstanding = 0;
    full := o.lane[l].settling > 0 & o.lane[l].retired >= o.lane[l].mark & settled;

    -- Under an edge bound the pass is enough once no update on its way lands
    -- below the tracked grant and none left the second stage a cycle ago.
    bounded := HEAD_EDGE_BOUND & o.lane[l].edgeBound > 0;
    inFlight := o.lane[l].outstanding > 0;
    passed := BOUND_FULL_AT_PASS & bounded & o.lane[l].settling > 0 & o.lane[l].retired >= o.lane[l].mark
      & (!BOUND_PASS_NEEDS_LANDING | !o.lane[l].below & !o.lane[l].issued);
    cover "full allowance under an edge bound with a write at or above the grant in flight"
      !BOUND_FULL_AT_PASS | passed & inFlight;
    if passed then
      full := true;
    end;

    -- early allowance from the landing edge in the second stage
    early := EARLY_LANDING & o.lane[l].settling > 0 & o.lane[l].retired < o.lane[l].mark
      & (!EARLY_NEEDS_LAST | o.lane[l].mark - o.lane[l].retired = 1
         | EARLY_HEADER_SLACK & o.lane[l].mark - o.lane[l].retired = 2
           & o.update[o.lane[l].fifo[1]].floor >= o.lane[l].settling)
      & o.lane[l].stage[2].valid & o.lane[l].stage[2].result != WAIT
      & (!EARLY_NEEDS_EMPTY_OUTPUT | !o.lane[l].stage[3].valid)
      & (!EARLY_NEEDS_WRITES | settled);
    landing := 0;
    if early & o.lane[l].stage[2].result = TO_SLOT then
      landing := EdgeTime(o.update[o.lane[l].stage[2].id].domain, o.lane[l].stage[2].edge);
    end;
    partial := early & o.lane[l].stage[2].result = TO_SLOT & landing < o.lane[l].settling
      & EARLY_BELOW_TAKES_EDGE;
    if early & !partial then
      full := true;
    end;
    -- every branch of the early rule is reached
    cover "early allowance, landing below the grant" !EARLY_LANDING | partial;
    cover "early allowance raises the lane's allowance to the landing edge"
      !EARLY_LANDING | partial & landing > o.lane[l].allowed;
    cover "early allowance, landing on the grant"
      !EARLY_LANDING | early & landing = o.lane[l].settling;
    cover "early allowance, landing above the grant"
      !EARLY_LANDING | early & landing > o.lane[l].settling;
    cover "early allowance, update dropped"
      !EARLY_LANDING | early & o.lane[l].stage[2].result = DROP;
    cover "early allowance over a header that came after the grant"
      !EARLY_LANDING | !EARLY_HEADER_SLACK | early & o.lane[l].mark - o.lane[l].retired = 2;

    -- A full allowance ends the edge bound, and under a bound the allowance
    -- drops to the tracked grant, which can lie below the newest grant that
    -- the head rule allowed. The model also ends the bound at an early
    -- allowance of the grant, which the RTL holds until the pass.
    if full then
      if bounded & FULL_ALLOWANCE_LOWERS | o.lane[l].settling >= a then
        a := o.lane[l].settling;
        -- B is never below the first edge, so an F - 1 at or below it is idle
        s.lane[l].full := (o.lane[l].settling - 1 > FirstEdge(0) ? o.lane[l].settling : 0);
      end;
      if FULL_CLEARS_BOUND | !bounded then
        s.lane[l].edgeBound := 0;
      end;
      s.lane[l].settling := o.lane[l].pending;
      s.lane[l].mark := (o.lane[l].pending > 0 ? o.lane[l].entered : 0);
      s.lane[l].pending := 0;
      undefine s.lane[l].look;
    elsif partial then
      if landing >= a | bounded then a := landing; end;
    end;
    cover "full allowance under an edge bound lowers the allowance"
      !HEAD_EDGE_BOUND | full & bounded & o.lane[l].settling < o.lane[l].allowed;
    -- early allowance from the timestamp in the first stage
    stampEarly := EARLY_STAMP & o.lane[l].settling > 0 & o.lane[l].retired < o.lane[l].mark
      & (o.lane[l].mark - o.lane[l].retired = 1
         | EARLY_HEADER_SLACK & o.lane[l].mark - o.lane[l].retired = 2
           & o.update[o.lane[l].fifo[1]].floor >= o.lane[l].settling)
      & o.lane[l].stage[1].valid & !o.lane[l].stage[2].valid & !o.lane[l].stage[3].valid
      & (!EARLY_STAMP_NEEDS_WRITES | settled);
    -- an update to be dropped needs no edge
    if stampEarly then
      bound := o.lane[l].settling;
      if !o.update[o.lane[l].stage[1].id].bad then
        bound := Least(bound, o.update[o.lane[l].stage[1].id].stamp);
      end;
      if bound > a | bounded & bound = o.lane[l].settling then
        a := bound;
      end;
    end;
    cover "early allowance from the timestamp raises the lane's allowance"
      !EARLY_STAMP | stampEarly & !o.update[o.lane[l].stage[1].id].bad
                     & Least(o.lane[l].settling, o.update[o.lane[l].stage[1].id].stamp) > o.lane[l].allowed;
    cover "early allowance under an edge bound lowers the allowance"
      !HEAD_EDGE_BOUND | (partial | stampEarly) & bounded & a < o.lane[l].allowed;

    -- waiting head: the newest grant, bounded by the larger of B and F - 1
    if HEAD_EDGE_BOUND then
      if o.lane[l].stage[3].valid & o.lane[l].stage[3].result = WAIT & settled
         & o.lane[l].settling > 0 & !full then
        if o.lane[l].newest > a then a := o.lane[l].newest; end;
        bound := o.lane[l].headBound;
        if o.lane[l].full > 0 then
          if BOUND_BELOW_FULL then
            if o.lane[l].full - 1 > bound then bound := o.lane[l].full - 1; end;
          elsif o.lane[l].full > bound then
            bound := o.lane[l].full;
          end;
        end;
        cover "an edge bound set by L above B and F - 1"
          !LOOK_AHEAD | !isundefined(o.lane[l].look) & o.lane[l].look > bound;
        if !isundefined(o.lane[l].look) & o.lane[l].look > bound then
          bound := o.lane[l].look;
        end;
        s.lane[l].edgeBound := bound;
      end;
      if remapped & !BOUND_HOLDS_TO_FULL then
        s.lane[l].edgeBound := 0;
      end;
    elsif o.lane[l].headWait & o.lane[l].count > 0 & settled then
      bound := Least(o.lane[l].newest, o.update[o.lane[l].fifo[0]].stamp);
      if bound > a then
        a := bound;
      end;
    end;
    s.lane[l].allowed := a;

    -- The allowance drops only under an edge bound, to the tracked grant at
    -- the full allowance that clears the bound, or to an early allowance of
    -- the tracked grant's last update while the bound still holds.
    if a < o.lane[l].allowed then
      lowered := bounded
        & (full & s.lane[l].edgeBound = 0 & a = o.lane[l].settling
           | (partial | stampEarly) & s.lane[l].edgeBound = o.lane[l].edgeBound & a <= o.lane[l].settling);
      if !lowered then
        error "lane allowance went backwards";
      end;
    end;
    if a > o.lane[l].newest then
      error "lane allowance above the newest grant";
    end;

    -- grant capture, snapshot one cycle later
    if o.grantCapture > 0 then
      s.lane[l].newest := o.grantCapture;
      if s.lane[l].settling = 0 then
        s.lane[l].settling := o.grantCapture;
        s.lane[l].mark := o.lane[l].entered;
      else
        s.lane[l].pending := o.grantCapture;
      end;
    end;
    if s.lane[l].settling != 0 & s.lane[l].settling < o.lane[l].settling then
      error "tracked grant went backwards";
    end;

    -- updates on their way that land below the tracked grant
    outHeld := o.lane[l].stage[3].valid & o.lane[l].stage[3].result != WAIT;
    below := o.lane[l].below
      | o.lane[l].issued & o.lane[l].stage[3].result = TO_SLOT
        & EdgeTime(o.update[o.lane[l].stage[3].id].domain, o.lane[l].stage[3].edge) < o.lane[l].settling;
    snapshot := s.lane[l].settling > 0 & s.lane[l].settling != o.lane[l].settling;
    if snapshot & BOUND_SNAPSHOT_COUNTS_FLIGHT then
      below := inFlight | outHeld;
    elsif !inFlight & !outHeld then
      below := false;
    end;
    s.lane[l].below := below;

    -- F, L and the order restart are idle once no head can reach the lane,
    -- and F also once no bound can fall back to it
    if s.made = UPDATES & s.lane[l].count = 0 then
      if s.lane[l].edgeBound = 0 then
        undefine s.lane[l].full;
      end;
      undefine s.lane[l].look;
      s.lane[l].restarted := false;
      undefine s.lane[l].lateLimit;
    end;
  end;
  s.grantCapture := 0;
  if s.made = UPDATES & forall l: Lane do s.lane[l].count = 0 end then
    undefine s.runStarted;
  end;

  -- mapper table, one or two cycles behind the advance
  if tableMoves then
    for d: Domain do
      if Due(d, o.advancePipe[MAPPER_LAG]) then
        s.table[d] := o.table[d] + 1;
      end;
    end;
  end;
  stage := MAPPER_LAG;
  while stage > 1 do
    if isundefined(o.advancePipe[stage-1]) then
      undefine s.advancePipe[stage];
    else
      s.advancePipe[stage] := o.advancePipe[stage-1];
    end;
    stage := stage - 1;
  end;
  undefine s.advancePipe[1];

  -- release: pick up to two banks, the fuller first
  for d: Domain do
    due[d] := 0;
    for g: Group do
      if o.current[d][g] then
        due[d] := due[d] + 1;
      end;
    end;
    if due[d] > 0 then
      g0 := GROUPS - 1;
      for g: Group do
        if o.current[d][GROUPS-1-g] then g0 := GROUPS-1-g; end;
      end;
      groupOf[d] := g0;
    end;
  end;
  if due[1] > due[0] then first := 1; second := 0; else first := 0; second := 1; end;

  for p: Port do
    picked[p] := false;
  end;
  for d: Domain do
    want[d] := PORTS;
    if due[d] > 0 & !isundefined(o.portOf[d][groupOf[d]]) then
      want[d] := o.portOf[d][groupOf[d]];
    end;
  end;
  -- a repeat goes to the port of its first word, and the fuller bank wins a clash
  if due[first] > 0 then
    if want[first] = PORTS then
      if want[second] = 0 & due[second] > 0 then want[first] := 1; else want[first] := 0; end;
    end;
    if o.portCredit[want[first]] > 0 then
      picked[want[first]] := true;
      pickDomain[want[first]] := first;
      pickGroup[want[first]] := groupOf[first];
    end;
  end;
  if due[second] > 0 then
    if want[second] = PORTS then
      if due[first] > 0 & want[first] = 0 then want[second] := 1; else want[second] := 0; end;
    end;
    if !picked[want[second]] & o.portCredit[want[second]] > 0
       & !(due[first] > 0 & want[first] = want[second]) then
      picked[want[second]] := true;
      pickDomain[want[second]] := second;
      pickGroup[want[second]] := groupOf[second];
    end;
  end;

  left := o.current;
  for p: Port do
    if picked[p] then
      left[pickDomain[p]][pickGroup[p]] := false;
    end;
  end;

  -- advance: slots drained, grant reached, a credit for every closing beat,
  -- and the instant at or below every lane's edge bound
  advance := o.instant <= LAST
    & (forall d: Domain do forall g: Group do !left[d][g] end end)
    & o.instant + 1 <= GrantEffective(o)
    & (forall p: Port do picked[p] | o.portCredit[p] > 0 end);
  cover "an edge bound holds the release"
    !HEAD_EDGE_BOUND
    | advance & (exists l: Lane do o.lane[l].edgeBound > 0 & o.instant > o.lane[l].edgeBound end);
  cover "the release leaves an instant above the head bound and below the last full allowance"
    !HEAD_EDGE_BOUND
    | advance & (exists l: Lane do
                   o.lane[l].edgeBound > 0 & !isundefined(o.lane[l].headBound)
                   & o.instant > o.lane[l].headBound & o.instant < o.lane[l].full
                 end);
  cover "the release leaves an instant above B and F - 1 and below L"
    !LOOK_AHEAD
    | advance & (exists l: Lane do
                   o.lane[l].edgeBound > 0 & !isundefined(o.lane[l].headBound)
                   & !isundefined(o.lane[l].look)
                   & o.instant > o.lane[l].headBound & o.instant >= o.lane[l].full
                   & o.instant < o.lane[l].look
                 end);
  advance := advance
    & (!EDGE_BOUND_HOLDS_RELEASE
       | forall l: Lane do o.lane[l].edgeBound = 0 | o.instant <= o.lane[l].edgeBound end);

  for p: Port do
    if picked[p] then
      s.read[p].valid := true;
      s.read[p].empty := false;
      s.read[p].last := advance;
      s.read[p].domain := pickDomain[p];
      s.read[p].slot := SlotOf(o.edge[pickDomain[p]]);
      s.read[p].group := pickGroup[p];
      s.read[p].instant := o.instant;
      s.portCredit[p] := s.portCredit[p] - 1;
      s.portOf[pickDomain[p]][pickGroup[p]] := p;
    elsif advance then
      s.read[p].valid := true;
      s.read[p].empty := true;
      s.read[p].last := true;
      s.read[p].instant := o.instant;
      s.portCredit[p] := s.portCredit[p] - 1;
    end;
  end;

  -- occupancy set from last cycle's bank writes, with bypasses
  s.ring := o.ring;
  if advance then
    for d: Domain do
      if Due(d, o.instant) then
        for g: Group do
          s.ring[d][SlotOf(o.edge[d])][g] := false;
        end;
        s.edge[d] := o.edge[d] + 1;
      end;
    end;
    s.instant := o.instant + 1;
    undefine s.portOf;
    s.advancePipe[1] := o.instant;
    s.current := o.prepared;
    for d: Domain do
      for g: Group do
        s.prepared[d][g] := Due(d, o.instant + 2)
          & o.ring[d][SlotOf(s.edge[d] + (Due(d, o.instant + 1) ? 1 : 0))][g];
      end;
    end;
  else
    s.current := left;
  end;

  for d: Domain do
    w := o.bankWrite[d];
    if w.valid then
      if PICK_TAKES_LATE_WRITE
         & (exists p: Port do
              (picked[p] & pickDomain[p] = d & pickGroup[p] = w.group
               & SlotOf(o.edge[d]) = w.slot)
              | (o.read[p].valid & !o.read[p].empty & o.read[p].domain = d
                 & o.read[p].group = w.group & o.read[p].slot = w.slot)
            end) then
        -- the write left with that pick's read
      else
        s.ring[d][w.slot][w.group] := true;
        if Due(d, s.instant) & SlotOf(s.edge[d]) = w.slot then
          s.current[d][w.group] := true;
        end;
        if Due(d, s.instant + 1)
           & SlotOf(s.edge[d] + (Due(d, s.instant) ? 1 : 0)) = w.slot then
          s.prepared[d][w.group] := true;
        end;
      end;
    end;
  end;
end;

-- end of a run

procedure Reset();
begin
  undefine s;
  for u: UpdateId do
    s.update[u].made := false;
  end;
  s.made := 0;
  s.grantSent := 0;
  s.grantCapture := 0;
  for l: Lane do
    s.lane[l].count := 0;
    s.lane[l].read := 0;
    for i: 1..3 do
      ClearStage(s.lane[l].stage[i]);
    end;
    s.lane[l].headWait := false;
    s.lane[l].entered := 0;
    s.lane[l].retired := 0;
    s.lane[l].outstanding := 0;
    s.lane[l].lastStamp := 0;
    s.lane[l].restarted := false;
    s.lane[l].newest := 0;
    s.lane[l].settling := 0;
    s.lane[l].mark := 0;
    s.lane[l].pending := 0;
    s.lane[l].issued := false;
    s.lane[l].below := false;
    s.lane[l].allowed := 0;
    s.lane[l].edgeBound := 0;
    s.lane[l].full := 0;
  end;
  s.runStarted := false;
  for d: Domain do
    s.table[d] := 0;
    ClearWrite(s.hop[d]);
    s.credit[d] := QUEUE_DEPTH;
    s.creditReturn[d] := false;
    s.queue[d].count := 0;
    ClearWrite(s.bankWrite[d]);
    s.edge[d] := 0;
    for g: Group do
      s.current[d][g] := false;
      s.prepared[d][g] := false;
      for k: Slot do
        s.ring[d][k][g] := false;
      end;
    end;
  end;
  s.instant := 1;
  for p: Port do
    s.portCredit[p] := PORT_CREDITS;
    ClearBeat(s.read[p]);
    s.fabricInstant[p] := 1;
  end;
end;

startstate "run start"
begin
  Reset();
end;

rule "run ends and restarts"
  s.instant = LAST + 1
  & (forall l: Lane do s.lane[l].count = 0 end)
  & (forall p: Port do !s.read[p].valid end)
  & (forall d: Domain do !s.bankWrite[d].valid & s.queue[d].count = 0 & !s.hop[d].valid end)
==>
begin
  for u: UpdateId do
    if s.update[u].made & !s.update[u].done then
      if Covered(s, u) then
        error "update never released, update below the grant";
      else
        error "update never released, update at or above the grant";
      end;
    end;
  end;
  for p: Port do
    if s.fabricInstant[p] != LAST + 1 then
      error "port missed the last beat of an instant";
    end;
  end;
  Reset();
end;

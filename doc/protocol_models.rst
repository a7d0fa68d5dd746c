Protocol models
===============

The mapper, the lane allowances and the release together decide when an
update may still land on its edge and when the release may leave an instant.
We checked that protocol with two Murphi models before writing the mapper and
release RTL. ``model/messages.m`` treats every unit as a process that
exchanges messages with arbitrary delays, so it checks the rules themselves.
``model/release_pipeline.m`` steps the mapper, bank queues, occupancy and pick
one core cycle at a time with the latencies of the specification, so it checks
that those rules still hold once each register adds its cycle. Both run with
rumur (``make model``, outside CI).

Both models are at the smallest size where requests collide: two links (or
lanes), two domains, a ring of three slots, two groups and two updates. The
pipeline model adds two fabric ports. Domain 0 has period 1 and first edge 1,
domain 1 has period 2 and first edge 2, so the calendar has four instants (times 1 to 4, domain 1
due at 2 and 4). With three slots, domain 0 reuses slot 0 at time 4, so a
word of one edge can meet a slot that still holds an older edge. A ring of
three slots maps ``q <= 1`` and waits at ``q >= 2``, which is the ring of 16
with ``q <= 14`` scaled down. One more run of the pipeline model adds a fifth
instant (time 5, domain 0 alone) and has one group, so that a head can wait
two periods beyond the window (Waiting head below). The sender may send any
domain, group and timestamp in nondecreasing order per link, including a
repeat of one (domain, group, edge), as long as the grant promise holds. It
may start an update only if its edge is at or after every grant already sent,
and the rack master sends a grant G only once every update landing before G
is at the pins. Once a run, while a head waits, a run start can take the
table and the release back to the first instant of the same plan (Waiting
head).

Properties
----------

A failure stops the run with the message in the table. The message model has
no fabric ports, so the framing and port checks are the pipeline model's
alone. In the pipeline model, the messages for a word at another edge, a bank
write after its edge and an update never released also say whether the
update lands below the newest grant, so that the promise covers it, or at or
above it.

.. list-table::
   :header-rows: 1

   * - Property
     - Error message
   * - Every update is released exactly once, or replaced in its bank by a
       later update of the same (domain, group, edge) before its read
     - ``update released twice``, ``update never released``,
       ``pick read a word that was never written``
   * - Every word leaves in the instant of its own edge, whether the promise
       covers it or it lands at or above the grant
     - ``word released at another edge``
   * - An update maps to the edge on which it lands, whatever table entry its
       first stage read (pipeline model)
     - ``update mapped to another edge``
   * - No word is replaced by a word of another edge, and no bank write
       lands on an edge that has been released
     - ``slot overwritten by a word of another edge``,
       ``bank write after its edge was released``
   * - No update is dropped as late while the grant promise holds
     - ``update dropped as late although the grant promise held``
   * - Each port ends every instant with one last beat and sends no word of
       an instant after it, and a repeat leaves on the port of the first word
     - ``beat of another instant after the port's last beat``,
       ``port missed the last beat of an instant``,
       ``repeat of a domain and group on the other port``
   * - An update behind a waiting head that is dropped as late lands on an
       edge that the release must leave to bring the head into the window,
       or below one (pipeline model)
     - ``update behind a waiting head dropped as late above the edges the
       release must leave``
   * - Grants never go backwards, an allowance drops only under an edge bound
       as the waiting head rule allows, and no lane allows beyond the newest
       grant it has taken (pipeline model)
     - ``tracked grant went backwards``, ``lane allowance went backwards``,
       ``lane allowance above the newest grant``
   * - Every branch of the early allowance and of the waiting head rule is
       reached
     - a cover that is never hit, which rumur counts as an error
   * - Nothing deadlocks
     - rumur's deadlock check (a state whose only moves leave it unchanged)

A run ends when the release has passed the last instant and every queue is
empty. The end rule checks the scoreboard and restarts the run, so the end
state is not taken for a deadlock. Every other rule moves the model forward
(sends, grants, allowances, writes and advances are bounded, and the run
start, which takes the release back, comes at most once a run), so every path
reaches either the end or a deadlock, and the deadlock check also rules out
livelock.

Messages that a state does not expect are errors: a flit with no FIFO entry
free, a credit beyond the link's limit, a value flit where a header is
expected, a header not followed by its own value, a grant that does not
increase, and a crossbar write into a full bank queue.

Message model
-------------

Each link has a sender with a credit count (limit two flits), a FIFO and a
lane. The lane pairs header and value, maps them with the mapper table as it
stands at that moment, and issues the update to its domain's bank queue (two
entries). The bank writes the queue head at any later time, which is where
the model gets its collisions. The release picks any occupied word of a due
domain's current slot, and it advances when the due slots are empty and
``time(I+1) <= G_eff``. Each advance is a message to the mapper table, and up
to two can be in flight, so the lanes map with a table that is one or two
advances behind.

A lane takes its snapshot when the grant arrives. It allows the grant once
every update before the snapshot has passed its bank write, and while its
head waits on the window it allows G, the newest grant it has seen, with an
edge bound, once every update ahead of the head has passed its bank write
(the first counterexample below). The release then leaves an instant only at
or below every lane's edge bound. Under a bound the lane also allows its
tracked grant once every update of the snapshot is in a bank queue or
written and none of its queued updates lands below that grant (Waiting
head). Allowances are taken as soon as their condition holds, and the model
checks them after every event, a lane's issue included. A later allowance
only holds the release back, so this is the hardest case for the checks.
Credits come back as soon as the lane frees the entries.

A run start and the end of a lane's scan behind its waiting head (Waiting
head) are steps of their own, so each can come between any two others. The
run start waits until nothing is queued or stored, and it sends the head
through the lookup again in a later step.

Release pipeline model
----------------------

One rule firing is one core cycle, and the environment (link deliveries into
the FIFO, grants and fabric credit returns) acts between cycles. The cycle
timing below is the specification's, and the model has no stall or bypass
beyond those the specification states and the fixes below.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - Bank write (queue head into the macro, read wins)
     - k
   * - Registered write sets the ring bit and, by bypass, the current or
       prepared bit
     - k + 1, visible in k + 2
   * - Lane count of outstanding writes drops
     - visible in k + 1
   * - Lane allowance register, which ``G_eff`` takes as the least over lanes
     - visible in k + 2
   * - Pick from the current vector, zero test and advance
     - j
   * - Read register (``read_*``), write of that bank blocked
     - j + 1
   * - Macro read, returns every write up to cycle j
     - captured at the end of j + 1
   * - Mapper table after an advance in cycle c
     - c + 3 (two cycles late), also run with c + 2

The lane reads its FIFO into three mapper stages. The first stage takes
``E_d`` and ``n_d`` from the table in the same cycle, and the third decides
the slot, a wait or a late drop. FIFO entries are freed only when an update
leaves the third stage, so a waiting head holds the lane and maps again from
the FIFO. The crossbar keeps a credit per bank queue (two entries), returned
one cycle after each bank write, and a hop register in front of each queue.
The release keeps the ring array, the current and prepared vectors, the
port record of the current instant, one credit per port and the two read
registers. Each cycle the pick takes the fuller bank first, then the other.
A repeat goes to its recorded port. A fresh pick goes to port 0 unless the
other pick is bound there, and when both need one port only the fuller bank's
pick goes. The advance also needs a credit on every port that sends no word
in that cycle, for its closing beat. A word gets ``last`` only in the advance
cycle, and each port without a word in that cycle sends an empty beat with
``last``. The fabric side checks framing, the edge of every word and repeats
with its own bookkeeping, independent of the release's port record.

The run start and the end of a lane's scan behind its waiting head (Waiting
head) also act between cycles. The run start waits until every beat has
left and nothing is stored or on its way to a bank, and it clears the
lane's stages under a waiting head, so that the head is read again from the
FIFO.

Early allowance
~~~~~~~~~~~~~~~

A lane may allow its tracked grant G before the last update of the snapshot
is written. The promise (Interface, Time grant) covers only the updates that
land on an edge below G, so an update that lands on G or above needs no hold,
and one that lands below G needs only its own edge allowed before its word
arrives. The model has the rule behind the switch ``EARLY_LANDING``, which is
true for ``make model``. The model's second stage stands for the second
mapping stage of the RTL and its third stage for the output register.

The lane applies the rule in a cycle in which its tracked grant has not
passed the snapshot and every one of these conditions holds:

* the update in the second stage is the last update of the snapshot, so the
  snapshot holds exactly one update that has not yet left the lane,
* that update does not wait on the window,
* the third stage (the output register) is empty,
* the lane's count of issued and not yet written updates is zero, read the
  same way as for the full allowance.

The lane then takes the update's landing edge L from the second stage. If L
is at or above G, or the update will be dropped, the lane allows G and the
tracked grant is finished as after a pass, so a pending grant takes its
snapshot in the same cycle. If L is below G, the allowance rises to L unless
it is already higher, and G stays tracked until the pass and the bank write
allow it as before. The release can then enter L but cannot leave it, because
leaving needs ``time(L+1) <= G_eff``.

One stage earlier, with the second and third stages empty, the lane allows
``min(G, t)`` for the same update (switch ``EARLY_STAMP``), if that raises
its allowance. The update lands on an edge later than its timestamp t, so the
release may leave every instant up to t. The model's first stage stands for
the RTL's lookup and first mapping stages, where the RTL takes this step. The
step needs the same wait for writes in flight as the landing edge, and the
model fails without it (``EARLY_STAMP_NEEDS_WRITES``).

The pass allows one flit of slack, because a snapshot can end on a header
whose value reached the pins after the sample. That update is not covered by
the promise. The RTL's early rule takes the same slack, so that the update
before such a header counts as the last, and the switch
``EARLY_HEADER_SLACK`` is true in ``make model``. The model cannot split an
update, so it lets the last update of the snapshot be skipped whenever it
was sent after the grant, which includes every such header.

The RTL registers each decision and writes it into g_eff's lane register and
the lane's allowance register at the next edge, which is when g_eff would take
an allowance register loaded in the decision cycle. The model allows in the
decision cycle, which gives the release the same timing. The RTL also needs the
table ready for the landing edge (Design review, Grant allowance for release
1.3, G2), a condition that the model, which has no run starts, does not need.
The RTL has no guard against a landing edge below the lane's allowance. The
model keeps one, but under an edge bound it takes the landing edge, and the
tracked grant from the timestamp step, even below the allowance, as the RTL
does (Waiting head).

For example, lane 0 gets U0 (domain 1, t = 0, edge 2) and then G = 4 arrives.
Lane 1 is empty and allows 4. When U0 reaches the second stage with nothing
ahead of it, lane 0 allows 2, so the release leaves instant 1 and waits in
instant 2 for U0's word. After U0's bank write lane 0 allows 4. Without the
early rule lane 0 allows nothing until that write, and the release enters
instant 2 only after it.

The sender can send an update before the grant, between the grant and the
snapshot (which the model takes in the first cycle after the grant) or after
the snapshot. An update sent before the grant can land below, on or above
it. One sent after the grant lands on it or above, as the promise requires.
The sender can also send an update for a disabled domain, which the lane
drops whole. That is the only drop the promise allows, because a late drop
is an error. Covers check that the rule is taken with the landing edge
below, on and above the grant and with a drop, and that it raises the
allowance.

Waiting head
~~~~~~~~~~~~

The models have release 2.2's rule with two changes, the look-ahead term L
and the end of the edge allowance at a run start, both described after the
example below. While its head waits on the window and every update ahead of
it is written, a lane allows the newest grant with an edge bound (switch
``HEAD_EDGE_BOUND``), and the release leaves an instant only if it is at or
below every lane's edge bound. The bound is the largest of the head bound B,
F - 1, where F is the last grant that the lane allowed in full, and L, each
once it exists (B alone before the first full allowance and the first
scan). B starts at the head domain's edge
that the head's first lookup read. It then steps by one period in every
cycle in which ``t_head - B >= 3 P_d`` holds (16 periods in the design), so
it stops on the last edge that the release must leave to bring the head into
the window, the head's own edge less three periods. A lookup repeated because
the table moved keeps B.

The tracked grant G_t is not replaced while the head waits, and the bound
holds until G_t is allowed in full. Under the bound that happens by the
ordinary rule, or as soon as the snapshot has passed and no update on its way
to a bank lands below G_t (switch ``BOUND_FULL_AT_PASS``). The allowance then
drops to G_t, which can lie below the newest grant, and the bound clears in
the same cycle. A word still on its way that lands at or above G_t stays
safe, because the release cannot leave G_t on that allowance, and its write
holds the next grant by the ordinary rule. While the bound holds, the early
steps of the tracked grant's last update (``min(G, t)`` and the landing
edge) can also lower the allowance. ``lane allowance went backwards`` accepts
exactly these two drops.

For the pass under a bound each lane keeps a flag of updates on their way
that land below G_t. In the pipeline model an update is on its way from the
third stage (the output register) until the lane counts its bank write. The
lane compares its landing edge with G_t in the cycle after it leaves the
second stage and allows nothing at the pass in that cycle, and the flag takes
the result a cycle later, as in the RTL. A snapshot sets the flag if anything
is on its way, and the flag clears once nothing is. The message model sets the
flag when the lane puts an update that lands below G_t into its bank queue, or
at a snapshot while one of the lane's updates is queued, and clears it at the
bank write of the lane's last queued update.

In the pipeline model the head rule fires when the third stage holds the wait
result, and not in a cycle with a full allowance, as in the RTL. The model
ends the bound at an early allowance of the grant, which the RTL holds until
the pass. In the message model a full allowance that clears the bound
sets it again in the same step if the head still waits, since the model would
otherwise stop in a false deadlock. Both models have the step of B, but with
four instants a head waits at most one period beyond the window, so only the
pipeline run with five instants takes it (cover ``the head bound steps``).
The RTL steps B in every cycle from its own copy of ``t_head - 16 P_d`` and
``P_d``, taken when the head first waits, and not only while the head sits in
the second stage. The pipeline model steps it in every cycle until the head
leaves the lane, from the head's own entry. With five instants B takes its
only step in the head's first cycle in the third stage, which is always a
cycle in which the head waits, so the run cannot tell the two rules apart.
Before the run start and L were added, a scratch copy that stopped on a step
in any other cycle explored the same 13,232,452 states without an error. The
message model steps B only while the head waits. Both rules bring B to the
same last edge, which is all that the bound needs.

For example, G = 4 arrives and both lanes, still empty, allow it in full, so
F = 4. U0 (domain 0, t = 3, edge 4) then enters lane 0, and G = 5 arrives,
which lane 0 tracks with U0 in its snapshot. U0 waits against ``E_0 = 1``, so
B = 1, and lane 0 allows 5 with the bound ``max(1, 4 - 1) = 3``. The release
leaves instants 1 to 3 while U0 maps again and stands in 4 until U0 is
written. Release 2.1's bound of ``E_0 = 1`` held it in instant 2 until then.

L is the least of G_t - 1, the waiting head's own timestamp and the
timestamps of the updates of the tracked snapshot that the lane has not read
yet (switch ``LOOK_AHEAD``). Each of those updates and the head land on an
edge above their timestamps, and an update that reached the pins after G_t
was sampled lands at or above G_t by the promise, so the release may leave
every instant up to L. The RTL learns L from a pass over the lane's unread
headers that runs at all times, through the FIFO's idle read port, and takes
L once the pass has read every header below a settled grant's pointer
(Specification, Waiting head). Both models end the scan in one step of its
own, which can come at any time while the head waits under a tracked grant,
and the bound takes L only from then on. The RTL's L can come before the
head waits and can be lower than the models' value, since the pass also keeps
headers that the lane has written since it read them. A lower L only holds
the release back more, so the models were not changed for the pass and were
not run again for it. In the pipeline model that step needs the wait result in the third
stage, and the updates behind the head in the first two stages count as
unread, because they are read again once the head moves. An update for a
disabled domain has no timestamp there and is left out, which can only make
L higher than the RTL's. The message model's FIFO holds the head alone, so
there L is the least of G_t - 1 and the head's timestamp.

The models take L from the tracked grant's snapshot. The RTL takes it from
the newest grant that has settled, which may be newer than the tracked one,
and keeps it until the scan of a newer grant ends. That is safe by the same
argument, with the newer grant's promise in place of G_t's, but it was
reasoned, not modelled.

For example, lane 0 tracks G = 5 with U0 (domain 0, t = 3, edge 4) in its
snapshot, and F - 1 lies at or below 1. U0 waits against ``E_0 = 1``, so B =
1, and the scan gives ``L = min(5 - 1, 3) = 3``. Lane 0 allows 5 with the
bound 3, and the release leaves instants 1 to 3 and stands in 4 while U0 is
mapped and written. With B alone it stands in 2 until U0's bank write lets
lane 0 allow 5 in full. Since the updates behind a head follow it in time
unless the order check restarts, their timestamps set L only after an order
restart or a run start.

A run start under a waiting head (switch ``RUN_START``) comes at most once a
run, and only once every beat has left and no word is stored or on its way
to a bank, so that nothing of the old run is discarded. It starts the same
plan again. The table goes back to the first edges and the release before
the first instant, the order check of every link restarts, and a waiting
head goes through the lookup again, where B starts afresh if the head still
waits. A lane whose allowance carries an edge bound drops the bound, and its
allowance falls back to F - 1, or to nothing if the lane never allowed a
grant in full (switch ``RUN_START_DROPS_EDGE``). The run start takes no edge
allowance itself, and a new one comes only from the head's wait result after
its new lookup. L is kept across the run start, as in the RTL. A late drop
behind a head held across a run start is checked in the pipeline model as
after an order restart below, and the message model reports every late drop
as an error.

With ``RUN_START_DROPS_EDGE`` false, so that the newest grant and its bound
outlive the run start as before the change, neither model fails. Run to the
end on one thread, the message model explored 37,348,999 states and the
pipeline model, without the header slack, 19,343,543 states with four
instants and 32,017,524 with five instants and one group, all without an
error. The models start the same plan again at the same times, so every
term of the kept bound still holds in the new run. B lies at or below the
last edge of the head's domain that the release must leave, which the plan
fixes, and a late drop at or below it is one that the specification allows.
F - 1 and L rest on timestamps and on landing edges that the same plan
leaves as they were. A kept bound can only be too high for a new run whose
plan moves the head domain's edges, with another first edge or period,
which neither model has. The change is therefore not a variant of
``make model-faults``.

With the switch ``ORDER_RESTART``, which ``make model`` sets, the order check
of a link may restart once under a waiting head, as a run start does under a
head read before it, and the update behind the head may then have a lower
timestamp. A late drop behind the restarted head counts as a drop if the
update lands at or below the last edge that the release must leave, as the
specification allows (Release and grant, Waiting head). A late drop above
that edge is an error. ``make model-order-restart`` reports every late drop
as an error instead, and it must find one, since the update behind the head
can land on the edge that the release must leave to bring the head into the
window (Counterexamples, Order restart under a waiting head).

The pipeline model passes with the rule and fails with any one of these
parts changed (Results):

* the head's own timestamp as the bound (``HEAD_EDGE_BOUND`` false), or the
  bound ignored by the release (``EDGE_BOUND_HOLDS_RELEASE`` false),
* F in place of F - 1 (``BOUND_BELOW_FULL`` false), or B stepping one period
  past the last edge that the release must leave (``HEAD_BOUND_STOPS``
  false),
* the allowance kept at the newest grant when the bound clears
  (``FULL_ALLOWANCE_LOWERS`` false), the bound kept when the allowance drops
  (``FULL_CLEARS_BOUND`` false), or the bound cleared as soon as the head maps
  (``BOUND_HOLDS_TO_FULL`` false),
* the full allowance at the pass taken with any write in flight
  (``BOUND_PASS_NEEDS_LANDING`` false), which the message model also fails,
* L without the head's own timestamp (``LOOK_AHEAD_HEAD_STAMP`` false), which
  the message model also fails, or without the cap at G_t - 1
  (``LOOK_AHEAD_BELOW_GRANT`` false).

The message model passes without the cap (37,478,139 states on one thread,
no error). The cap matters only for an update behind the head that reached
the pins after G_t was sampled and lands below the head's timestamp. In the
message model such an update is sent only once the head has left the FIFO,
and a lane raises its allowance to a newer grant only while its head waits.

Covers show that the new parts of the rule are reached: a full allowance that
lowers the allowance under a bound, a full allowance at the pass under a
bound with a write that lands at or above G_t still in flight, the release
leaving an instant above B and below F under a bound, a run start that drops
an edge allowance, a bound that L sets above B and F - 1, and the release
leaving an instant above B and F - 1 and below L. The pipeline model also
covers an early allowance that lowers the allowance under a bound, L taken
from an update behind the head and, with five instants, a step of B. Every
one of them is hit many thousand times in each run, so L is not rare at this
size, although it comes from an update behind the head only after an order
restart or a run start.

Without the flag at a snapshot (``BOUND_SNAPSHOT_COUNTS_FLIGHT`` false)
neither model failed before the run start and L were added. The flag never
decides, because a lane takes a bound only while nothing is on its way, which
clears the flag, and a new snapshot is taken only at the full allowance that
clears the bound. Every update that the flag sees under a bound therefore left
the second stage after the bound was taken and is compared with the same G_t.
The models keep the flag, as the RTL does.

Release 2.0's bound of ``t_head - 14 P_d``, one period below the timestamp in
the model's window of three slots, did not fail in release 2.1's pipeline
model: a scratch copy with it explored the same 17,436,561 states without an
error. With four instants only a domain 0 head with t = 3 against E_0 = 1 can
wait, so that bound is always 1, and the instants that it let the release
pass, between the edges of the head's domain, do not occur with periods of 1
and 2. The patched bench's head_order_c test covers them (``make
head-order-own-domain``).

Results
-------

Runs on this host with rumur 2025.02.02, verifier C built with
``cc -O2 -mcx16``. ``make model`` runs its verifiers two at a time with six
threads each, the message model beside the pipeline model with the table two
cycles late, then the two other pipeline runs. The fault variants use one thread, so
the search stays breadth first and gives the shortest trace, and they run
without the early rule's header slack, which only widens the rule. The
pipeline variants of the older rules also run without the run start and L, and
the variants of L with one group, because their traces need none of these. In
a trial with six variants side by side, the larger model took nine of the
sixteen older pipeline variants past the 300 s limit, and the pipeline
variants of L needed 355 s and 388 s with two groups. The reported order
restart runs on four threads with the slack, since one thread did not reach
the drop within the 300 s limit. Other jobs shared the host during every run
(load between about 6 and 20 on 15 cores), so the times vary by more than ten
percent.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 36,142,795
     - 119,919,262
     - 194 s
     - no error
   * - release_pipeline (table two cycles late)
     - 39,140,137
     - 95,939,745
     - 219 s
     - no error
   * - release_pipeline (table one cycle late)
     - 30,667,273
     - 72,828,313
     - 149 s
     - no error
   * - release_pipeline (five instants, one group)
     - 30,288,450
     - 78,986,303
     - 139 s
     - no error
   * - messages, head wait as first planned
     - 1,185,641
     - 2,299,426
     - 12 s
     - bank write after its edge was released
   * - release_pipeline, late write sets its bit
     - 6,869,329
     - 13,291,069
     - 137 s
     - pick read a word that was never written
   * - release_pipeline, allowance sees a write early
     - 9,788,704
     - 21,303,675
     - 203 s
     - slot overwritten by a word of another edge
   * - release_pipeline, waiting head maps again only on an advance
     - 6,575,577
     - 12,568,244
     - 124 s
     - deadlock
   * - release_pipeline, early rule allows the grant over a lower landing edge
     - 599,774
     - 728,137
     - 7 s
     - bank write after its edge was released, update below the grant
   * - release_pipeline, early rule with a write in flight
     - 11,077,952
     - 24,640,986
     - 238 s
     - word released at another edge, update below the grant
   * - release_pipeline, early rule with the output register full
     - 1,108,822
     - 1,406,594
     - 14 s
     - bank write after its edge was released, update below the grant
   * - release_pipeline, early rule on an update that is not the last
     - 2,197,500
     - 3,029,329
     - 29 s
     - bank write after its edge was released, update below the grant
   * - release_pipeline, timestamp step with a write in flight
     - 10,182,295
     - 21,889,713
     - 210 s
     - slot overwritten by a word of another edge
   * - release_pipeline, waiting head bounded by its own timestamp
     - 11,091,619
     - 24,305,346
     - 233 s
     - bank write after its edge was released, update below the grant
   * - release_pipeline, edge bound ignored by the release
     - 11,708,383
     - 25,558,310
     - 251 s
     - bank write after its edge was released, update below the grant
   * - release_pipeline, F in place of F - 1
     - 11,267,374
     - 25,168,421
     - 244 s
     - bank write after its edge was released, update below the grant
   * - release_pipeline, B one period past the last edge to leave (table one cycle late)
     - 9,299,963
     - 19,651,885
     - 193 s
     - update behind a waiting head dropped as late above the edges the release must leave
   * - release_pipeline, allowance kept at the newest grant when the bound clears
     - 11,451,486
     - 25,806,047
     - 250 s
     - bank write after its edge was released, update below the grant
   * - release_pipeline, bound kept when the allowance drops
     - 4,770,956
     - 8,253,238
     - 76 s
     - lane allowance went backwards
   * - release_pipeline, bound cleared when the head maps
     - 11,489,695
     - 25,164,427
     - 245 s
     - bank write after its edge was released, update below the grant
   * - messages, full allowance at the pass with any write in flight
     - 9,623,788
     - 22,910,789
     - 130 s
     - bank write after its edge was released
   * - release_pipeline, full allowance at the pass with any write in flight (table one cycle late)
     - 9,125,251
     - 19,884,709
     - 197 s
     - update never released, update below the grant
   * - messages, L without the head's own timestamp (one group)
     - 2,245,033
     - 5,896,853
     - 29 s
     - bank write after its edge was released
   * - release_pipeline, L without the head's own timestamp (one group)
     - 4,796,873
     - 11,252,072
     - 93 s
     - bank write after its edge was released, update below the grant
   * - release_pipeline, L without the cap at G_t - 1 (one group)
     - 5,268,845
     - 12,275,830
     - 101 s
     - bank write after its edge was released, update below the grant
   * - release_pipeline, late drop behind a restarted head reported (four threads)
     - 6,779,673
     - 12,875,270
     - 34 s
     - update dropped as late although the grant promise held

In ``make model`` the first pair of verifiers ran for 194 s and 219 s and
the second for 149 s and 139 s, with their builds done (6 min 43 s in all).
It fails if any run reports an error, a deadlock or a cover that is never
hit, and every cover was hit. ``make model-faults`` rebuilds the twenty-one
variants from the switches at the top of each model and passes only if each
fails with its own message. It took 56 min 59 s, and its slowest variants,
the edge bound ignored by the release (251 s) and the allowance kept at the
newest grant (250 s), come closest to the 300 s limit. The names of the
eighteen older variants and their messages are unchanged, and their traces
fire the same rules as in release 2.2's runs. The pipeline variant of the full allowance at the pass runs with the
table one cycle late, because with the table two cycles late it took 261 s
beside other jobs. Its first error is ``update never released``, not a write
after its edge, because the shortest trace has the bank write in the advance
cycle (Counterexamples). ``make model-order-restart`` passes only if it
finds the late drop (59 s with its build). Its four threads do not search
breadth first, so its state count varies from run to run. With the header
slack on, the variant with a write in flight did not end within the 300 s
limit, which is why the variants run without it. The logs with the full
traces are in ``build/model``. We also removed the bypass into the prepared
vector by hand once, and the pipeline model then failed with ``update never
released`` (the case of the design review's finding R2).

Before the run start and L were added, two scratch copies dropped the flag
at a snapshot (``BOUND_SNAPSHOT_COUNTS_FLIGHT`` false) and ran to the end on
one thread without the 300 s limit. The message model explored 26,484,329
states in 566 s and the pipeline model, without the header slack, 11,788,209
states in 259 s, both without an error (Waiting head). They are not part of
``make model-faults``, which takes only variants that must fail, and neither
are the runs with ``RUN_START_DROPS_EDGE`` false and, in the message model,
with ``LOOK_AHEAD_BELOW_GRANT`` false, which pass (Waiting head).

The run start and L roughly doubled every run of ``make model``, from
28,024,245, 19,340,827, 15,724,318 and 13,232,452 states to the figures
above. In the pipeline run with the table two cycles late, L alone gave
25,334,898 states, the run start alone 28,442,795 and both 40,430,198. The
model then undefines L, the order restart and the run start's flag once no
head can reach a lane, and F once no bound can fall back to it either, which
leaves 39,140,137. On three threads, beside the message model on three
more, that run took 314 s. ``make model`` therefore runs two verifiers at a
time on six threads each, which keeps its twelve threads.

Release 2.2 added the head bound B and F to the pipeline model's lanes, which
took it from release 2.1's 18,601,725 states to 19,578,305. Since B is never
below the first edge, the model keeps F only when F - 1 lies above that edge,
and it undefines F once no update can reach the lane, which leaves 18,274,059.
The full allowance at the pass added the flag to each lane of both models,
and in the pipeline model also the marker of the cycle after an update leaves
the second stage. The message model now also checks its allowances after each
issue to a bank queue. This took the four runs of ``make model`` from
22,763,453, 18,274,059, 14,784,394 and 12,562,800 states to 28,024,245,
19,340,827, 15,724,318 and 13,232,452.

With the early allowance and the drop added, the pipeline model first had
12.8 million states (76 s), which left ``make model`` at about five minutes.
The model therefore undefines what no later step reads: an update's
timestamp and group once the crossbar takes it, the lanes' order bound once
both updates are sent, a stage's table entry unless the stage holds a
waiting head, and the lane and update of a registered bank write. Two update
fields that nothing read are gone. The release 1.2 model had 12.4 million
states.

Counterexamples
---------------

**Head wait ahead of an unwritten update.** The plan let a waiting head allow
up to its own timestamp at once. The message model found this trace:

1. Link 0 sends U0 (domain 0, group 0, t = 0, edge 1) and lane 0 puts it in
   bank queue 0.
2. The rack master grants G = 2, and lane 1, which is empty, allows 2.
3. Link 0 sends U1 (domain 0, t = 3, edge 4). With ``E_0 = 1`` it has
   ``q = 2`` and waits at the head, so lane 0 allows ``min(2, 3) = 2``.
4. ``G_eff = 2`` and the release leaves instant 1, whose slot is still empty.
5. Bank 0 writes U0 after edge 1 was released.

Per-link order only puts the updates behind the head on later edges. The ones
ahead of it can still sit in the crossbar or a bank queue. The fix is that a
waiting head raises its lane's allowance to ``min(G, t_head)`` only while the
lane's count of issued and not yet written updates is zero. Both models have
the fix (``HEAD_WAIT_NEEDS_WRITES`` switches it in the message model), and
with it neither finds an error.

**Late write to a word being picked.** The occupancy bit of a bank write in
cycle k appears in cycle k + 2, but the read of a pick in cycle j returns the
macro as written up to cycle j. A write of the same word in cycle j - 1 or j
therefore goes out with that pick's read and also sets its bit again. The
pipeline model found this trace:

1. Lane 0 gets U0 and U1, both domain 0, group 0, t = 0 (edge 1, slot 0),
   while the release is in instant 1.
2. Cycle 6 writes U0. In cycle 7 its bit is set, and the bank writes U1 over
   it (a duplicate).
3. Cycle 8 picks (0, 0) for port 0 and clears the bit, but the registered
   write of U1 sets it again at the same edge.
4. Cycle 9 reads U1. Cycle 10 picks the bit again and cycle 11 reads the word
   a second time, so U1 leaves twice.

The fix is that a registered bank write whose bank, slot and group match a
pick of the same cycle or the read register of the previous cycle sets no bit in the ring
array, the current or the prepared vector, and it counts one duplicate,
because that pick's read already returns the new word. The fabric then sees
one beat with the new value, the same outcome as any replaced word. The fix
is in the model (``PICK_TAKES_LATE_WRITE``).

**Allowance ahead of the occupancy bit.** This one is a variant we built to
find the latency that the grant rule needs. The variant lets the lane count a
bank write in the cycle it happens.

1. U0 (domain 0, t = 0, edge 1, slot 0) arrives on lane 0, and G = 2
   arrives. Lane 1 allows 2 in cycle 2.
2. The early allowance lets lane 0 allow 1, U0's edge, from cycle 4, which
   changes nothing in instant 1. Cycle 6 writes U0, and lane 0 allows 2 from
   cycle 7.
3. In cycle 7 the slot still looks empty, because the bit appears only in
   cycle 8, and ``G_eff = 2``. The release leaves instant 1 with an empty last
   beat on each port, and U0's bit lands only in the ring array.
4. U1 (domain 0, t = 3, edge 4, slot 0 again) is written over U0 in cycle 15.

The rule is that a lane's allowance may count a bank write no earlier than the cycle in
which the write's occupancy bit is visible to the zero test. With the
specification's registers both arrive in cycle k + 2, so the allowance path
from ``bank_write_valid`` to the advance test must keep at least two
registers (the lane count and the allowance register).

**Waiting head mapped against a stale table.** Another variant we built, in
which a waiting head maps again only when an advance reaches the table.

1. G = 3 arrives, and U0 (domain 1, t = 2, edge 4) enters lane 0 and maps.
   The release reaches instant 3 by cycle 5.
2. U1 (domain 0, t = 3, edge 4) enters lane 0 behind U0, and G = 5 arrives.
   U1's first stage reads ``E_0 = 1`` in cycle 5 and finds ``q = 2``, so it
   will wait.
3. The table moves at the end of cycles 5 and 7 while U1 is still in the
   stages, to ``E_0 = 3``, where U1 would map (``q = 0``).
4. From cycle 8 U1 holds a wait that no longer applies. Once U0 is written,
   lane 0 allows at most ``min(5, 3) = 3``, the release needs 4 to leave
   instant 3, and no advance is left to wake the lane.

The rule is that a waiting head maps again as soon as its domain's table
entry differs from the one its first stage read, which the model does
(``WAIT_COMPARES_TABLE``).

**Early allowance with one condition dropped.** The early allowance
passes in the pipeline model, with the landing edge below, on and above the
grant and with a drop. Each of its conditions is needed, and the model finds
a trace for each one that we leave out. Every trace ends with a covered word
that is written after its edge was released, or read at a later edge.

1. Grant instead of the landing edge (``EARLY_BELOW_TAKES_EDGE`` false). U0
   (domain 0, t = 0, edge 1) enters lane 0 and G = 2 arrives. U0 reaches the
   second stage as the last update of the snapshot with nothing in flight,
   and lane 0 allows 2 instead of 1. In the next cycle the release closes
   instant 1 with an empty last beat on each port, and bank 0 writes U0 two
   cycles later.
2. Write still in flight (``EARLY_NEEDS_WRITES`` false). U0 (domain 0, t = 0,
   edge 1) and U1 (domain 0, t = 2, edge 3) enter lane 0, then G = 4. U0 goes
   to the crossbar, and with U0 still in flight U1 reaches the second stage,
   so lane 0 allows 3. Bank 0 writes U0 in the cycle in which the release
   sees ``G_eff = 3``, before U0's bit is visible, so the release leaves
   instants 1 and 2. Slot 0 comes round again at time 4, and U0 leaves there.
3. Output register not empty (``EARLY_NEEDS_EMPTY_OUTPUT`` false). U0 (domain
   0, t = 0, edge 1) enters lane 0, G = 2 arrives and the snapshot holds U0.
   Then U1 (domain 0, t = 1, edge 2) arrives, which lands on the grant and
   may come after it. Lane 0 allows 1 while U0 is in the second stage, as
   the rule says. A cycle later U0 is in the output register and U1 in the second
   stage, and the variant allows 2 because U1 lands on the grant. The
   release leaves instant 1 before bank 0 writes U0.
4. Update of the snapshot behind the second stage (``EARLY_NEEDS_LAST``
   false). U0 (domain 1, t = 0, edge 2) and U1 (domain 0, t = 0, edge 1) enter
   lane 0 in that order, both before G = 2. U0 reaches the second stage first
   and lands on the grant, so the variant allows 2 while U1 is still in the
   first stage. The release leaves instant 1 before U1 is written.

The third trace shows why the output register must be empty. While the last
update of the snapshot waits there, the update in the second stage came after
the snapshot, and its landing edge says nothing about the updates ahead of
it. The fourth shows that per-link order does not order landing edges across
domains.

**Order restart under a waiting head.** ``make model-order-restart`` finds
this trace, with the head rule as built:

1. The rack master grants G = 1.
2. Link 0 sends U0 (domain 0, group 0, t = 3). With ``E_0 = 1`` it is two
   periods ahead, so it waits at the head of lane 0, and link 0's order check
   restarts.
3. Link 0 sends U1 (domain 0, group 0, t = 0, edge 1) behind the head, and
   G = 5 arrives, which the promise allows, since U1 is at the pins.
4. Lane 0 allows 5 with the bound ``B = E_0 = 1``, the edge that the head
   needs passed to come into the window, and the release leaves instant 1
   and stops in the next.
5. U0 maps to edge 4, and U1, read after it, is dropped as late.

U1 cannot be read before the head maps, and the head cannot map before
instant 1 is left. No allowance rule of a lane that reads its FIFO in order
lands both, so the specification lists the case instead of a fix.

**Release 2.2's head rule with one part changed.** Each trace starts with
U0 (domain 0, t = 3, edge 4) waiting at the head of lane 0 against
``E_0 = 1``, so B = 1, which is also the last edge that the release must
leave.

1. F in place of F - 1 (``BOUND_BELOW_FULL`` false). G = 4 arrives before
   U0, and both lanes, still empty, allow it in full, so F = 4. Then U0
   enters lane 0 and G = 5 arrives, which lane 0 tracks with U0 in its
   snapshot. Lane 0 allows 5 with the bound ``max(1, 4) = 4``, and while U0
   maps again the release leaves instants 2 to 4. Bank 0 writes U0 after
   edge 4 was released. U0 came after the sample of G = 4, so it may land on
   4, and only the instants below F are safe.
2. B one period past the last edge to leave (``HEAD_BOUND_STOPS`` false,
   table one cycle late). G = 2 is tracked with U0 in its snapshot, and B
   steps to 2. Link 0's order check restarts, U1 (domain 0, t = 1, edge 2)
   follows U0, and G = 3 arrives. Lane 0 allows 3 with the bound 2, so the
   release leaves instant 2, and U1, read after U0 maps, is dropped as late
   on an edge that the release did not have to leave.
3. Allowance kept at the newest grant (``FULL_ALLOWANCE_LOWERS`` false). G = 2
   is allowed in full, U0 enters lane 0 and U1 (domain 0, t = 3, edge 4)
   lane 1, G = 4 is tracked by both lanes with its head in the snapshot, and
   G = 5 follows. Both lanes allow 5 with the bound 1. Once the table moves,
   both heads map to 4, and both lanes allow 4 early, which ends the bound,
   but the allowance stays at 5. The release leaves instant 4 in the cycle in
   which bank 0 writes U0, and U1 is written after that.
4. Bound kept when the allowance drops (``FULL_CLEARS_BOUND`` false). G = 4 is
   tracked with U0 in its snapshot and G = 5 follows, so lane 0 allows 5 with
   the bound 1. U0 maps to 4, and lane 0 allows 4 early, below 5, while the
   bound stays. The run stops on the allowance check. The release is held no
   less than under the rule, but the bound would stay until a later full
   allowance ended it.
5. Bound cleared when the head maps (``BOUND_HOLDS_TO_FULL`` false). G = 2 is
   tracked with U0 in its snapshot, and lane 0 allows 2 with the bound 1.
   Link 0's order check restarts, U1 (domain 0, t = 1, edge 2) follows and
   G = 3 arrives. When the table moves, U0 maps again and the bound clears,
   so lane 0 allows 3, the release leaves instant 2, and bank 0 writes U1
   after that.

The first trace shows why the bound stops one below F. An update that lands
on F can still be behind the head, or be the head itself, while every update
below F was at the pins before F was sampled and has been written. The
second and fifth show that B must stop on the last edge that the release
must leave and hold until the tracked grant is allowed in full, because an
update behind the head that breaks the order can land just above it.

**Full allowance at the pass with any write in flight.** With
``BOUND_PASS_NEEDS_LANDING`` false a lane under a bound allows its tracked
grant as soon as the snapshot has passed. The message model finds this trace:

1. Link 0 sends U0 (domain 0, t = 3, edge 4), and the rack master grants
   G = 5. Lane 1, which is empty, allows 5, and lane 0 tracks 5 with U0 in its
   snapshot.
2. U0 waits against ``E_0 = 1``, so lane 0 allows 5 with the bound 1, and the
   release leaves instant 1.
3. The table moves, U0 maps to edge 4, below the grant, and lane 0 puts it in
   bank queue 0. The snapshot has passed, so the variant allows 5 in full and
   the bound clears.
4. The release leaves instants 2 to 4, and bank 0 writes U0 after that.

The pipeline model, with the table one cycle late, finds the same case. G = 4
is allowed in full first, so lane 0 allows 5 with the bound
``max(1, 4 - 1) = 3``, and the release leaves instants 1 to 3. U0 maps to 4,
and in the second stage its landing edge lowers the allowance to 4. Once U0
has left the output register the variant allows 5, and the release leaves
instant 4 in the cycle in which bank 0 writes U0. The bit of that write goes
only into the ring array, so U0 is never released. With the rule, U0 sets the
flag, and lane 0 allows 5 only after U0's bank write is counted.

**L with one term left out.** Both traces have U0 (domain 0, t = 3, edge 4)
waiting at the head of lane 0 against ``E_0 = 1``, so B = 1.

1. Without the head's own timestamp (``LOOK_AHEAD_HEAD_STAMP`` false). The
   message model finds this trace in 14 steps. G = 5 arrives with U0 in
   lane 0's snapshot, and lane 1, which is empty, allows 5. Lane 0 allows 5
   with the bound B = 1, and the scan then gives ``L = 5 - 1 = 4``, which
   raises the bound to 4. The release leaves instants 1 and 2, U0 maps to 4
   and is queued, and the release leaves 3 and 4 before bank 0 writes U0. The pipeline model finds the same
   case in 21 steps, where lane 0 first allows 3 by the timestamp step.
2. Without the cap at G_t - 1 (``LOOK_AHEAD_BELOW_GRANT`` false), pipeline
   model, 21 steps. G = 2 arrives with U0 in lane 0's snapshot, lane 0
   allows 2 by the timestamp step, and the release leaves instant 1. The scan
   gives L = 3, U0's timestamp, and lane 0 takes the bound 3. Link 0's order
   check restarts, U1 (domain 0, t = 1, edge 2) follows U0, which the promise
   allows because 2 is not below the grant, and G = 3 arrives. Both lanes
   allow 3, and the release leaves instant 2 while U1 is still behind the
   head. Bank 0 writes U1 after that. With the cap, L = 1 and the release
   stands in 2.

The first trace shows that the grant alone says nothing about the head,
which came before the sample of G_t. The second shows that the timestamps
alone say nothing about an update that came after that sample, once the
order check has restarted.

Decisions the models fix
------------------------

These rules were open in the plan. We chose them to write the models, and the
models pass with them, so the RTL should follow them:

* The mapper takes ``E_d`` and ``n_d`` from the table in one cycle and
  carries that pair down its stages. A stale pair still names the right edge,
  because both lag by the same advances, and the grant rule keeps a stale map
  from landing on a released edge.
* A lane frees FIFO entries only when an update leaves its last mapper stage
  (issued or dropped). A waiting head keeps the ``n_d`` it was mapped with and
  is read again from the FIFO once the table entry of its domain differs from
  it. Mapping again only on the next advance hangs the lane, as the
  counterexample of the waiting head mapped against a stale table shows.
* A lane allows its settled grant when every update before the snapshot has
  left the mapper and its count of issued and not yet written updates is zero.
  We did not model a plain count of writes against the snapshot, since one
  lane's writes to different banks complete out of order and such a count can
  be met by later updates.
* The bypass compares each registered write with the slots that the current
  and prepared vectors hold after the clock edge. In the advance cycle these
  are the slots of I + 1 and I + 2, and the prepared vector for I + 2 is read
  from the ring array in that cycle.
* At the advance out of I, the ring array bits of I's slots are cleared, so
  no stale bit comes back when the slot is reused for an edge 16 edges later.
* The zero test uses the current vector after this cycle's picks. It does not
  need this cycle's registered write, since the allowance rule keeps any
  write for I out of the cycles in which ``time(I+1) <= G_eff``.

The early allowance left these points open, and the pipeline
model passes with them:

* The promise covers an update only when it lands strictly below G. An update
  that lands on G is not covered even when it was at the pins before the
  grant, so G may be allowed ahead of its bank write. The release can then be
  in instant G before the word is written, and it stays there, because
  leaving G needs a higher grant.
* The landing edge is the edge that the update's slot names, found from the
  table entry that its lookup read. A table that moves while the update is in
  the stages does not change it, and the model checks that it is the edge on
  which the update lands.
* A partial allowance takes no snapshot and does not finish the tracked
  grant. G still waits for the pass and the bank write, and a newer grant
  waits behind G as before. An early full allowance finishes the grant like
  a pass, so a pending grant takes its snapshot in the same cycle.
* The early rule reads the lane's count of writes in flight exactly as the
  full allowance does. Its allowance therefore reaches the advance test no
  earlier than the occupancy bit of the last write ahead of it.
* A waiting head gets no early allowance, because its edge is not known. The
  head rule covers it.
* A drop finishes the grant at once, since no write follows. While the
  promise holds the drop can only be a bad domain or a disabled link.
* A snapshot that ends on a header whose value came after the sample may
  have its early allowance decided on the update before that header, as the
  RTL does. The model passes with and without that slack.
* Without an edge bound the model takes a partial allowance only if it is
  not below the lane's present allowance. While the promise holds the landing
  edge is never below it there, and release 2.1's model also passed without
  that guard. The RTL has no guard for the landing edge. Under an edge bound
  both take the landing edge, or the tracked grant from the timestamp step,
  even below the allowance (Waiting head). Otherwise the timestamp step is
  taken only when it raises the allowance.

The run start and L left these points open, and both models pass with
them:

* At a run start the allowance of a lane under an edge bound falls back to
  F - 1, or to nothing, and the next edge allowance waits for the wait result
  of the head's new lookup. Keeping the old bound and allowance does not fail
  in the models, which start the same plan again (Waiting head).
* L holds from the end of the scan to the next snapshot, across the head's
  mapping and a run start, and a later head that waits under the same
  tracked grant uses it too.
* The models take L in one step from the tracked grant and snapshot in
  force. The RTL must therefore take the cap and the pointer that the pass
  must cover from one settled grant.

Testbench cases
---------------

Each counterexample becomes a case of the top-level testbench, with its
trace scaled to the full design (ring of 16, where ``q >= 15`` waits):

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - Head wait behind an unwritten update
     - On one link, an update for the current instant's domain d, then an
       update with ``q >= 15`` for d. Keep bank d busy with picks of a full
       current slot so that the first update waits in its queue. Send a grant
       just above ``time(I+1)``.
     - The release stays in I until the first update is written and leaves
       in I. No late drop, no duplicate.
   * - Repeat written just before its pick
     - Two updates of one (domain, group) for the current instant, back to
       back on one link. Sweep the gap so that the second bank write falls 0
       to 4 cycles before and after the pick of the first.
     - Every beat carries the newest value written before its read, no update
       leaves twice, both beats (when there are two) are on one port in
       order, and ``COUNT_DUPLICATE`` equals the number of updates that never
       left.
   * - Grant reaching the release with the last write
     - One update for the current instant, and a grant equal to
       ``time(I+1)`` timed so that the lane allows it in each cycle from two
       before to two after the update's bank write.
     - The word leaves in I with ``fabP_last`` or before an empty last beat,
       and nothing is written into the slot of a later edge.
   * - Head waiting while the table moves
     - Grant well ahead, then an update with ``q = 15`` against the table
       that its first mapper stage reads, sent so that the advances through
       the preceding instants reach the table while it is in the stages.
     - The update maps once the window reaches it, and the release never
       stalls with the grant ahead and no word pending.
   * - Early grant over a landing edge below it
     - One update for edge e, its value flit at the pins 0 to 2 cycles before
       a grant G above e, nothing else queued, with the release before e.
     - The word leaves in e, before that instant's last beat. The release may
       enter e before the bank write, but it closes e only after the word.
   * - Write in flight ahead of the last snapshot update
     - On one link, an update for edge e1 and then one for e2, with e1 < e2 <
       G, both before the grant. Keep the first update's bank busy with picks
       so that its write waits in the queue.
     - The release does not close e1 before the first word has left, and both
       words leave in their own instants.
   * - Last snapshot update in the output register
     - On one link, an update for e1 < G just before the grant and one for an
       edge at or above G just after it. Hold the first in the output register
       with a second lane that wants the same bank queue.
     - The first word leaves in e1.
   * - Snapshot update behind one that lands on the grant
     - On one link, an update that lands on G in one domain and then one for
       an earlier edge of another domain, both before the grant.
     - The second word leaves in its own instant, before that instant's last
       beat.
   * - Updates behind a waiting head, out of order
     - A head with ``q = 15`` on link 0, then 14 updates with lower
       timestamps behind it, sent across a run start (case A) or after an
       order error (case B), and grants one to four cycles apart.
     - Every word leaves in its own instant, none is dropped as late, and the
       head lands 16 periods on.

The first of the four early-allowance rows is the patched bench's
latency_phase test in its row with the next instant's grant (``make
latency-phase``). The other three are the patched
bench's early_in_flight, early_output and early_behind tests (``make
early-cases``). Each trial also checks inside the design that its condition
occurred (the write waiting in its bank queue, the update held in the output
register, the second update still in the snapshot), and each case fails in
every seed on a lane with the matching condition of the landing-edge rule
removed (``make early-cases-mutant``). The output-register and behind cases
queue their updates while run is clear and read them back at the run start,
because in a running run the settling time lets the update ahead leave the
second stage before the snapshot is tracked. The last row is the patched bench's head_order_a and head_order_b tests
(``make head-order``). The order restart trace above has no bench case, since
its outcome is the drop that the specification lists. The five traces of
release 2.2's head rule, the trace of the full allowance at the pass and the
two traces of L have no bench case yet.

What the models leave out
-------------------------

With three updates neither model finishes in five minutes (the message model
had explored 65 million states and the pipeline model, with the early
allowance, 57.7 million when they were stopped at 300 s), so both are cut to
two updates in all. Two updates still give a queued update with a waiting head
behind it on one link, two lanes meeting on one bank queue and a repeat of one
word. Three updates on one lane, and a head waiting behind two unwritten
updates, are not checked.

The message model does not have the settling time. It takes the snapshot when
the grant arrives and relies on the settling time derived in the specification
to cover every flit at the pins. Credits come back at once, and the bank
queues take updates without a crossbar credit.

The pipeline model has one bank per domain, so two domains never share a bank
and the choice of the fuller bank compares single domains. Its bank queues
and FIFOs hold two entries (the design has four and 64 flits), each port has
one credit, the crossbar gives a bank to the lower lane first rather than by
round robin, and updates enter the FIFO whole, at most two per cycle. The
staging buffer, tag FIFO, output register and ``fabP_ready`` are reduced to
the port credit. The division is reduced to its result. An update for a
disabled domain is the only drop.

For the early allowance, the model takes the landing edge from its calendar,
so the RTL's sums for the landing edge and its 17-bit compares against the
grant are left to the testbench. The model
takes the snapshot in the first cycle after the grant, where the RTL takes it
six core edges after the sampling edge, so an update sent after the grant is
in the snapshot only when it comes before that first cycle. It counts whole
updates, so a snapshot never ends on a header alone, and the slack switch
above stands in for that case. ``G_eff`` reaches the advance test in the cycle
after the allowance register, without g_eff's lane register and the ready
bit, which only makes the check harder. Flushes and disabled links are not
modelled, and a run start only with nothing in the stages but a waiting
head, so the early rule's retry condition reduces to its wait condition.
With two updates, at most one update of the snapshot is ahead of the one in
the second stage.

For the full allowance at the pass under a bound, the pipeline model clears
the flag as soon as its count of writes in flight is zero, a cycle before the
RTL's count shows it, and its pass has no one-flit slack, since it counts
whole updates. The message model has no output register, so a snapshot there
counts only the lane's updates in bank queues, and a mapped head that is not
yet queued is compared with the new grant when it is queued.

The run start starts the same plan again at the same times, comes at most
once a run and only under a waiting head, and waits until nothing of the old
run is stored or on its way, so neither model discards a word at a run
start. A run start with words still stored, one without a waiting head and
a new plan are not checked, and a plan that moves the head domain's edges is
the case in which the edge allowance kept across a run start would fail
(Waiting head). The pipeline model restarts the order check as the RTL does,
and the message model restarts the senders' order. In both the head goes
through the lookup again, so the head rule waits for that lookup, as in the
RTL.

For L, the message model has no update behind a waiting head, and the
pipeline model at most one, so the case that L is meant for, a late first
grant whose snapshot holds many updates behind the head, appears with one
update at most. The pipeline model ends the scan only while the head's wait
result is in the third stage, where the RTL can also end it while a waiting
head is looked up again. That moves the cycle in which L is learned, not its
value, since nothing behind the head is read in between.

The RTL steps B from its own copy of ``t_head - 16 P_d`` and ``P_d``, and it
goes on stepping after the head has left, up to the same last edge, until the
next head starts. The pipeline model steps from the head's own entry while the
head is in the lane, and the message model only while the head waits. A lane
reads B only while its head waits, so no bound changes, and with at most five
instants B takes at most one step.

Before the full allowance at the pass was added, the pipeline model with
five instants, two groups and no header slack explored 44,950,749 states
without an error in 267 s, alone on four threads,
which leaves no room to run it beside the other verifiers within the limit.
The run with five instants therefore has one group, so two words in one slot
are always a repeat or a slot reuse, and it runs without the header slack,
which the runs with four instants check. The message model has only four instants,
so its step of B never fires.

Neither model has resets, the register port, out-of-range domains, order
errors (the pipeline model's order restart and the run start aside), the calendar's wrap at its
length, the wrap of 48-bit time or more than five instants, and neither checks
the duplicate counter.

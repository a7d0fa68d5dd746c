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
with ``q <= 14`` scaled down. The sender may send any domain, group and
timestamp in nondecreasing order per link, including a repeat of one
(domain, group, edge), as long as the grant promise holds. It may start an
update only if its edge is at or after every grant already sent, and the rack
master sends a grant G only once every update landing before G is at the pins.

Properties
----------

A failure stops the run with the message in the table. The message model has
no fabric ports, so the framing and port checks are the pipeline model's
alone.

.. list-table::
   :header-rows: 1

   * - Property
     - Error message
   * - Every update is released exactly once, or replaced in its bank by a
       later update of the same (domain, group, edge) before its read
     - ``update released twice``, ``update never released``,
       ``pick read a word that was never written``
   * - Every word leaves in the instant of its own edge
     - ``word released at another edge``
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
   * - Nothing deadlocks
     - rumur's deadlock check (a state whose only moves leave it unchanged)

A run ends when the release has passed the last instant and every queue is
empty. The end rule checks the scoreboard and restarts the run, so the end
state is not taken for a deadlock. Every other rule moves the model forward
(sends, grants, allowances, writes and advances are bounded and never undone),
so every path reaches either the end or a deadlock, and the deadlock check
also rules out livelock.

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
head waits on the window it allows ``min(G, t_head)``, where G is the newest
grant it has seen, once every update ahead of the head has passed its bank
write (the first counterexample below). Allowances are taken as soon as their condition holds. A
later allowance only holds the release back, so this is the hardest case for
the checks. Credits come back as soon as the lane frees the entries.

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

Results
-------

Runs on this host with rumur 2025.02.02, verifier C built with
``cc -O2 -mcx16``. ``make model`` uses four threads. The fault variants use
one thread, so the search stays breadth first and gives the shortest trace.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 20,822,301
     - 70,672,644
     - 112 s
     - no error
   * - release_pipeline (table two cycles late)
     - 12,356,255
     - 27,073,725
     - 59 s
     - no error
   * - release_pipeline (table one cycle late)
     - 10,157,695
     - 21,613,153
     - 47 s
     - no error
   * - messages, head wait as first planned
     - 956,518
     - 1,876,465
     - 10 s
     - bank write after its edge was released
   * - release_pipeline, late write sets its bit
     - 6,286,365
     - 10,964,785
     - 97 s
     - pick read a word that was never written
   * - release_pipeline, allowance sees a write early
     - 10,099,091
     - 20,855,261
     - 173 s
     - slot overwritten by a word of another edge
   * - release_pipeline, waiting head maps again only on an advance
     - 9,290,493
     - 18,539,667
     - 160 s
     - deadlock

``make model`` takes about four minutes in all and fails if any run reports
an error or a deadlock. ``make model-faults`` rebuilds the four variants
from the switches at the top of each model and passes only if each fails
with its own message. The logs with the full traces are in ``build/model``.
We also removed the bypass into the prepared vector by hand once, and the
pipeline model then failed with ``update never released`` (the case of the
design review's finding R2).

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
2. Cycle 6 writes U0, and lane 0 allows 2 from cycle 7.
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

1. G = 3 arrives, and the release reaches instant 3 by cycle 5.
2. U0 (domain 0, t = 3, edge 4) enters lane 0. Its first stage reads
   ``E_0 = 1`` in cycle 5 and finds ``q = 2``, so it will wait.
3. The table moves at the end of cycles 5 and 7 while U0 is still in the
   stages, to ``E_0 = 3``, where U0 would map (``q = 0``).
4. From cycle 8 U0 holds a wait that no longer applies. Lane 0 allows
   ``min(5, 3) = 3``, the release needs 4 to leave instant 3, and no advance
   is left to wake the lane.

The rule is that a waiting head maps again as soon as its domain's table
entry differs from the one its first stage read, which the model does
(``WAIT_COMPARES_TABLE``).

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
  it. Mapping again only on the next advance hangs the lane, as the last
  counterexample shows.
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

What the models leave out
-------------------------

With three updates neither model finishes in five minutes (the message model
had explored 65 million states and the pipeline model 74 million when we
stopped them at 300 s), so both are cut to two updates in all. Two updates
still give a queued update with a waiting head behind it on one link, two
lanes meeting on one bank queue and a repeat of one word. Three updates on one lane, and a head waiting behind two
unwritten updates, are not checked.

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
the port credit. The division is reduced to its result.

Neither model has resets, the register port, disabled or out-of-range
domains, order errors, the calendar's wrap at its length, the wrap of 48-bit
time or more than four instants, and neither checks the duplicate counter.

Release 2.3: the waiting head's bound across a run start and behind a late grant
=================================================================================

Release 2.2 gave the release its full rate back behind waiting heads, but two cases of the same rule still failed. A
run start under a waiting head kept the old plan's bound and the newest grant's allowance, so the release crossed the
new run's instants before the updates behind the head were written. And a first grant that came late, with many updates
behind the head already at the pins, held the release in the instant above the head's bound until those updates were
written, which in a one-bank drain waits for the bank that the release itself reads. Release 2.3 mends both in the lanes
and is laid out once, from synthesis, together with release 2.2's mend, which had no layout yet. Every run below was
made on 2026-12-28.

The RTL change
--------------

.. code-block:: text

   lane.sv        run_start ends an edge allowance: allow_time falls to full_bound (F - 1), allow_valid to
                  full_seen, and no candidate is taken in that cycle
                  look-ahead pairs (pair_*): each grant, settled as for a snapshot, gives its time less one and the
                  write pointer
                  look-ahead scan (scan_*): while the lane stalls, the idle FIFO read port reads the headers behind
                  the macro output up to the pair's pointer; macro_hold keeps the flit that a scan read overwrites
                  head_low: the lowest of the scan's result and the head's timestamp; candidate_edge takes the
                  largest of B, F - 1 and head_low
                  settle_known: a settled grant at or below an allowance held outside an edge bound takes no snapshot
   lane_fifo.sv   a second read address (scan_read, scan_address) and the read pointer as an output
   ingress.sv     wiring
   synthesis      120,332 cells by Yosys's count against release 2.2's 109,695

The first form of the look-ahead (commit e561603) took its pair from the tracked grant only. A master that repeats the
previous run's grant then kept that stale grant tracked, and the early allowance lowered the allowance to it, so the
first stored instant still took 39 cycles in some seeds. The pairs from every settled grant and the repeated-grant skip
mended that. A review then found that a scan which kept starting again under traffic could hold a stop more than 64
entries behind the read pointer, so that its 7-bit span wrapped and it read entries at and beyond the write pointer
(Design review, Release 2.3). Commit ddb1cf1 checks the stop against the written span, and ``make scan-window`` now
checks every scan read of 32 bench runs against the FIFO's unread entries (``make scan-window-release23a`` passes only
because e561603's RTL fails it, with reads outside the window on every lane of the workload run).

Bench cases
-----------

.. code-block:: text

   case (8 seeds, DOMAINS 12 and 16)             release 2.2 (4752836)                release 2.3 (ddb1cf1)
   run start, PERIOD[0] 100 or 50                words 0 to 6 in instants 17 to 23,   13 of 13 words on their edges,
                                                 6 never left, COUNT_LATE 6           COUNT_LATE 0
   run start, PERIOD[0] 20                       the word due in instant 1 never      13 of 13 on their edges,
                                                 left, COUNT_LATE 1                   COUNT_LATE 0
   one bank, late first grant                    instant 1 39 cycles, instant 2 36    16 cycles each, 1.000 a cycle
   one bank, late grant, previous grant repeated 39 cycles each, 0.410 a cycle        16 cycles each, 1.000 a cycle
   full drain, late first grant                  instant 1 61 to 63 (76 to 78 at 16)  48 cycles each (64), 2.000

``make run-start-head-release22`` and ``make throughput-late-release22`` pass only because release 2.2's RTL fails these
cases in every seed. On the RTL of ddb1cf1, ``make throughput``, ``head-order`` (A, B and the new case F),
``head-order-own-domain``, ``early-cases``, ``latency-phase``, ``edge-carry`` and ``scan-window`` pass as well.

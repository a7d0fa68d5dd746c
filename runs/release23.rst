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

Run 32
------

Run 32 is ``make signoff`` in a fresh clone with an empty build folder, an empty HOME and only PATH, FLOW_HOME, PDK_ROOT
and PYTHON_EXE set. Its first start, at b0704ff, stopped in synthesis, because read_slang rejects a signal used ahead of
its declaration that Verilator had accepted (fixed in 598880e). The second, at 598880e, was stopped in detailed routing
once the review's fault was found. The run that counts started from synthesis at commit ddb1cf1 at 03:13, took the
route threads of d3b0441 before detailed routing, and was restarted at 847c282 in its shift round, which resumes from
the cached stages, to add the func round that now follows it. No RTL, constraint or flow input changed after that
commit.

.. code-block:: text

   stage            run 30 (release 2.1)                  run 32 (release 2.3)
   synthesis        104,617 cells (Yosys)                 120,332 cells (Yosys), planned utilization 60.1%
   placement        -5.8 ps, 5 fail (core_clk, SS)        -3.2 ps, 17 fail; 126,226 cells placed
   tree             latest sink 325.3 ps, spread 37.8     latest sink 338.0 ps, spread 39.6; after repair SS setup
                                                          +4.5, FF hold +10.4 ps (placement parasitics)
   global route     0 overflow, SS setup +17.6 after      0 overflow (27.02%), SS setup +9.2, FF hold +10.1 after
                    repair                                repair
   detailed route   41.7 min, 0 violations, 19.6 GB      29.8 min on 12 threads, 0 violations, 22.0 GB
   before ECO 1     +2.6 / -13.5 ps (SS setup / FF hold)  +17.7 / -7.3 ps (FF hold total -17.8)
   ECO 1            partial route                         286 cells changed, whole block routed again in 34.0 min
   before ECO 2                                           +16.8 / -3.2 ps (one endpoint)
   ECO 2            no change                             42 cells changed, routed again in 30.2 min, 0 violations
   before shift     not read apart                        shift FF hold -6.5 ps (total -34.0), SS hold +21.2 ps
   shift round      partial route (1,050 s)               338 cells changed, routed again in 29.4 min, 0 violations
   func round 4     (none)                                no change needed: SS setup +14.3, FF hold +6.6 ps
   sign-off         SIGNOFF PASS, 28 passed               SIGNOFF FAIL: slack, hold shift FF -0.051 ps on one
                                                          endpoint; 27 passed

Each ECO round now routes every signal net again from its guides. The first round's route took 34 minutes and the
second's 30, against 40 minutes at 8 threads in run 31's probe, and neither stopped on DRT-1231. Each whole-block route
moves the wires of paths that the round did not touch, though, and FF hold moved by up to 11 ps between a round's
repair and the next extraction. Round 1 left one func endpoint at -3.2 ps for round 2, and the shift round's route could
as well have broken func hold, so a func round 4 now follows it. In run 32 it found func met and passed the database
through.

Sign-off then found one miss that the flow's own timing does not show:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail hold/shift/FF: -5.1e-05 ns (at least 0), cfg_wdata[8] to u_cfg_port.wdata_pin[8]$_DFF_P_/D;
           1 of 40067 endpoints miss, by 5.1e-05 ns in all

The flow's session on the same database, with the same extraction rules and the shift SDC at FF, gives this path
+5.22 ps, the input delay counted from the tree pin that the SDC names and the path made of the port buffer
(BUFx4_ASAP7_75t_R) and the register's D pin. So sign-off times this port path about 5 ps tighter than the ECO rounds
do, and the shift round's 8 ps margin did not hold once its route had moved the wires. A stage that swaps the buffers of
missing paths to a slower threshold flavour, which keeps every wire, was tried on the routed database and found nothing
to swap, because the port buffer is already RVT. It was not kept. The mend needs a delay cell on that input and a
route, which did not fit the session.

.. code-block:: text

   sign-off figures (run 32)                release 2.1 (run 30)    release 2.3 (run 32)
   setup func SS / TT / FF (ps)             +7.7 / +119.5 / +173.9  +15.1 / +137.5 / +198.2
   hold func SS / TT / FF (ps)              +35.3 / +20.2 / +8.1    +30.3 / +17.7 / +6.6
   setup shift SS (ns)                      +5.16                   +5.18
   hold shift SS / TT / FF (ps)             +13.6 / +7.1 / +2.3     +25.3 / +12.3 / -0.051
   cells placed and routed                  113,105                 132,953
   utilization (sign-off's count)           54.2%                   60.1%
   power, workload run                      94.5 mW                 97.5 mW
   IR drop                                  2.57% (18.0 mV)         2.56% (17.9 mV)
   clock-pin slew                           43.7 ps                 35.5 ps
   coverage lines / branches                100% / 100%             99.8% / 99.6%
   mutants all / control                    86.7% / 95.0%           90.0% / 90.0% (extra bench)
   DRC, LVS, routing                        pass                    pass

The own checks of ``make signoff`` on run 32's final database and this RTL: scan-flush passes on all eight chains
(3,132 to 3,133 flops on the core chains, 485 and 138 on link_clk and cfg_clk), reset-xcheck in all three cases,
limit-crossing in 8 seeds, head-order (A, B, F), head-order-own-domain (C to E), latency-phase, edge-carry, early-cases,
throughput, run-start-head, throughput-late and scan-window pass, enable-timing passes (at least 500.3 ps, egress
gate) and gated-share 99.1%. Two fail:

.. code-block:: text

   core_clk SS insertion latest 351.4 ps (at most 350.0) FAIL: u_release.u_g_eff.lane_time[166]$_DFFE_PP_/CLK
   core_clk SS skew 60.9 ps (at most 80.0) pass          (TT 285.6 ps and 60.6 ps, FF 256.0 ps and 68.6 ps pass)
   utilization 59.6% (18654.6 um2 cells and 8520.5 um2 macros in 45626.0 um2 of core, specification 52%,
   band 49 to 57%) FAIL

The insertion grew from run 30's 330.0 ps with 19,848 more placed cells and with the ECO rounds' routes, which now
route the clock nets again with the rest. Run 32's views were written (``make views``). Local CI (.ci/run on a clean
clone of c273495, empty HOME, the lock beside it) passed 8 of 8 in 16 minutes 47 seconds.

What stays open
---------------

Release 2.3 is not signed off until the shift-mode hold of cfg_wdata[8] is mended and core_clk's insertion at SS is
brought under 350 ps, and its utilization misses the specification's 52% and the own checks' bands. These stand in
signoff/pending (shift_hold_port, clock_insertion, utilization), as do the late drop behind a waiting head, the latency
rows beyond three empty instants and the mutant survivors.

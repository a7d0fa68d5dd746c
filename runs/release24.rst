Release 2.4: the look-ahead at any delay of the first grant, and a signed-off layout
===================================================================================

Release 2.3's look-ahead started its scan only when a settled grant's pair was ready, and began it again whenever a
flit moved. With a first grant far behind the feed, the lane FIFOs were full behind waiting heads, the scan was still
reading them when the release had left the one instant that the head's bound allowed, and once the heads mapped the
flits moved and no scan ended. The bound then rose one instant for each head that reached the second mapping stage,
39 cycles an instant in one bank. Release 2.4 replaces the scan with a pass that runs at all times, and is laid out
once from synthesis. Every run below was made on 2026-12-28.

The RTL change
--------------

.. code-block:: text

   lane.sv        look-ahead pass: read register, then macro output and read pointer, then the FIFO's headers up to
                  the write pointer on idle read-port cycles; a header that the lane reads at the pass's pointer is
                  folded in from that read (scan_fold); a pair is answered once the pass covers its pointer
                  (scan_covers) or the lane has read past it (pair_passed), in a cycle with no read returning; the
                  pass starts afresh after an answer, after a restart in its first step, and near the write pointer
                  once the lane has read on
   synthesis      120,150 cells by Yosys's count (release 2.3: 120,332)

A review with no part in the pass found three faults in its first form with a lane-level bench: an answer formed while
a read still returned, a lowest kept across restarts while the lane streamed, and a pair that a whole FIFO's length of
reads had passed (Design review, Release 2.4). All three were mended before the layout, the bench is now
``tests/cases/lane_pass_tb.sv`` (``make lane-pass``), and ``make lane-pass-mutants`` shows each case failing with its
mend undone. A first run of the patched bench's scan-window probe flagged answers above headers written after the
pair's pointer. Those headers land at or above the pair's grant whatever their timestamps, so the probe's check was
wrong, and it now stops at the pair's pointer.

Bench cases
-----------

.. code-block:: text

   case (8 seeds, DOMAINS 12 and 16)             release 2.3 (ddb1cf1)                 release 2.4 (fd09424)
   one bank, first grant 284 cycles late         instants 1 to 8 39 cycles, 9 29;      16 cycles each, 224 words in
                                                 224 words in 421 cycles               224 cycles
   one bank, first grant 8, 120 or 333 late      39 cycles for instant 1               16 cycles each
   two banks, first grant 40 cycles late         19 to 24 cycles for instants 1 to 5   each instant in its due cycles
                                                 (6 to 8 due)                          (191 words in 99 cycles, seed 1)
   two banks, first grant 120 or 284 late        11 or 12 of 14 instants over          each instant in its due cycles

``make throughput-late-release23`` passes only because release 2.3's RTL fails both cases in every seed at both sizes.
In the bench's one-bank case every delay below about 78 cycles gives the same run, since the master's promise holds the
grant until the words below it are at the pins, about 80 cycles after the feed starts. On the RTL of fd09424 ``make
head-order``, ``head-order-own-domain``, ``throughput``, ``throughput-late`` (160 runs), ``run-start-head``,
``early-cases``, ``edge-carry``, ``latency-phase``, ``scan-window`` and ``lane-pass`` pass, and
``head-order-lookahead-mutant`` fails case F on its mutant as it must.

Flow changes
------------

Run 32's shift round saw +5.2 ps of hold on cfg_wdata[8] at FF, and sign-off found -0.051 ps. OpenSTA times the SDC's
port loads wrongly until the parasitics are read again after them, and the ECO rounds read the SDC after the SPEF. The
rounds, the slew stage, the final report and the views now read the SPEF again after the SDC. With that, the first
round saw FF hold at -26.7 ps over 896 ps of total slack, where run 32's rounds had seen far less, and repaired it.

The ECO rounds had routed every signal net again from its guides, the clock nets too, and run 32's insertion at SS came
out at 351.4 ps. The rounds now keep the wires of the clock nets whose cells all stayed (1,743 nets in round 1) and
route the rest again, with a fallback to routing every net if that route fails. Round 1 routed clean in 37.9 minutes
without it.

Two trials of the tree settings, on run 33's placement and read at the tree stage with wires estimated on M5, came out
worse than the settings in force: leaf clusters of 14 within 24 um gave 390.5 ps at SS and BUFx16f leaves with branches
of 6 gave 397.0 ps, against 376.6 ps. Neither was kept.

Run 33
------

Run 33 is ``make signoff`` in a fresh clone of commit 413e173 with an empty build folder, an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE set, started at 18:18.

.. code-block:: text

   stage            run 32 (release 2.3)                   run 33 (release 2.4)
   synthesis        120,332 cells (Yosys)                  120,150 cells, 186 s
   placement        -3.2 ps, 17 fail; 126,226 placed       -6.6 ps, 73 fail (core_clk, ideal clocks); 125,782 placed
   global route     SS +9.2 ps after repair                SS -57.0 before repair, +11.8 after; FF hold +8.4
   detailed route   29.8 min, 0 violations                 38.6 min, 0 violations, 22.1 GB peak
   ECO 1            286 cells, routed in 34.0 min          603 cells, routed in 37.9 min with 1,743 clock nets kept
   ECO 2            42 cells, routed in 30.2 min           none needed (SS setup +6.1, FF hold +1.9)
   shift round      338 cells, routed in 29.4 min          none needed (FF hold +1.9 ps)
   func round       none needed                            none needed
   final (flow)     SS +14.3, FF hold +6.6                 SS +6.2, SS hold +35.8, FF hold +1.9

The sign-off command on run 33's final database:

.. code-block:: text

   SIGNOFF PASS reconciler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   figure                                   run 32 (release 2.3)      run 33 (release 2.4)
   setup, func, SS / TT / FF (ps)           +15.1 / +137.5 / +198.2   +5.3 / +136.3 / +207.3
   hold, func, SS / TT / FF (ps)            +30.3 / +17.7 / +6.6      +35.8 / +18.5 / +1.9
   setup, shift, SS (ns)                    +5.18                     +5.21
   hold, shift, SS / TT / FF (ps)           +25.3 / +12.3 / -0.051    +32.9 / +16.8 / +0.98
   clock-pin slew (ps)                      35.5                      43.6
   IR drop, power                           2.56%, 97.5 mW            2.57% (18.0 mV), 97.1 mW
   cells placed and routed                  132,953                   132,333
   utilization (sign-off's count)           60.1%                     59.9%
   coverage, lines / branches               99.8% / 99.6%             99.8% / 99.6%
   mutants, all / control                   90% / 90%                 90% / 90%
   equivalence                              1 of 61,212 points on     2 of 61,212 points on random cycles
                                            random cycles

The project's own checks ran on run 33's database by the same ``make signoff``. scan-flush (8 chains), reset-xcheck,
limit-crossing (8 seeds), head-order (A, B, F), head-order-own-domain, latency-phase, edge-carry, early-cases,
throughput, run-start-head, throughput-late, scan-window and lane-pass pass, enable-timing passes (at least 502.0 ps,
pair 3 gate) and gated-share 99.1%. Two fail:

.. code-block:: text

   core_clk SS insertion latest 352.1 ps (at most 350.0) FAIL: u_ingress.g_lane[2].u_lane.flit[31]$_DFFE_PP_/CLK
   core_clk SS skew 57.2 ps (at most 80.0) pass          (TT 287.9 ps and 62.8 ps, FF 255.5 ps and 67.2 ps pass)
   utilization 59.4% (18588.5 um2 cells and 8520.5 um2 macros in 45626.0 um2 of core, specification 52%,
   band 49 to 57%) FAIL

The latest path runs through the ingress gate's two line buffers (151.3 and 156.5 um of M6 and M7), a spine and a branch
buffer, to a BUFx12f leaf that takes the edge at 325.9 ps and drives a cluster of at most 20 flops over 11.5 um
(``runs/probes/clock_paths.tcl`` on the final database and its SPEF). Keeping the tree's wires through the ECO route did
not bring it under 350 ps (run 32: 351.4 ps), and the release gate's latest sink stands at 349.8 ps. Run 33's views
were written (``make views``). Local CI (.ci/run on a clean clone of 413e173, empty HOME, the lock beside it) passed
8 of 8 in 23 minutes 48 seconds beside the layout run.

What stays open
---------------

Release 2.4 is signed off by the sign-off command (SIGNOFF PASS), and it meets every target but two that the project's
own checks measure. core_clk's insertion at SS misses by 2.1 ps after three attempts, so it stays listed with its cause
(clock_insertion). The utilization of 59.4% misses the specification's 52% and is above release 2.1's 53.7%, because
the lanes' mends since release 2.1 add 15,533 cells by Yosys's count at the die's limit and DOMAINS' minimum (utilization).
Both stand in signoff/pending, as do the late drop behind a waiting head, the latency rows beyond three empty instants
and the mutant survivors.

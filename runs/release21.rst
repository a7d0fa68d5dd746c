Release 2.1: the waiting head's edge bound and a layout from a clean checkout
=============================================================================

Release 2.0 bounded the allowance of a lane whose head waits beyond the window at ``min(G, t_head - 14 P_d)``. The
review of that release (Design review, Release 2.0, R1) found that the bound lets the release pass the instants above the
last edge of the head's domain at or below ``t_head - 15 P_d``, and with other domains' instants between the head
domain's edges that includes the next edge of the head's domain too. An update behind the head that lands there is read
only after the head maps. If the release passes its instant while it is being mapped, its word goes into the slot that
by then names the edge 16 periods later and leaves there, uncounted. Release 2.1 removes that cause and is laid out once
more from synthesis, as flow run 30, by ``make signoff`` on a clean clone. Every run below was made on 2026-12-27.

The RTL change
--------------

The lane now allows its tracked grant G with an edge bound while its head waits, once every update ahead of the head has
been written. The bound is the edge E_d that the head's lookup read, and g_eff lets the release leave an instant only if
its time is at or below every lane's bound (Specification, Release and grant, Waiting head). The release therefore leaves
E_d and stops in the instant right after it, the head is looked up again and either still waits, which moves the bound to
the next edge, or maps. The bound holds until the lane allows G in full. The lookup stage still holds the head's edge
while the head waits, because no header enters behind a waiting head, so the candidate takes it from there.

.. code-block:: text

   lane.sv          head_bound, head_lead and map2_period14 removed; candidate_edge, allow_edge_valid and allow_edge_time
   g_eff.sv         edge_seen and edge_time a lane; the current (next) instant compared with the bound for the ready bit
   release_unit.sv  current_time, loaded with next_time at each advance
   synthesis        104,599 cells against release 2.0's 103,539 (sign-off's count)

The bench cases, on the patched bench (8 seeds, grants one to four cycles apart):

.. code-block:: text

   make head-order-own-domain   case C (order error on the head's own edge 1110): 48 words at their edges
                                case D (run start, other domains' instants between the head domain's edges): 60 words
                                case E (order error on the other domain's instant 1105): 60 words, COUNT_ORDER 1
                                first lookup behind the head with the release in 1105, in every gap and seed
   make head-order-release20    release 2.0 sends case C's word in 1270 and drops two words of case D as late
   make head-order              cases A and B: 60 and 64 words at their edges
   make early-cases             the three early-allowance cases of the models' traces, 8 of 8 seeds each
   make early-cases-mutant      each case fails on its own lane mutant in 64 of 64 trials
   make latency-phase           unchanged from release 2.0 (15 to 18, the slowest row 0/cross3 at 18)
   make latency-crossing        unchanged, 19 to 20 in its rows (a listed miss)

Both protocol models carry the rule (``make model`` passes with 21.0, 18.6 and 15.2 million states, and the eleven fault
variants of ``make model-faults`` fail as listed, among them the bound ignored by the release). Sign-off's function
checks on the RTL (lock, design, bench, coverage and mutants) passed before the run, with the same five mutant survivors
as release 2.0.

Run 30
------

Run 30 is ``make signoff`` at commit 5897998 in a fresh clone with an empty build folder, an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE set. The commits after it change the models, the bench tests, the documents and the
records, and none of the RTL, constraints or flow.

.. code-block:: text

   stage            run 29 (release 2.0)                 run 30 (release 2.1)
   synthesis        103,539 cells                        104,599 cells, planned utilization 55.2%
   placement        -2.7 ps / -14.6 ps, 11 fail          -5.8 ps / -17.4 ps, 5 fail (core_clk, ideal clocks at SS)
   tree             latest sink 322.1 ps, spread 39.8    latest sink 325.3 ps, spread 37.8; after repair SS setup +6.5,
                                                         FF hold +12.4 ps (placement parasitics)
   global route     0 overflow, 23.06%, +24.7 after      0 overflow, 23.48%, SS setup +17.6, FF hold +10.0 after
   detailed route   51.6 min, 0 violations               41.7 min, 39,468 after the first pass, 0 at the end, 19.6 GB
   ECO round 1      -13.2 / -12.7 ps before, 327 buf     +2.6 / -13.5 ps before (SS setup / FF hold), 229 hold buffers
   ECO round 2      +10.3 / +3.9 ps before, 8 buf        +7.4 / +6.0 ps before, 2.8 min
   shift round      45 hold buffers                      50 hold buffers for 36 endpoints, 17.5 min
   slew stage       14 pins of one net                   0 nets over their slew limit, 2.3 min
   final            SS setup +10.0, FF hold +8.0          SS setup +7.7, SS hold +35.3, FF setup +173.7, FF hold +8.1
   stage time       9,664 s                              6,819 s (1 hour 54 minutes)

The sign-off command then ran in 17.4 minutes:

.. code-block:: text

   signoff run signoff/reconciler.toml --record
   SIGNOFF PASS reconciler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup func   SS +7.7 ps   TT +119.5   FF +173.9          hold func    SS +35.3 ps   TT +20.2   FF +8.1
   setup shift  SS +5.157 ns                               hold shift   SS +13.6 ps   TT +7.1   FF +2.3
   electrical   13 of 13 (0 pins over the slew and capacitance limits)
   clock-pin slew 43.7 ps worst, power 94.5 mW, IR drop 2.57% (18.0 mV), DRC 0, LVS pass
   equiv and rtl pass; not a full proof: 1 of 54,592 compare points rests on 20,000 random cycles
   mutants 86.7% and 95.0%, coverage 100% of lines and branches

The worst setup path at SS is fab1_ready into an egress data register, and the worst hold in shift at FF is the
register port's cfg_addr[14] into its pin register (+2.3 ps, from a 0 ps input delay).

The own checks then ran in the same ``make signoff`` on the final database and the RTL, every one passing. The whole
``make signoff``, from the empty build folder through the views and the own checks, took 2 hours 29 minutes.

.. code-block:: text

   clock-report      core_clk 330.0 / 268.1 / 237.2 ps at SS / TT / FF, skew 46.7 / 49.1 / 54.3 ps;
                     link_clk 136.9 ps and 21.2 ps at SS
   enable-timing     7 gates, worst enable slack 501.0 ps (pair 3 gate)
   outline-check     utilization 53.7%, aspect 1.080, SLVT 5.1% (5,724 of 113,105 cells)
   gated-share       99.0% (16,563 of 16,733 core_clk flops)
   scan-flush        8 chains, 0 mismatches (2,788 to 2,789 flops on the core chains, 485 and 138 on link_clk and cfg_clk)
   reset-xcheck      minimum, longest and repeated: pass
   limit-crossing    8 seeds pass
   head-order        cases A and B, 8 seeds; head-order-own-domain case C, 8 seeds (commit 5897998's targets)
   latency-phase     every row at most 18; edge-carry 4 seeds

The floorplan check runs on the placed database in the landing checks, and the cases D and E and the early-allowance
cases, added after commit 5897998, ran on the same RTL in the main tree (above).

The routed picture is ``runs/routed_release21.png``, written by the flow's final stage. The views are in
``build/reconciler/views/`` of the clone, each Liberty model written in an OpenROAD session of its own, and their
figures are in Integration notes (Views).

What stays open
---------------

The intrinsic case behind a waiting head stays: an update behind it that lands on an edge which the release must leave
to bring the head into the window, or on an instant below that edge, is dropped as late and counted
(``make model-order-restart``). The latency rows beyond three empty instants stay at 19 and 20 cycles (``make
latency-crossing``), since every instant closes with a beat on each port and the release enters at most one instant a
cycle. Utilization is 53.7% (54.2% by sign-off's count) against 52%, with the die held at its limit.

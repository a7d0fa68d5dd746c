Release 2.0: mends at their cause and a new layout
==================================================

Release 1.2 was the delivered block, an ECO on release 1.1's layout, with release 1.3's grant allowance prepared as a
second ECO that never routed. Three faults were then found in it. Words queued behind a waiting head with a lower
timestamp, after a run start or an order error, left 16 periods late or were dropped as late. The latency limit was
missed with the grant sampled just before the value flit when the flit arrives just after a link_clk edge (20 to 22
cycles, and up to 25 across empty instants), which the bench had never driven because it launched flits at the falling
edge. And the staging macros faced the block edge. Release 2.0 mends the RTL in ``rtl/`` (release 1.2's and 1.3's
patches folded in, then the mends) and lays the block out once, from synthesis, as flow run 28. Every run below was made
on 2026-12-27.

RTL mends
---------

**Waiting head.** The lane allowed ``min(G, t_head)`` while its head waited beyond the window, trusting per-link order
for the updates behind the head. It now allows ``min(G, t_head - 14 P_d)``, just enough to bring the head into the
window (Specification, Release and grant, Waiting head). The patched bench's head_order_a and head_order_b tests send
the two cases: a head held across a run start with 14 lower updates behind it, and an order error behind a head within
one run, each with grants one to four cycles apart.

.. code-block:: text

   make head-order               8 seeds, cases A and B, 4 grant gaps each: PASS (60 and 64 words at their edges)
   make head-order-release12     release 1.2 fails in every seed: the 1105 word leaves in 1270, COUNT_LATE 8

**Latency.** Two changes. g_eff no longer forms the least allowance through two register stages: the release compares
each lane register with the next and the following instant's time and ANDs the results into its ready bit. And the
early allowance gains a first step, ``min(G, t)`` while the update is in the lookup or first mapping stage, so the
release crosses the empty instants below the update before its edge is known. The patched bench's latency_phase test
launches the value flit at eight phases of link_clk, from 10 ps after a rising edge, at 16 distances before the core
edge.

.. code-block:: text

   make latency-phase (16 seeds x 128 trials a row)     release 2.0     release 1.2 (make latency-phase-release12)
     offsets 0 to 8, settled                               15 to 17        15 to 22
     offset 0, next instant's grant                        15 to 17        20 to 22
     one, two and three empty instants, offsets 0 to 2     15 to 18        16 to 25

A first try of the timestamp step at the lookup stage alone missed offset 0, where the header has moved on to the first
mapping stage by the time the snapshot is taken, and the step now looks at both stages. Its first form also kept the
lane's own allowance register back from g_eff until the bank write, and the bench's window test then hung: a head that
waited after a timestamp step could never hand its candidate to g_eff. The early value is now written into both
registers at the same edge.

Models and review
-----------------

Both models take the head bound, and the pipeline model the timestamp step, with a fault variant for each. ``make
model`` runs the pipeline model with a link order check that may restart under a waiting head, and a late drop behind
the restarted head counts as a drop. It passes with the new bound and fails with the old one (fault variant
head_own_stamp). ``make model-order-restart`` shows the drop that no lane reading its FIFO in order can avoid.

.. code-block:: text

   make model (three verifiers side by side)
     messages                  20,384,945 states  151 s  no error
     release_pipeline          17,436,561 states  150 s  no error, every cover hit
     release_pipeline_lag1     13,752,293 states  125 s  no error, every cover hit
   make model-faults: every variant fails with its own message (Protocol models, Results)
   make model-order-restart: update dropped as late although the grant promise held (2,618,540 states, 12 s)

A reviewer with no part in the changes found R1 to R4 (Design review, Release 2.0). R1 and R2 are misses of the block
that stay open with their tests (``make head-order-own-domain``, ``make latency-crossing``). R3 moved the order restart
into ``make model``, and R4 was a comment.

Sign-off's function checks on the RTL
-------------------------------------

.. code-block:: text

   signoff run signoff/reconciler.toml --only lock,design,bench     PASS (bench 18 of 18, latency 16, 2.000 a cycle)
   signoff run signoff/reconciler.toml --only coverage,mutants      PASS (100% of lines and branches, mutants 90% and 95%)

The new survivor, bit 7 of the remainder in the lane's compare for the landing edge, is killed by ``make
latency-phase-mutant`` (Design review, Mutant survivors). Sign-off's resets run fails with seed 11, on release 1.2's RTL
and this one alike, at a check of the bench's own sender after a link reset. The bench is locked, and the cause was not
looked into further.

Floorplan
---------

The staging buffers now stand in R0, so their 210 signal pins face the egress channel (Specification, Floorplan). The
floorplan check finds every macro's pin side from its LEF shapes and fails on the old placement
(``make floorplan-check-fault``). On placements of release 1.1's RTL in both orientations, a probe whose script is not kept measured the 420 staging
nets at 6,269 um in R0 against 8,315 um in MY, and neither placement had a placement or congestion fault.

The mends add 9,046 cells to release 1.2's RTL, 103,539 in all at synthesis in run 29 (103,049 in run 28). At 52% the
derived die would be 49,776 um2, above the sign-off limit of 47,500 um2, so the floorplan narrows the core at the same
aspect: core 205.58 x 221.94 um, die 209.90 x 226.26 um (47,492 um2), planned utilization 54.6%, which the open list
carries.

Run 28: the first layout
------------------------

Run 28 took the RTL of commit 0378f82 through the flow from synthesis. Placement (ideal clocks at SS) ended at -11.1 ps
on core_clk with 27 failing endpoints, the worst on the mapper table's step into the high half of E_d
(``u_ingress.edge_time``). Every macro check passed and the placement check read 52.3% utilization. The tree put the
latest core_clk sink at 328.4 ps on placement parasitics. Global routing ended with no overflow (22.97% of the resource
used), but setup at SS stayed at -53.2 ps after the repair, with 58 endpoints failing, every one a bit of the high half
of E_d:

.. code-block:: text

   Slack on global-route parasitics, after repair (ps)     run 28
   SS setup    -53.2   total -1144.9                       before repair -63.2, total -11,989.4
   SS hold      39.3
   FF setup    235.4
   FF hold       9.9

   u_ingress.u_table.advance_registered (318.7 ps clock) -> seven buffers on its fanout -> 16-bit add of the period
     (10 cells) -> the high half's increment, a chain of ten OR gates (480 ps) -> u_ingress.edge_time[46] (259.4 ps
     clock), arrival 1,456.3 ps against 1,403.2 ps required

The increment of the high half hung off the low sum's carry, so the late advance flag crossed both. The RTL now forms
the high half plus one from its own register and lets the carry only choose between the two (``mapper_table.sv``),
which takes the OR chain off the path. The stage took 20 minutes against about 8 in run 18, most of it in the repair of
those endpoints. Run 28 was stopped in its detailed route, and run 29 started from synthesis on the changed RTL.

Run 29: the layout of release 2.0
---------------------------------

Run 29 took the RTL with the mapper table's carry select (commit 8238e74; the RTL, constraints and flow did not change
after it) through ``make final`` into the same build folder, with the thread counts that ``flow.mk`` pins.

.. code-block:: text

   stage            run 28                          run 29
   synthesis        103,049 cells                   103,539 cells (12,830.3 um2)
   placement        -11.1 ps / -46.3 ps, 27 fail    -2.7 ps / -14.6 ps, 11 fail (core_clk, ideal clocks at SS)
   tree             latest sink 328.4 ps            latest sink 322.1 ps, spread 39.8 ps (placement parasitics)
   global route     0 overflow, 22.97%              0 overflow, 23.06%
     setup at SS    -63.2 before repair, -53.2 after     -45.1 before repair, +24.7 after
     hold at FF     +9.9 after                      -4.2 before repair, +9.9 after
   stage times      global route 1,203 s            synthesis 156 s, placement 299 s, tree 911 s, global route 673 s

The worst placement paths of run 29 are the waiting head's candidate (-2.6 ps) and the lane's value register, and the
mapper table's step is gone from the list. Global routing again read setup on the high half of E_d as the worst
endpoint before the repair, and the repair closed it.

Detailed routing took 51.6 minutes on 8 threads (37,525 violations after the first pass, 5,664 after the first repair
iteration, 0 at the end, peak about 19 GB). The three ECO rounds then worked on extracted parasitics:

.. code-block:: text

   round            before (SS setup / FF hold)      repair                                           time
   1, func          -13.2 / -12.7 ps                 1 cell resized for setup, 327 hold buffers       21.9 min
   2, func          +10.3 / +3.9 ps                  8 hold buffers                                   22.6 min
   3, shift         (shift constraints)              45 hold buffers                                  24.5 min
   final, func      SS setup +10.0, SS hold +32.2, FF setup +203.2, FF hold +8.0 ps

Each round routed its changed nets again to 0 violations. The whole flow took 2 hours 41 minutes (9,664 s of stage
time).

Sign-off of run 29 and the slew ECO
-----------------------------------

``signoff run signoff/reconciler.toml --record`` on run 29's final database (29.5 minutes) passed every check but one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 14 pins over; worst _178903_/A 0.3291 ns (at most 0.32), _178885_/A 0.3291 ns (at most 0.32)
         fail slew/shift/FF: 14 pins over; worst _178903_/A 0.3291 ns (at most 0.32), _178885_/A 0.3291 ns (at most 0.32)
   SIGNOFF FAIL

The 14 pins are AND3 inputs on one net, net12476, which a BUFx24 inserted at placement drives to 80 loads across the
ingress region. The three timing rounds had logged "14 pins over their slew limit" before and after their
repair_design, which judges its new wires on estimates and left this one. A new flow stage, 7_5_eco_slew
(``flow/eco_slew.tcl``), runs after the shift round: it extracts the routed database, reads the load pins over their
limit from the slew check, puts the late loads of each net behind a BUFx12f at their centre, legalizes, and routes only
the changed nets again.

.. code-block:: text

   before the ECO: 1 nets with load pins over their slew limit
   net net12476: 14 load pins behind slew_buffer_0
   5 cells new or moved; 14 nets to route again

The stage took 27.3 minutes (its detailed route on 8 threads, 112 violations after the first pass, 0 at the end), and
the final stage then wrote the database, the GDS and the picture again (``runs/routed_release20.png``). The stage first
ran in a copy of the build folder, where the out-of-memory killer stopped it beside the same stage in the build folder,
which a layout check had started on its own through ``make``. Only the build folder's run counts.

.. code-block:: text

   signoff run signoff/reconciler.toml --record (18.8 minutes)
   SIGNOFF PASS reconciler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup func   SS +10.0 ps   TT +141.3   FF +202.7        hold func    SS +32.2 ps   TT +18.0   FF +8.0
   setup shift  SS +5.222 ns                               hold shift   SS +16.5 ps   FF +7.7
   electrical   13 of 13 (0 pins over the slew and capacitance limits)
   clock-pin slew 35.3 ps worst, power 94.3 mW, IR drop 2.57% (18.0 mV), DRC 0, LVS pass
   equiv and rtl pass; not a full proof: 3 of 52,928 compare points rest on 20,000 random cycles
   mutants 86.7% and 95.0%, coverage 100% of lines and branches

Own checks on the final database and the RTL, every one passing:

.. code-block:: text

   clock-report      core_clk 333.0 / 271.8 / 243.7 ps at SS / TT / FF, skew 60.7 / 56.7 / 59.5 ps;
                     link_clk 134.4 ps and 20.2 ps at SS
   enable-timing     7 gates, worst enable slack 473.8 ps (pair 1 gate)
   outline-check     utilization 53.3%, aspect 1.080, SLVT 5.5% (6,232 of 112,553 cells)
   gated-share       98.9% (16,003 of 16,173 core_clk flops)
   floorplan-check   every macro's pins face its channel
   scan-flush        8 chains, 0 mismatches (2,695 to 2,696 flops on the core chains, 485 and 138 on link_clk and cfg_clk)
   reset-xcheck      minimum, longest and repeated: pass
   limit-crossing    8 seeds pass
   head-order, latency-phase, edge-carry    pass (as above)

The views of run 29 are in ``build/reconciler/views/``, and their Liberty figures are in Integration notes (Views).
``make signoff`` has not been run on a clean checkout of this release. Run 29 reused the build folder of run 28, in
which every stage from synthesis on was redone because its inputs had changed.

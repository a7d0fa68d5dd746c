Runs
====

Every run of the flow that decided something, newest last. Setup slack is at SS (0.63 V, 100 C) with 5% derates and the
specified uncertainty. Runs 1 to 7 stop at placement, so their slack is read after placement repair with ideal clocks and
placement parasitics, and hold, overflow and DRC do not exist yet. From run 8 on, slack is read on extracted parasitics
after detailed routing, with hold at FF. Cells are placed standard cells without taps, fill, decap or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - Cells
     - Utilization
     - core_clk WNS / TNS (ps)
     - link_clk WNS (ps)
     - Hold
     - Overflow
     - DRC
     - Record
   * - 1
     - working tree before 219a29b, DOMAINS 16
     - placement
     - 110,408 (108,161 synthesized)
     - 52% planned, core 205.85 x 222.21 um
     - -5.8 / -45.0
     - +172.3
     - not run
     - not run
     - not run
     - `Sizing and DOMAINS <sizing.rst>`_
   * - 2
     - 219a29b, DOMAINS 16 and 12
     - synthesis
     - 95,871 and 87,765 synthesized
     - (not placed)
     - (not timed)
     -
     - not run
     - not run
     - not run
     - `Sizing and DOMAINS <sizing.rst>`_
   * - 3
     - bd31693, DOMAINS 12
     - placement
     - 91,124
     - 52.9%, core 195.70 x 211.41 um
     - -38.3 / -44.6
     - +120.8
     - not run
     - not run
     - not run
     - `Placement at 850 MHz <placement.rst>`_
   * - 4
     - f3a848e, DOMAINS 12
     - placement
     - 93,350
     - 52.9%, core 195.70 x 211.41 um
     - -21.5 / -67.1
     - +119.2
     - not run
     - not run
     - not run
     - `Placement at 850 MHz <placement.rst>`_
   * - 5
     - 382ce1a, DOMAINS 12
     - placement
     - 93,869
     - 53%, core 197.21 x 213.03 um
     - -10.3 / -14.9
     - +168.9
     - not run
     - not run
     - not run
     - `Placement at 850 MHz <placement.rst>`_

   * - 6
     - 098b5df, DOMAINS 12
     - placement
     - 94,010
     - 53%, core 197.05 x 212.76 um
     - -62.0 / -273.1
     - +132.8
     - not run
     - not run
     - not run
     - `Placement at 850 MHz <placement.rst>`_
   * - 7
     - 0c8474d, DOMAINS 12
     - placement
     - 93,346
     - 52%, core 197.05 x 212.76 um
     - -34.6 / -55.8
     - +182.6
     - not run
     - not run
     - not run
     - `Placement at 850 MHz <placement.rst>`_

   * - 8
     - c2632cd, DOMAINS 12
     - detailed routing, GDS, sign-off
     - 94,644 placed, 106,942 routed
     - 55.1% routed, core 198.99 x 214.92 um
     - -3.5 / -4.4 (worst of all clocks)
     - not read apart
     - -8.3 ps at FF, TNS -66.7
     - 0
     - 2 (calendar banks abutting)
     - `First pass to GDS <first_pass.rst>`_

   * - 9
     - 8164c59 (frozen RTL), clean checkout, stages to 4d2b786
     - ``make signoff``: GDS, sign-off, views, own checks
     - 95,608 placed, 109,124 routed
     - 54.9% routed, core 199.85 x 215.73 um
     - -18.1 / -26.8 (sign-off, func, SS)
     - not read apart
     - +1.6 ps at FF in func; -293.7 ps at SS in shift
     - 0
     - 0 router markers; sign-off drc and routing fail on the dropped patches
     - `Frozen RTL to GDS and sign-off <frozen_rtl.rst>`_

   * - 10
     - 8164c59 with the flow of d109010, by hand
     - clock tree trials to global routing
     - 96,172 placed before the tree
     - 52% planned, core 205.31 x 221.67 um
     - +21.2 / 0 (global route, SS, after repair)
     - not read apart
     - +10.2 ps at FF (global route)
     - 0
     - not run
     - `Clock tree redesign <clock_redesign.rst>`_

   * - 11
     - 67dc129, clean checkout
     - ``make signoff``: GDS, sign-off, views, own checks
     - 102,278 routed
     - 51.5% routed, core 205.31 x 221.67 um
     - -3.9 / -3.9 (sign-off, func, SS)
     - not read apart
     - +2.5 ps at FF in func, +2.5 ps at FF in shift
     - 0
     - 0 (sign-off drc, routing and lvs pass)
     - `Closure on the rebuilt clock tree <closure.rst>`_

   * - 12
     - 126b9ad, run 11's clone, stages from the ECO on
     - ``make signoff``: ECO, GDS, sign-off, views, own checks
     - 102,312 routed
     - 51.5% routed, core 205.31 x 221.67 um
     - +11.3 / 0 (sign-off, func, SS)
     - not read apart
     - +7.5 ps at FF in func and shift
     - 0
     - 0 (SIGNOFF PASS)
     - `Closure on the rebuilt clock tree <closure.rst>`_

   * - 13
     - c673189 (release 1.0), clean checkout
     - ``make signoff``: every stage, ECO, GDS, sign-off, views, own checks
     - 102,312 routed
     - 51.5% routed, core 205.31 x 221.67 um
     - +11.3 / 0 (sign-off, func, SS)
     - not read apart
     - +7.5 ps at FF in func and shift
     - 0
     - 0 (SIGNOFF PASS)
     - `Closure on the rebuilt clock tree <closure.rst>`_

   * - 14
     - release 1.0's placement, tree script by hand (trials 14a to 14g)
     - tree stage, and a global-route probe from 14d on
     - (tree only)
     - (unchanged)
     - not read apart
     - not read apart
     - tree repair and global route of 14d only
     - not read
     - not run
     - `Clock tree for release 1.1 <clock_release11.rst>`_

   * - 15
     - 24441e5, clean checkout
     - ``make signoff``: every stage, one ECO round, GDS, sign-off, views, own checks
     - 102,368 routed
     - 51.6% routed, core 205.31 x 221.67 um
     - +7.8 / 0 (sign-off, func, SS)
     - not read apart
     - -5.6 ps at FF, 1 endpoint in func and 7 in shift
     - 0
     - 0 (SIGNOFF FAIL on slack only)
     - `Clock tree for release 1.1 <clock_release11.rst>`_

   * - 16
     - f66a71f, run 15's build, stages from the ECO on
     - ``make signoff`` up to the sign-off command (make stopped there)
     - 102,381 routed
     - 51.6% routed, core 205.31 x 221.67 um
     - +7.8 / 0 (sign-off, func, SS)
     - not read apart
     - +8.0 ps at FF in func, -3.0 ps at FF in shift (6 endpoints)
     - 0
     - 0 (SIGNOFF FAIL on shift hold only)
     - `Clock tree for release 1.1 <clock_release11.rst>`_

   * - 17
     - f7b6a6e, run 16's build, stages from the shift ECO round on
     - ``make signoff``: shift ECO round, GDS, sign-off, views, own checks
     - 102,395 routed
     - 51.6% routed, core 205.31 x 221.67 um
     - +7.8 / 0 (sign-off, func, SS)
     - not read apart
     - +8.0 ps at FF in func and shift
     - 0
     - 0 (SIGNOFF PASS)
     - `Clock tree for release 1.1 <clock_release11.rst>`_

   * - 18
     - 019d063, clean checkout (release 1.1)
     - ``make signoff``: every stage, three ECO rounds, GDS, sign-off, views, own checks
     - 102,395 routed
     - 51.6% routed, core 205.31 x 221.67 um
     - +7.8 / 0 (sign-off, func, SS)
     - not read apart
     - +8.0 ps at FF in func and shift
     - 0
     - 0 (SIGNOFF PASS)
     - `Clock tree for release 1.1 <clock_release11.rst>`_

   * - 19
     - 995d146, clean checkout (backed out by d5fa271)
     - ``make signoff``: stopped in the first ECO round's detailed route (DRT-1231)
     - not counted
     - not read
     - -13.5 / -86.4 (extracted, before the ECO)
     - not read apart
     - -12.3 ps at FF before the ECO
     - 0 at global route
     - 0 after detailed routing; none after the stop
     - `Clock tree for release 1.1 <clock_release11.rst>`_

   * - 20
     - 65efaa1, copy of run 18's build folder (release 1.2's ECO)
     - ``make eco-final eco-views``: the credit limit ECO on run 18's routed database, sign-off of the ECO's configuration, own checks of release 1.2
     - 102,485 routed (129 added, 39 removed)
     - 51.6% routed, core 205.31 x 221.67 um (unchanged)
     - +7.8 / 0 (sign-off, func, SS)
     - not read apart
     - +8.0 ps at FF in func and shift
     - 0 (235 nets routed again)
     - 0 (SIGNOFF PASS)
     - `Credit limit ECO for release 1.2 <eco_release12.rst>`_
   * - 21
     - c54274f, clean checkout (release 1.2)
     - ``make signoff``: release 1.1's every stage, three ECO rounds, GDS, sign-off, views, own checks; then the credit limit ECO, its sign-off, views and own checks; ``make eco-release-check``
     - 102,485 routed (release 1.1's database 102,395, byte for byte run 18's)
     - 51.6% routed, core 205.31 x 221.67 um
     - +7.8 / 0 (sign-off, func, SS)
     - not read apart
     - +8.0 ps at FF in func and shift
     - 0 (235 nets routed again)
     - 0 (SIGNOFF PASS, both configurations)
     - `Credit limit ECO for release 1.2, Run 21 <eco_release12.rst>`_
   * - 22
     - working tree, run 20's build folder (release 1.3's first form)
     - ECO edit only: the decision in one cycle
     - 8,537 cells added by the edit
     - not read
     - -1,876 (placement estimates, new paths)
     - not read
     - not read
     - not routed
     - not routed
     - `Grant allowance ECO for release 1.3 <eco_release13.rst>`_
   * - 23
     - working tree, run 20's build folder
     - ECO func repair: stopped in legalization (DPL-0033)
     - 10,678 cells and 200 flops added by the edit
     - not read
     - -314 / not read (after repair, estimates)
     - not read
     - not read
     - not routed
     - not routed
     - `Grant allowance ECO for release 1.3 <eco_release13.rst>`_
   * - 24
     - working tree, run 20's build folder
     - ECO repairs; incremental global route stopped after 69 minutes
     - 10,761 cells and 380 flops added, 2,099 removed, 983 added by the repair
     - not read
     - +5.4 / 0 (after repair, estimates)
     - not read
     - +37.7 at SS, +8.0 at FF (estimates)
     - not converged
     - not routed
     - `Grant allowance ECO for release 1.3 <eco_release13.rst>`_
   * - 25
     - working tree, run 20's build folder
     - ECO repairs; incremental global route
     - 9,163 cells and 384 flops added, 490 removed, 576 added by the func repair
     - not read
     - +5.0 / 0 (after repair, estimates)
     - not read
     - +36.1 at SS, +8.0 at FF (estimates)
     - 6,145 after two iterations of a separate global route of the new nets
     - not routed
     - `Grant allowance ECO for release 1.3 <eco_release13.rst>`_
   * - 26
     - as run 25, with two sites of padding around each new cell
     - ECO repairs; incremental global route
     - 9,163 cells and 384 flops added, 1,499 added by the func repair; new cells at most 36.5 um from their targets
     - not read
     - -63.4 / -88.6 (after repair, estimates)
     - not read
     - +36.0 at SS, +8.0 at FF (estimates)
     - not read
     - not routed
     - `Grant allowance ECO for release 1.3 <eco_release13.rst>`_
   * - 27
     - working tree, run 20's build folder (the RTL of eco/rtl13.patch)
     - ECO repairs, incremental global route; detailed route running (8,391 violations after its first repair iteration)
     - 5,871 cells and 356 flops added, 492 removed, 190 added by the func repair
     - not read
     - +5.8 / 0 (after repair, estimates)
     - not read
     - +36.6 at SS, +8.0 at FF (estimates)
     - incremental global route ended at once
     - not read
     - `Grant allowance ECO for release 1.3 <eco_release13.rst>`_
   * - 28
     - 0378f82, release 2.0's first RTL, from synthesis in an emptied build folder
     - global route; stopped in detailed routing
     - 103,049 synthesized
     - planned 54.5%, core 205.58 x 221.94 um
     - -53.2 / -1,144.9 (global route, after repair, SS)
     - not read apart
     - +9.9 at FF (global route)
     - 0
     - not run
     - `Release 2.0 <release20.rst>`_
   * - 29
     - 8238e74 to 7_4, 22ad316 from the slew ECO on (release 2.0), from synthesis in run 28's build folder
     - ``make final`` with the slew ECO stage, sign-off (SIGNOFF PASS, 28 checks), views and own checks
     - 103,539 synthesized, 112,553 routed
     - 53.3% (53.8% by sign-off's count), core 205.58 x 221.94 um
     - +10.0 / 0 (sign-off, func, SS)
     - not read apart
     - +8.0 ps at FF in func, +7.7 in shift
     - 0
     - 0 (SIGNOFF PASS)
     - `Release 2.0 <release20.rst>`_
   * - 30
     - 5897998 (release 2.1), ``make signoff`` on a fresh clone with an empty build folder
     - ``make signoff``: every stage with the slew ECO stage, sign-off (SIGNOFF PASS, 28 checks), views and own checks
     - 104,599 synthesized, 113,105 routed
     - 53.7% (54.2% by sign-off's count), core 205.58 x 221.94 um
     - +7.7 / 0 (sign-off, func, SS)
     - not read apart
     - +8.1 ps at FF in func, +2.3 in shift
     - 0
     - 0 (SIGNOFF PASS)
     - `Release 2.1 <release21.rst>`_
   * - 31
     - 6ecda1d (release 2.2) from synthesis, ``make signoff`` on a fresh clone with an empty build folder; the ECO stage
       at 33b0e50, bfd8943 and ff8ac84 in the same build
     - detailed route; the first ECO round's route stopped with DRT-1231 on pins of untouched flops in every attempt, and the run was stopped
     - 109,695 synthesized (Yosys)
     - planned 56.7%
     - -26.9 / -464.6 (extracted, SS, before ECO round 1)
     - not read apart
     - -9.2 ps at FF before ECO round 1
     - 0
     - not run
     - `Release 2.2 <release22.rst>`_
   * - 32
     - ddb1cf1 (release 2.3) from synthesis, ``make signoff`` on a fresh clone with an empty build folder; route threads
       of d3b0441, and from the shift round on 847c282 (a func round after it), in the same build
     - sign-off: SIGNOFF FAIL on one shift hold endpoint at FF (-0.051 ps); every other check passes
     - 132,953 (120,332 synthesized, Yosys)
     - 60.1% by sign-off's count, planned 60.1%
     - +15.1 / 0.0 (sign-off, SS)
     - +149.0 at placement
     - +6.6 ps at FF func; shift -0.051 ps at FF
     - 0
     - 0
     - `Release 2.3 <release23.rst>`_
   * - 33
     - 413e173 (release 2.4, RTL of fd09424) from synthesis, ``make signoff`` on a fresh clone with an empty build folder
     - sign-off: SIGNOFF PASS (28 checks); own checks fail on core_clk's insertion at SS (352.1 ps) and utilization
     - 132,333 (120,150 synthesized, Yosys)
     - 59.4%, 59.9% by sign-off's count, 58.1% at placement
     - +5.3 / 0.0 (sign-off, SS)
     - +146.1 at placement
     - +1.9 ps at FF func; shift +0.98 ps at FF
     - 0
     - 0
     - `Release 2.4 <release24.rst>`_
   * - 34
     - 498f086 (release 2.4's RTL of fd09424, fractional-drive cells, smaller first tree cells) from synthesis, ``make
       signoff`` on a fresh clone with an empty build folder; from the pin-spacing stage on 2560768, bb857b2 and 455a4a8
       in the same build
     - slew stage; the pin-spacing stage stopped with DRT-1231 and then did not finish its second attempt before the
       session ended
     - 133,548 (120,727 synthesized, Yosys)
     - 54.8% on the slew-stage database, 53.0% at placement
     - -27.9 / -28.4 (extracted, SS, slew-stage database, by the final stage run by hand)
     - not read apart
     - +6.6 ps at FF func (slew-stage database)
     - 0
     - 1 (M1 spacing between two abutting cells' pins)
     - `Release 2.4 laid out again <release24_run34.rst>`_

The placed picture of run 7 is placed.png (macros hatched, cells blue), and the routed picture is routed.png, written by the
flow's final stage (flow/layout_image.py) for release 1.1. routed_release12.png is run 20's, written by the ECO's own finishing
stage; run 21 wrote both pictures again byte for byte. routed_release20.png is run 29's, written by the flow's final
stage. routed_release21.png is run 30's, written by the flow's final stage. routed_release23.png is run 32's, written by the flow's final stage. routed_release24.png is run
33's, written by the flow's final stage.

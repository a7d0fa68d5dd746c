Credit limit ECO for release 1.2
================================

Release 1.1 could load a CREDIT_LIMIT write performed just before a core reset on the link side as a mix of the written
value and 64 (Design review, Limit write before a core reset). Release 1.2 fixes it in the ingress (eco/rtl.patch,
Specification, Units) and delivers the fix as a functional ECO on release 1.1's routed database, flow run 18's
``build/reconciler/8_final.odb``. Flow run 20 is that ECO, made with ``make eco-final eco-views`` and the sign-off
command in a copy of run 18's build folder, so its start database is byte for byte run 18's.
Flow run 21 is the release commit's own ``make signoff`` on a clean checkout with an empty build folder (Run 21,
below): release 1.1's stages, both configurations, the ECO, the views and the own checks, with run 20's figures.

The ECO stage
-------------

The patched RTL was synthesized by release 1.1's own synthesis script (79 s). ``flow/eco_cones.py`` then compared its
netlist with the routed database endpoint by endpoint: a fresh synthesis maps cones anew across the whole block, so the
endpoints that differ in structure are proved equal with ABC before any is taken as changed. 32 registers differ in
function (the held copy's seven bits and its toggle in each of the four lanes) and nine are new. ``flow/eco_edit.tcl``
copied their cones into the database down to register outputs, ports and macro pins, swept the gates that then drove
nothing, and placed the new cells in free sites beside their loads with all 102,356 start cells locked (78 s).

.. code-block:: text

   cells added      127   118 gates (24 OA211x2, 21 NAND2x1, 17 XNOR2x2, 14 AO21x1, 11 INVx1, ...), 9 SDFHx1
   cells removed     39   25 AND2x2 of the old copy logic, 14 others
   nets             127 new, 39 removed, 104 with changed connections
   placement        no start cell moved, new cells at most 3.4 um from their targets, check_placement passes

The nine new flops are the core reset's delay line (reset_delay[0] to [4] and reset_late, as synthesis names the last
stage) and the copy's counter (limit_quiet[0] to [2]). Each is a scan flop clocked from a leaf of the ingress gate's
tree beside it and stitched into that leaf's chain between two of its neighbours, on their scan enable net: reset_delay[0]
into chain 2 and the other eight into chain 3, which now hold 2,616 and 2,623 flops (2,615 to 2,616 before).

``flow/eco_route.tcl`` extracted the edited database, repaired func and then shift with no start cell moved, resized or
removed, and routed the 235 nets that are new or changed after their old wires were removed (extraction 160 s, func
repair 265 s, shift repair 210 s, detailed route 1,006 s at 8 threads, 18.4 GB at the peak). The func repair found
nothing to mend. The shift repair added two hold buffers (BUFx2). The router ended with 0 violations on its first
attempt, so the DRT-1231 retry did not run. Slack on extracted parasitics, before the repair (the changed nets on
placement estimates) and after the route (``reports/eco_slack.txt``):

.. code-block:: text

                       func before           func after         shift before          shift after
   SS setup         7.8 /      0.0       7.8 /      0.0    5243.9 /      0.0    5244.1 /      0.0
   SS hold         37.7 /      0.0      37.7 /      0.0      39.6 /      0.0      39.6 /      0.0
   FF setup       205.9 /      0.0     205.6 /      0.0    5438.7 /      0.0    5438.8 /      0.0
   FF hold          8.0 /      0.0       8.0 /      0.0       8.0 /      0.0       9.2 /      0.0

The new paths have room to spare: on placement estimates the worst of them, from the core reset's synchronizer to a
copy bit, had 81.0 ps of setup slack at SS, and the worst hold through a new cell 43.1 ps.

The route stage ran twice. The first run used an earlier version of ``flow/eco_route.tcl``, and when the script changed
its content stamp redid the stage with the committed version (1,705 s). Both routed with 0 violations and no retry;
every figure here is the second run's. The finishing stages then took 293 s (final database and SPEF), 94 s (shift
slack), 15 s (GDS) and 6 s (picture), and the three views 109, 111 and 123 s.

Sign-off
--------

``signoff run signoff/reconciler_eco.toml --record`` ran on run 20's build from 15:05 to 15:24 (19 minutes) and ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 396 s
           note: placement: frozen.except allows 39 changes
           note: clock_tree: frozen.except allows 9 changes
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  rtl          7 of 7 items passed, 1131 s
           note: not a full proof: 2 of 51493 compare points rest on 20000 random cycles (u_release.u_pick.next_count[16], u_release.u_pick.next_count[6])
   PASS  goals        8 of 8 items passed, 0 s
   figures: cells_added=129 cells_removed=39 cells_resized=0 cells_moved=0 nets_rerouted=325
   SIGNOFF PASS reconciler-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the final database with run 18's: ports, pins, pin order, outline, placement (no start cell
moved, and only the 39 swept gates removed) and the clock tree (only the nine new flops added as sinks) are unchanged.
The ceilings on the ECO's size were set from the patch before this run (the configuration gives their derivation), and
the run came in under them: 129 cells added (127 by the edit, 2 by the repair) against 254, and 325 nets rerouted
against 462. The frozen check counts 90 more rerouted nets than the 235 that the stage rerouted, since the router also
moved neighbouring wires.

.. list-table:: Sign-off figures, release 1.1 (run 18) and release 1.2 (run 20)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 18
     - Run 20
   * - Setup at SS, func
     - +7.8 ps
     - +7.8 ps
   * - Hold at FF, func and shift
     - +8.0 ps and +8.0 ps
     - +8.0 ps and +8.0 ps
   * - Hold at SS, shift
     - +25.0 ps
     - +26.3 ps
   * - Slew and capacitance
     - 0 pins over, worst slew 283.1 ps
     - 0 pins over, worst slew 283.9 ps (FF)
   * - Clock-pin slew at TT
     - 36.4 ps
     - 36.4 ps
   * - IR drop, VDD and VSS
     - 2.51% and 2.46% at 93.08 mW
     - 2.51% and 2.46% at 93.09 mW
   * - Cells (synthesized, placed)
     - 94,365 and 102,395
     - 94,493 and 102,485
   * - Coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - Mutants (all, control)
     - 93.3% and 95.0%
     - 93.3% and 95.0%

The three mutant survivors are those of release 1.1 (Design review, Mutant survivors): one bit of the copy's compare,
now ingress.sv line 146 of the patched RTL, toggle_seen stuck at 1, and the lane's retry term. The new tests do not
kill them in sign-off's run. ``make limit-crossing-toggle-mutant`` shows the crossing model failing on toggle_seen
stuck at 1 (mixed loads at the reset steps' offsets 0 to 3, senders holding 65 to 67 credits).


The sign-off command was then run once more on run 20's build with the release bars, ``signoff run
signoff/reconciler_eco.toml --release`` into an output folder of its own (what ``make eco-release-check`` runs), from
15:34 to 15:53. It judged the record as well, against the reconciler-eco rows that the first run wrote to
runs/signoff.csv, and ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS reconciler-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``release`` true in its report.json. This is run 20's build, not the clean checkout that declaring the release
needs.

Release 1.1's configuration, whose lists changed only in two reasons (the credit limit's coverage exclusion and one
crossing), was run again on the same build from 15:58 to 16:15, ``signoff run signoff/reconciler.toml`` into an output
folder of its own. It ended ``SIGNOFF PASS reconciler: 29 passed`` (the record against run 18's rows included), and its
report.json has every figure of run 18's but the RTL simulation's run time.

Own checks
----------

``make -k eco-own-checks`` ran from 15:09 to 15:31 on run 20's database and the patched RTL and bench, and every check
passed (make exit 0):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - eco-scan-flush
     - pass, 8 chains with 0 mismatches (chain 2 holds 2,616 flops and chain 3 2,623)
   * - eco-reset-xcheck
     - pass at the minimum lengths, the longest and repeated resets
   * - limit-crossing
     - pass, 8 seeds: 4,800 limit reloads with 0 loads inside the skew, the reset steps with the ingress clock gated and
       held open (10,368 stepped writes, 0 changes of the copy closer than 7 core cycles, closest 8.232 ns, 0 values
       that the copy never held), and the short core reset below the minimum, which counts 28 to 45 such values a run
       (Design review, L4) and is not judged
   * - latency-grant
     - pass, 33 seeds; the table of Specification, Pipeline and latency
   * - eco-clock-report
     - pass at SS, TT and FF: core_clk 327.5 / 261.5 / 229.4 ps, skew 56.5 / 51.0 / 52.0 ps; link_clk 138.0 ps and
       23.5 ps at SS
   * - eco-trunk-compare
     - pass, core_clk insertion and skew at SS +0.0 ps from run 18's database (at most 2); ``make
       eco-trunk-compare-fault`` fails on a copy of the log with the insertion 2.5 ps later, as it must
   * - eco-enable-timing
     - pass, 7 gates, worst enable slack 496.8 ps (release gate)
   * - eco-outline-check
     - pass, utilization 51.1%, aspect 1.080, SLVT 5.0% (5,129 of 102,485 cells)
   * - eco-gated-share
     - pass, 98.9% (15,530 core_clk flops behind the gates, 170 on the root)

On release 1.1's RTL with the patched bench, ``make limit-crossing-release11`` fails as it must: every run of the reset
steps fails, with 51 to 216 changes of the copy closer than 7 core cycles and loads of values the copy never held
(core_reset at offset 2, link_reset at offsets 2 and 3, two_lanes at offset 2 among the failing rows).


Run 21: the release commit from a clean checkout
-------------------------------------------------

Flow run 21 is commit c54274f's own ``make signoff`` on a fresh clone of main with ``build/`` linked to an empty
folder, from 16:58:23 to 20:44:50 (3 hours 46 minutes, make exit 0), then ``make eco-release-check`` on the same build
from 20:44:50 to 21:03:12 (exit 0). No stage was taken from an earlier build folder. The commits from 50a4b1a (run 20's record) to c54274f change only
the README, the integration notes and this record, so run 21 runs the scripts, patches and sign-off lists of run 20.

Release 1.1's stages took 7,223 s in all: synthesis 85 s, floorplan, grid, scan and placement 331 s, the tree and its
repair 607 s, global route 550 s, detailed route 2,244 s, the three timing ECO rounds 1,123, 1,034 and 1,057 s, and the
final database, GDS and picture 192 s. Their routed database came out byte for byte run 18's (``8_final.odb``), and the
GDS differs from run 18's only in the dates of its library and structure records (the same 17,034,255 records
otherwise, compared by reading both files record by record).

The ECO's stages took 2,025 s: synthesis of the patched RTL 97 s, the edit 80 s, the repair and route 1,495 s, the
finishing stages 353 s. The stage's reports (cones, cells, nets, repair, slack before and after, the DRT-1231 retry
log, scan chains) are byte for byte run 20's but for the edit's run time (79 s against 78 s): 32 changed and 9 new
registers, 127 cells added and 39 removed by the edit, 2 hold buffers in the shift repair, 235 nets routed again after
0 retries. The ECO's GDS again differs from run 20's only in its record dates, and so does its SPEF in its date line.

Sign-off, in the order that ``make signoff`` ran it:

.. code-block:: text

   SIGNOFF PASS reconciler: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS reconciler-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS reconciler-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

In both configurations the rtl check passed with the note of runs 18 and 20 that it is not a full proof: 1 of 51,466
compare points (u_release.u_pick.next_count[16]) in release 1.1's, and 2 of 51,493 (next_count[16] and [6]) in the
ECO's, rest on 20,000 random cycles.

The first line has no lock check: the clone sat in a folder beside which no lock was found, so the command said
"nothing was compared". A lock was then placed beside the clone before the ECO's sign-off began, and from then on
every run compared it: the ECO's configuration passed the lock check in both of its runs, and release 1.1's
configuration, run on its own for the lock alone (``--only lock``, 19:22), passed it too (3 of 3 items).
Release 1.1's configuration was then run in full on the same build with the lock in place, from 21:02:45 to 21:19:56
into an output folder of its own, and ended ``SIGNOFF PASS reconciler: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, the lock (3 of 3) and the record against run 18's rows (19 of 19) included. The report.json
of both of its runs has every figure of run 18's but the RTL simulation's run time.

The record that the two ``--record`` runs wrote to runs/signoff.csv is byte for byte the committed file (run 18's
reconciler rows and run 20's reconciler-eco rows), and the ``--release`` run judged the record against it (19 of 19
items) with ``release`` true in its report.json. Every figure in the report.json of the ECO's configuration is run
20's but the RTL simulation's run time: setup +7.8 ps at SS, hold +8.0 ps at FF in func and shift, hold +26.3 ps at SS
in shift, 0 pins over the slew and capacitance limits, clock-pin slew 36.4 ps at TT, IR drop 2.51% on VDD and 2.46%
on VSS at 93.09 mW, cells_added 129, cells_removed 39, cells_resized 0, cells_moved 0, nets_rerouted 325.

The views: release 1.1's three Liberty models (92, 96 and 96 s) and the ECO's (93, 87 and 80 s) were written each in
a session of its own. The ECO's LEF, Liberty models, netlist and SDC files are byte for byte run 20's, and its LEF is
byte for byte release 1.1's.

The own checks of both releases ran inside ``make signoff`` and all passed, with run 18's figures for release 1.1 and
run 20's for release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result in run 21
   * - scan-flush, eco-scan-flush
     - pass, 8 chains with 0 mismatches in each release (release 1.2: chains 2 and 3 hold 2,616 and 2,623 flops)
   * - reset-xcheck, eco-reset-xcheck
     - pass at the minimum lengths, the longest and repeated resets, in each release
   * - limit-crossing
     - pass, 8 seeds: 4,800 limit reloads and 10,368 stepped writes, the ingress clock gated and held open, 0 loads
       inside the skew, 0 values that the copy never held, closest two changes 8.232 ns; the short core reset below
       the minimum counted 28 to 45 such values a run with the clock gated (Design review, L4), not judged
   * - latency-grant
     - pass, 264 trials per offset: offsets 0 to 2 take 20 to 21 cycles, 3 takes 16 to 20, 4 to 6 take 15 to 16, 7
       and 8 take 16, a settled grant 15 to 16 (the table of Specification, Pipeline and latency)
   * - clock-report, eco-clock-report
     - pass in each release: core_clk 327.5 / 261.5 / 229.4 ps at SS, TT and FF, skew 56.5 / 51.0 / 52.0 ps;
       link_clk 138.0 ps and 23.5 ps at SS
   * - eco-trunk-compare
     - pass, insertion and skew at SS +0.0 ps against release 1.1's database of the same run
   * - enable-timing, eco-enable-timing
     - pass, 7 gates, worst enable slack 496.8 ps (release gate) in each release
   * - outline-check, eco-outline-check
     - pass, utilization 51.1%, aspect 1.080, SLVT 5.0% (5,121 of 102,395 cells; release 1.2 5,129 of 102,485)
   * - gated-share-final, eco-gated-share
     - pass, 98.9% (15,521 and 15,530 core_clk flops behind the gates, 170 on the root)


Not run
-------

- The DRT-1231 retry did not run in run 20 or run 21, because no route attempt hit it. The retry path was tried only on
  a stand-in edit with a simulated router message.
- The new flops' clock pins get no clock-pin buffer of their own, since that would change the frozen tree. Sign-off's
  clock slew check read 36.4 ps at TT for the worst pin, the same pin as in run 18.

Grant allowance ECO for release 1.3
===================================

Release 1.2 missed the 18-cycle latency limit when the grant of an update's instant is sampled 0 to 3 core cycles
before the value flit (20 to 21 cycles, Specification, Pipeline and latency). Release 1.3 lets a lane allow the grant,
or the edge of its last snapshot update, while that update is still in the second mapping stage (Specification, Release
and grant, rule 5). The rule went through the pipeline model and a review before the patch, the patched RTL and bench
stand in ``eco/rtl13.patch`` and ``eco/tb13.patch`` on top of release 1.2's patches, and the ECO starts from release
1.2's routed database, ``build/eco/8_final.odb`` of flow run 20. Every run below was made on 2026-12-26 and 27 in the
build folder that holds runs 18 and 20, so its start database is run 20's byte for byte. None of the ECO's layouts is
routed yet, so release 1.3 has no sign-off result. Run 27 is the ECO of the RTL that ``eco/rtl13.patch`` now holds.

The rule in the models
----------------------

The pipeline model took the rule before the patch, behind the switch ``EARLY_LANDING``, with four switches that each
drop one of its conditions (Protocol models, Early allowance). No counterexample was found to the planned rule.

.. code-block:: text

   make model (three verifiers side by side, four threads each), 2 min 43 s
     messages                       20,822,301 states   136 s   no error
     release_pipeline               14,490,587 states   105 s   no error, every cover hit
     release_pipeline_lag1          11,304,879 states    81 s   no error, every cover hit
   make model-faults (one thread each, header slack off), 16 min 7 s
     landing_takes_grant     558,203 states    7 s   bank write after its edge was released, update below the grant
     landing_in_flight     8,457,328 states  216 s   word released at another edge, update below the grant
     landing_output_full   1,016,141 states   15 s   bank write after its edge was released, update below the grant
     landing_not_last      1,865,749 states   28 s   bank write after its edge was released, update below the grant
     (and the four variants of release 1.1's plan, as before)

With the header slack on, the variant with a write in flight had not ended after the 300 s limit, so the variants run
without it. The model ran by hand without the guard against a landing edge below the allowance, and passed.

Review
------

A reviewer with no part in the rule got the requirements, the specification's grant, lane and release sections, the
model and the planned rule with its diff. Its findings G1 to G4 are in Design review (Grant allowance for release 1.3).
A second pass re-ran the reviewer's directed cases on the final RTL: the run-start cases (G2) and the zero-delta
calendar (G3) behave as the table there says, 13,586 landing checks over all cases found no mismatch, and the landing
arithmetic passed 57.7 million cases against an independent transcription.

Bench
-----

The patched bench applies the limit in every row of latency_grant and in the latency run, adds the row with the next
instant's grant, the rows that cross one to three instants, and the run-restart test (grant_restart). The latency run
also takes the latency_grant rows and grant_restart, so that sign-off's twelve runs have them.

.. code-block:: text

   make release13-latency-grant, 33 seeds x 8 trials          make release13-latency-grant-release12
   offset   trials  fastest  slowest  bound                    release 1.2 under the same bench
   0           264       17       18  18                       offsets 0 to 3: 20 to 21 cycles
   1           264       17       18  18                       0/next: 20 to 21 cycles
   2           264       17       18  18                       cross rows: 21 to 24 cycles
   3           264       15       17  18                       latency run, seed 50: 20 cycles, BENCH FAIL
   4 to 8      264       15       16  18
   settled     264       15       16  18
   0/next      264       17       18  18
   0/cross1    264       18       19  19   (1/cross1 and 2/cross1 the same)
   0/cross2    264       19       20  20   (1/cross2 and 2/cross2 the same)
   0/cross3    264       20       21  21   (1/cross3 and 2/cross3 the same)
   make release13-latency-seed50: FIGURE latency_cycles 17, BENCH PASS

The cross rows are checked against 18 plus the instants crossed, which is the design's own figure: against the limit
they are a miss, and signoff/pending carries them (latency_crossed_instants).

``signoff run signoff/reconciler_eco13.toml --only lock,design,bench,coverage,mutants`` on the final RTL and bench:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        18 of 18 items passed, 113 s
   PASS  coverage     7 of 7 items passed, 124 s       lines 1,105 of 1,105, branches 439 of 439
   PASS  mutants      2 of 2 items passed, 261 s       all 28 of 30 (one proved equivalent), control 19 of 20

The survivors are release 1.2's three. An earlier run of the same check, before the cross rows used a period of 112,
left a fourth: bit 7 of the remainder in the lane's own compare for k = 1 (lane.sv line 601 then). With a period of 64
the cross rows never set that bit where the compare decides, so the latency run now uses 112, and the mutant is caught
(mutants.csv: caught by test=latency). A copy of the RTL with the same fault in the compare for k = 3 still passes
every row, because it moves the landing edge one period down, which costs the release at most the cycle that the cross3
rows allow. It is not in sign-off's draw and is listed here as a weakness of the bench.

ECO runs
--------

Each run used ``make ECO=build/eco13 ECO_START=build/eco ... eco-final`` (the variables of ``release13-%`` in eco.mk,
given by hand so that release 1.2's stages were not checked again), at four threads.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Run
     - Form of the RTL
     - Edit
     - Outcome
   * - 22
     - Decision in one cycle, from the second mapping stage to the allowance register
     - 8,537 cells, 200 endpoints changed
     - -1,876 ps at SS on placement estimates through 21 gates and two unbuffered nets of fanout 73 and 96; not routed
   * - 23
     - Decision registered and sent to g_eff beside the allowance register, landing sums after the slot's choice
     - 10,678 cells and 200 flops, 402 endpoints changed
     - The func repair ended at -314 ps (194 endpoints), and legalization failed (DPL-0033): repair_design had
       resized a start cell
   * - 24
     - Sums formed for every quotient bit pair, compares of the lane's own, parts registered
     - 10,761 cells and 380 flops, 2,099 cells removed
     - The func repair met setup (+5.4 ps) but resized 11 start cells, which the script refused. With their masters
       restored (``flow/eco_route.tcl``), the repair passed (+5.4 ps, 983 cells, no start cell changed). The incremental
       global route then ran 69 minutes without ending and was stopped
   * - 25
     - As run 24, with the lane's allowance register and tracked grant left as in release 1.2 and the early value
       held in g_eff
     - 9,163 cells and 384 flops, 490 cells removed
     - Func repair +5.0 ps at SS on estimated wires (576 cells), shift repair, no start cell changed. The
       incremental global route, started at 01:50, had not ended at 02:35, when this record was written
   * - 26
     - As run 25, with two sites of padding on each side of every new cell in legalization (``ECO_PADDING``)
     - 9,163 cells and 384 flops; new cells at most 36.5 um from their targets (19.5 in run 25)
     - The spread costs timing: the func repair added 1,499 cells, gave 20 start cells their masters back and ended
       at -63.4 ps at SS on estimated wires (3 endpoints). Its incremental global route had not ended when this record
       was written

   * - 27
     - As run 25, with the landing edge compared with the grant in the cycle after the decision, from the
       registered edge, in place of the per-quotient grant sums (now ``eco/rtl13.patch``)
     - 5,871 cells and 356 flops, 492 cells removed
     - Func repair +5.8 ps at SS on estimated wires (190 cells), shift repair, no start cell changed. The incremental
       global route ended at once (8,854 nets given new guides). Detailed routing at 8 threads (19.6 GB) left 25,126
       violations after its first pass and 8,391 after the first repair iteration, and was in its second at 03:22,
       when this record was written

A global route of the new nets alone on run 25's repaired database (a scratch script outside the repository with the
flow's layers and adjustment, two congestion iterations, 17 s) ended with a total overflow of 6,145 over 2,854 report
entries (the report's worst horizontal and vertical figures 19 and 14). 2,510 of those entries lie in x 40 to 100 um
and y 160 to 200 um, where the lanes and the new cells stand, and the start's own wires take 28 to 32% of every
layer. The edit places each new cell within 20 um of its cone. Spreading the new cells (run 26) made it worse: the
same global route of its repaired database gave a total overflow of 6,957 and 3,552 entries, with 46% more routing
demand. A smaller patch did better: run 27 drops the four-operand sums that compared each
quotient's edge with the grant, and compares the registered edge instead, which takes 36% fewer cells, and its
incremental global route ended at once.

The repair's start-cell check is a new step in ``flow/eco_route.tcl``: after repair_design and after the setup repair,
a start cell whose master changed gets it back and stays dont_touch while its paths are mended again. Release 1.2's
ECO changed no start cell, so the step does nothing there.

What is open
------------

- The ECO's detailed route (run 27), and with it every layout figure, sign-off of ``signoff/reconciler_eco13.toml``,
  the views, the own checks on the new database, the routed picture and the release's clean ``make signoff``.
- The cross rows over the limit (latency_crossed_instants) and the k = 3 compare fault above.

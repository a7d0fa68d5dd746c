Release 2.2: the waiting head's bound without its throughput cost
==================================================================

Release 2.1's edge bound kept every word behind a waiting head on its own edge, but it cost the release its rate. A
settled grant replaced the tracked one while the head waited, so once the head mapped the bound held until the lane
had read the newest grant's whole snapshot, which arrives at the links' rate. In the drain of the Interface's
throughput measurement every lane's first update of instant 16 waits for the slot that instant 0 holds, and each of
instants 1 to 15 then took 60 to 65 cycles where 48 are due. The bound also moved only with each new lookup of the
head, about ten cycles, so the release crossed empty instants behind a waiting head at one every ten cycles. Release
2.2 removes both causes and is laid out once more from synthesis, as flow run 31, by ``make signoff`` on a clean clone.
Every run below was made on 2026-12-27.

The RTL change
--------------

While its head waits, a lane now keeps its tracked grant, whose snapshot holds the head, and allows the newest grant
under an edge bound. The bound is the larger of B and F - 1 (Specification, Release and grant, Waiting head). B is
the last edge of the head's domain that the release must leave, reached one period a cycle from the edge that the
head's first lookup read, and stepped from the lane's own copy of ``t_head - 16 P_d``. F is the last grant that the
lane allowed in full. The bound ends when the tracked grant is allowed in full, which under the bound needs only that
its snapshot has passed and that no update on its way to a bank lands below it.

.. code-block:: text

   lane.sv          take_snapshot no longer on head_allow; head_bound, head_target, head_period (the step);
                    full_seen, full_bound (F - 1); candidate_time from newest_time, candidate_edge max(B, F - 1);
                    issue_held and below (updates on their way landing below the tracked grant); full_allow under a
                    bound; head_allow not while a run start's remap is pending
   g_eff.sv         comment only
   synthesis        109,695 cells by Yosys's count against release 2.1's 104,617

The first form of the mend (commit 92de85a) stepped B only while the head sat in the second stage and waited for
every write of the snapshot. The bench cases below showed the first costing two cycles in three across empty
instants, because a head that is looked up again after every advance is in the second stage one cycle in three, and
the second holding the release in the first stored instant of a one-bank drain (25 cycles where 16 are due), because
the heads' writes wait in the bank's queue behind the release's own reads. Commit 4752836 mended both, and flow run
31 was started only after that.

Bench cases
-----------

``make throughput`` runs three cases on the patched bench at DOMAINS 12 and 16, 8 seeds each. The full drain stores
instants 0 to 15 (every domain at period 64), grants instant 16 and feeds instants 16 to 31 at full rate, with the
master granting each instant as soon as its updates are at the pins. The bank drain does the same with only domains b
and b + 8 at period 16. The empty case opens 1,000 empty instants with one grant while heads wait far beyond the window.
``make throughput-release21`` runs the same cases on release 2.1's RTL (commit 5897998) and passes only if it fails
them.

.. code-block:: text

   case                                   release 2.1 (5897998)              release 2.2 (4752836, 6ecda1d)
   full drain, instants 1 to 15, DOMAINS 12  60 to 65 cycles each, 1.560 to      48 cycles each, 2.000 updates a cycle
                                          1.575 updates a cycle
   full drain, DOMAINS 16                 instant 1 77 to 78 cycles in 6 seeds,  64 cycles each, 2.000
                                          1.971 to 2.000
   one bank, stored instants 1 to 14      39 cycles each, 0.410 a cycle       16 cycles each, 1.000 a cycle
   1,000 empty instants, no head          1,013 cycles                        1,013 cycles
   the same with one or four heads        10,005 cycles                       1,014 cycles
   the same, mixed periods, four heads    10,005 cycles                       1,014 cycles

Every run passed the bench's own checks: each word left in its own instant, and no order, late, duplicate or credit
count appeared where none was due. On the RTL of commit 4752836 ``make head-order``, ``head-order-own-domain``,
``early-cases``, ``latency-phase``, ``edge-carry`` and ``limit-crossing`` pass as in release 2.1, and sign-off's lock,
design, bench and mutant checks pass (coverage passed once its exclusion named the full allowance's new guard, commit
6ecda1d). Sign-off's mutant run finds one new survivor, the full allowance under a bound with its pass term stuck at
0, and ``make throughput-mutant`` fails on it in every seed (Design review, Mutant survivors).

Run 31
------

Run 31 is ``make signoff`` in a fresh clone with an empty build folder, an empty HOME and only PATH, FLOW_HOME,
PDK_ROOT and PYTHON_EXE set. An earlier start at commit 92de85a was stopped in detailed routing once the bench cases
had failed that RTL, and one at 4752836 was stopped in the tree stage, because sign-off's coverage check would have
failed on the exclusion of the old guard. The run that counts started from synthesis at commit 6ecda1d at 21:13.

.. code-block:: text

   stage            run 30 (release 2.1)                  run 31 (release 2.2)
   synthesis        104,617 cells (Yosys)                 109,695 cells (Yosys), planned utilization 56.7%
   placement        -5.8 ps, 5 fail (core_clk, SS)        -2.1 ps, 5 fail
   tree             latest sink 325.3 ps, spread 37.8     latest sink 329.0 ps, spread 42.6; after repair SS setup
                                                          +7.6, FF hold +10.5 ps (placement parasitics)
   global route     0 overflow, SS setup +17.6 after      0 overflow (24.76%), SS setup +11.4, FF hold +9.8 after
   detailed route   41.7 min, 0 violations, 19.6 GB      38.8 min, 0 violations, 20.1 GB
   before ECO 1     +2.6 / -13.5 ps (SS setup / FF hold)  -26.9 ps (total -464.6) / -9.2 ps (total -140.7)

The first ECO round repaired 261 hold endpoints and the setup misses, 608 cells new, moved or resized, and its detailed
route then stopped with DRT-1231, a pin without an access point, on a scan flop that the round had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingress.xbar_write_value\[199\]$_DFF_P_/SE does not have access point

The ECO stage was changed three times, each time resuming the same build from the routed database:

.. code-block:: text

   commit    change to flow/eco.tcl                               outcome
   33b0e50   signal nets of cells within 0.5 um of a changed     3,830 more nets routed; the same DRT-1231
             cell lose their wires
   bfd8943   route in a run of its own; on DRT-1231 the named    attempt 1 as before; attempt 2 passed that pin and
             pins' nets lose their wires, three attempts         stopped on tag_store[80][3]/SE (net7667)
   ff8ac84   every scan-enable net (756) loses its wires, five   attempt 1 (16 min) stopped on two SI pins,
             attempts                                            tag_store[43][8] and a lane FIFO's write_data[41];
                                                                 attempt 2 (17 min) on a D pin, a value queue's
                                                                 entry_value[193]

Each attempt stops on other pins, of unchanged flops, so the stops are not confined to the scan nets. The run was
stopped at 00:11 after the second attempt of the last form, because the second and shift ECO rounds, the slew and final
stages, the sign-off command, the views and the own checks, about two hours without further retries, no longer fitted
the session. Run 31 therefore has no routed ECO database, no sign-off result, no views and no own check on a database.
Its build folder, with the routed database 7_2_route.odb and every attempt's log, stays on this machine's cache for the
next session, which may not get it back.

A probe after the run stopped narrows the cause. ``detailed_route`` on run 31's routed database 7_2_route.odb as it
stands, with no ECO change at all and the flow's own route settings, stops after 47 seconds of its first iteration with
the same message on the same pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingress.xbar_write_value\[199\]$_DFF_P_/SE does not have access point

So the stops come from routing again over run 31's own wires, not from the ECO's edits, and the retries only moved the
stop to the next such pin. Run 30's rounds routed over their database without it. A second probe ran ``pin_access``
alone on the same database and found a preferred access point on every one of its 441,680 signal pins of core cells,
that pin among them, and the routed database itself holds one preferred access point for it. A third probe read that
database, confirmed the point and the net's wire, and ran ``detailed_route`` for one iteration in the same session, and
it stopped on the same pin again. So the router loses the pin only when it routes again over the existing wires.

What stays open
---------------

Release 2.2 is not laid out, and the block as signed off stays release 2.1 (run 30). The ECO rounds' detailed route
must get past the DRT-1231 stops on pins of flops that the round did not touch, which release 1.1's run 19 also met
once and run 30's rounds did not. Why the router finds no access point on these pins is not known. Taking their nets'
wires off lets the route pass them only to stop on others, and the router stops the same way on run 31's routed
database with no ECO change, so a round needs every such pin found before its route, not one per attempt. The
intrinsic case behind a waiting head, the latency rows beyond three empty instants and the utilization stay as in
release 2.1 (runs/release21.rst). Release 2.2 adds 5,078 cells by Yosys's count, so its planned utilization is 56.7%
against run 30's 55.2%.

Release 2.4 laid out again: cell area and the clock tree's first cells (run 34)
================================================================================

Run 33 laid out release 2.4 and passed the sign-off command, but two own checks failed on its final database:
core_clk's insertion at SS was 352.1 ps against 350, and the utilization was 59.4% against the specification's 52%.
Run 34 lays out the same RTL (fd09424) again with two flow changes, one for each cause. Every run below was made on
2026-12-29.

Cell area
---------

Run 33's cells filled 18,588.5 um2 of the core. Yosys had mapped the logic to 15,346.1 um2, because the cell list left
out every fractional drive (``*xp*`` and ``*x1p*``), so ABC had only x1 and larger cells, also off the critical paths:
3,041 XNOR2x2 and 7,231 AO21x1 in the ingress alone. Synthesis trials from release 2.4's RTL, each into a folder of its
own, then placed with the flow's settings:

.. code-block:: text

   trial                              synthesized (um2)   placed (um2, utilization)    setup at placement, ideal clocks
   run 33's cell list                 15,346.1            17,988 (58.1%)               -6.6 ps, 73 endpoints
   no parallel-prefix adder map       15,148.3            not placed
   every xp and x1p cell in use       12,866.4            15,675.9 (53.0%)             -29.1 ps, 58 endpoints
   every xp, no parallel-prefix map   12,748.7            stopped after global place    -1,378 ps at global place
   xp33 and xp25 left out (kept)      13,208.4            15,669.7 (53.0%)             -8.1 ps, 27 endpoints

With every fractional drive in use, the timing-driven placement inserted 15,628 buffers in 3,198 nets for slew
(3,205 violations), most of them on the weakest cells' nets, so the placed area came out the same as with xp33 and
xp25 left out, and setup at placement missed by 29.1 ps. Without the parallel-prefix map the adders' carries ran
1.4 ns late at global placement, against 0.56 ns with it, and saved only 118 um2 (198 um2 on run 33's list). The kept list (``flow/platform.tcl``) takes xp5, xp67 and x1p5 drives.

The placed area of the kept list still holds, by master, 7,078.6 um2 of scan flops (19,420 SDFHx1, 45% of the cells),
about 1,200 um2 of buffers, and about 1,100 um2 of OAI21 and 740 um2 of NAND2, whose counts fit the enable
multiplexers of the 13,472 flops with an enable; that split was read from the counts only, not traced net by net. After the tree the database holds 16,456.4 um2 (54.7%), with 308 um2 of hold
buffers (HB4xp67) and the tree's leaves and branches.

Clock tree
----------

On run 33's flow the tree stage, rebuilt here on the same placement as run 33, put the latest core_clk sink at
337.8 ps on placement parasitics (the ingress region), and run 33's routed database gave 352.1 ps. On the kept cell
list's placement the tree stage gave 333.9 ps. The latest path, traced stage by stage with
``runs/probes/clock_paths.tcl``:

.. code-block:: text

    27.8  test mux (AO22x2) at the corner pin
    64.5  root buffer BUFx12f, driving seven ICGx8DC clock pins (5.9 fF each) and the ungated tap
   104.7  ingress gate ICGx8DC, driving twelve line starts (BUFx24, 2.3 fF each)
   137.1  first line buffer, 152 um to the second, 176 um to the spine
   263.9  spine BUFx24, 73.7 um to the branch
   301.6  branch BUFx24
   331.0  leaf BUFx12f
   333.9  u_ingress.g_lane[3].u_fifo.u_store.u_macro/rclk

Two trials with smaller spines (60 um with up to 24 spines, and 70 um with 40 um branches) gave 355.4 and 352.7 ps:
the ingress gate then drove 22 line starts, and its own delay rose from 33 to 46 ps. The gate's and the root's loads
therefore set much of the latest path. Most lines and regions end well ahead of the latest sink, and the balancing
then delays them, so their first cells need no drive. The tree stage now gives a gate whose region's latest sink is at
least 10 ps ahead of the block's latest an ICGx5 (2.2 fF), and a line at least 20 ps ahead a BUFx12 first cell
(1.2 fF), and takes the first cell back where that brings a unit within 4 ps of the new latest. On the same placement
the release and four pair gates and 59 lines took the smaller cells, and the latest sink moved from 333.9 to 314.6 ps
(spread 39.7 ps, 166 delay buffers, worst clock-pin slew 37.8 ps).

Run 34
------

Run 34 is ``make signoff`` in a fresh clone of commit 498f086 with an empty build folder, an empty HOME and only
PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, started at 10:54. It did not finish. Its route left one M1 spacing marker
between the output pins of an abutting MAJIxp5 and NAND5xp2 (nets ``_089486_`` and ``_089536_``), which every ECO
round's route kept. The run was stopped in the final stage, and the same clone, pulled to later commits, went on with
``make signoff`` from the new pin-spacing stage (``flow/eco_pin.tcl``), the stages before it having unchanged inputs.

.. code-block:: text

   stage            run 33                                  run 34
   synthesis        120,150 cells, 15,346.1 um2              120,727 cells, 13,208.4 um2, 99 s
   placement        -6.6 ps, 73 fail; 58.1%                  -8.1 ps, 27 fail; 53.0% (15,669.7 um2)
   tree             latest 337.8 ps (placement parasitics)   latest 314.6 ps, spread 39.7 ps
   tree repair                                              SS setup +8.7, SS hold +34.1, FF hold +13.3
   global route     SS -57.0 before repair, +11.8 after      SS +16.2 after repair, FF hold +10.4, 805 s
   detailed route   38.6 min, 0 violations                   34.3 min, 1 violation (M1 spacing), 21.4 GB peak
   ECO 1            603 cells, 37.9 min                      before: SS -3.4, FF hold -4.3; 63 hold and 21 buffers, 37.1 min
   ECO 2            none needed                              before: SS +8.8, FF hold +5.9; 8 hold and 15 buffers, 38.8 min
   shift round      none needed                              before: shift FF hold -2.8; 12 hold and 5 buffers, 41.9 min
   func round       none needed                              before: SS -14.2 (one endpoint); 3 hold and 3 buffers, 40.1 min
   slew stage                                               2 nets, 2 buffers, every signal net routed again, 48.6 min
   pin stage        (none)                                   not finished, see below

The pin-spacing stage was tried first on the shift round's database (the same marker), where it moved the MAJIxp5 and
the AOI211xp5 that abuts it on the west one site west into fill, routed their nine nets again and ended with 0
violations. On the slew stage's database, whose placement stage had moved 10 cells, the router stopped with DRT-1231
on the SE pin of an untouched flop (``u_egress_port0.tag_store[44][8]``). The stage then gained attempts in fresh
openroad runs, as release 1.2's ECO route has them; its second attempt was still running when the run was stopped at
16:18 to end the session.

The flow's final stage was run by hand on the slew stage's database (one marker still in it), into a folder of its
own, and the project's own checks on that database gave:

.. code-block:: text

   core_clk SS insertion latest 334.3 ps (at most 350.0) pass: u_ingress.g_lane[2].u_fifo.u_store.u_macro/rclk
   core_clk SS skew 63.4 ps (at most 80.0) pass         (TT 273.5 ps and 67.9 ps, FF 242.6 ps and 71.7 ps pass)
   link_clk SS insertion latest 140.1 ps, skew 23.2 ps pass
   utilization 54.8% (16482.5 um2 cells and 8520.5 um2 macros in 45626.0 um2 of core, specification 52%,
   band 49 to 57%) pass
   slvt 8.1% (10847 of 133548 cells, at most 28.0%) pass

   final stage, extracted: SS setup -27.9 ps (TNS -28.4), SS hold +27.4, FF setup +223.8, FF hold +6.6
   worst path u_ingress.g_lane[2].u_lane.out_valid to u_ingress.xbar_write_value[356]; the next, -0.5 ps, is
   u_release.u_ring.write_address[24] to u_release.duplicate_count[3]

The slew stage routes every signal net again, and that route lost 28 ps on one ingress path after the func round had
closed setup, so the database needs one more timing round after the slew stage. The sign-off command was not run on
any database of run 34.

What stays open
---------------

The tree's first cells bring core_clk's insertion at SS to 334.3 ps on run 34's routed and extracted slew-stage
database, 15.7 ps under the limit, with the skew within 80 ps at every corner. No finished layout shows it yet: run 34
needs the pin-spacing stage to route, and a timing round after the slew stage, before the final database and the sign-off
command. The fractional-drive cells bring the utilization from 59.4% (run 33) to 54.8%, which is still above the
specification's 52%. Of the 16,482.5 um2 of cells, 7,078.6 um2 are the 19,420 scan flops (at the tree stage), about
1,700 um2 are buffers, most of them the placement's slew repair and the clock tree, and the OAI21 and NAND2 cells whose
counts fit the enable multiplexers of the 13,472 flops with an enable hold about 1,850 um2; a further cut needs a change of structure (clock gates in place of enable
multiplexers, or fewer flops), which is not made here. Run 33 (commit 413e173) remains the last finished layout of
release 2.4, and release 2.1 (run 30, commit 5897998) the block last signed off.

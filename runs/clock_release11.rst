Clock tree for release 1.1
==========================

Release 1.0 (flow run 12, repeated by run 13) clocked its latest core_clk sink at 389.2 ps at SS against the
specification's 350 ps. Run 14 is a set of tree trials on one placement of release 1.0, and run 15 is ``make signoff``
on a clean checkout of the commit that came out of them. Runs 16 and 17 added ECO rounds in copies of the build folder,
and run 18 is the clean-checkout ``make signoff`` of release 1.1's commit. Figures are at SS with the 5% late derate.

Where release 1.0 spent its time
--------------------------------

The latest path of each region on run 12's routed database (8_final.odb with its SPEF, traced pin by pin through the
tree; the trace script is runs/probes/clock_paths.tcl):

.. code-block:: text

   region    latest   gate CLK   below the gate   what the path did
   release    389.2    151.9        214.6         spine (51,99) -> branch (83,131) -> branch (139,82) -> leaf (98,106)
   ingress    382.8    180.0        178.7         spine (101,168) -> branch (148,115) -> branch (126,87) -> leaf (126,127)
   pair 1     380.2    243.8        111.5         58.4 ps of delay buffers ahead of its line
   ungated    368.0        -            -         line to (102,192), then back south to (66,117) and (98,65)
   pair 0     366.5    234.5        110.0         72.4 ps of delay buffers
   egress     358.6    196.4        139.5         24.8 ps of delay buffers
   pair 2     354.9    228.1        104.8         104.3 ps of delay buffers
   pair 3     342.2    223.0         97.6         72.5 ps of delay buffers

The upper levels of each local tree were grouped by columns of buffer points, so a branch's children lay far apart and
far from it, and the path to a far sink doubled back (the release spine's net spanned 217 um, its branches' 169 and
121 um). The gate stood at the middle of its sinks, which for regions as spread as release (x 3 to 178 um, y 3 to 213 um)
put a detour on every path to the far side. The other regions were then delayed to within 50 ps of the latest.

Trials
------

Each trial ran the tree stage by hand into a folder of its own, from release 1.0's placement. A global-route probe
(runs/probes/clock_paths.tcl with ROUTE_CLOCK_LAYERS) then read the constraints, routed the tree's database globally with the tree's nets on the
layers given, and reported each region's sink arrivals on global-route parasitics with the latest path of each region.
The tree stage's own figures use placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 8 46 14 14 18

   * - Trial
     - Change
     - Latest, tree stage (ps)
     - Latest, global route (ps)
     - Spread (ps), delay buffers
   * - 14a
     - Local trees by recursive bisection; gate at its spines' south-west corner; a line from the root to the gate and
       one from the gate to each spine; root BUFx24; clock wires estimated on M5
     - 375.9 before balancing, 375.2 after
     - not run
     - 47.1, 138
   * - 14b
     - Root BUFx12f; branch groups at most 60 um across; up to 12 spines; line stages of 130 um
     - 373.3, 372.9
     - not run
     - 49.4, 162
   * - 14c
     - Tree nets on M6 and M7 and estimated on M7; spine groups at most 100 um across; up to 16 spines; stages of 160 um
     - 338.6, 329.4
     - not run
     - 38.6, 190
   * - 14d
     - Gates (ICGx8DC) and the ungated tap in a row beside the root, one line from a gate to each spine; tree cells off
       the macros; enable flops left where placement put them; skew goal 40 ps, step 20 ps
     - 321.1, 322.3
     - 344.0 (pair 2 and egress macro pins, whose leaves had been pushed off their pins)
     - 39.4, 166; 53.3 at global route
   * - 14e
     - Macro leaves back at their pins. The run stopped because its script was edited while it ran, and was repeated as
       14f.
     - failed
     - failed
     -
   * - 14f
     - 14e, with the delay buffers at the spines rather than beside the gates
     - 321.5
     - 346.1 (egress tag_store, ingress lane 2 FIFO 346.0, release 335.2)
     - 39.2, 139; 55.1 at global route
   * - 14g
     - 14f with leaves of up to 32 flops on BUFx24 and up to 24 spines, to drop a level
     - 330.0
     - 365.2
     - 39.3, 184; 63.4 at global route. Dropped.

Side trials on one tree database each, placement parasitics:

.. code-block:: text

   root buffer (14a)   root output (ps): BUFx8 65.9  BUFx10 61.5  BUFx12 63.3  BUFx12f 56.7  BUFx16f 59.1  BUFx24 64.0
   gate cell (14c)     CLK to GCLK (ps): ICGx4 25 to 31, ICGx5 26 to 32, ICGx6p67DC 18 to 22, ICGx8DC 18 to 21
                       (ICGx8DC's CLK arrives 3 to 6 ps later, for its larger input)
   no root (14f)       the mux driving the gates itself: gate outputs 164 to 198 ps, against 93 to 109 with the root

To see how far global-route parasitics stand from the routed extraction, the same probe ran on the tree stage database of
run 10c, the tree that run 11 routed: its latest sink came to 421.4 ps at global route, against 386.8 ps after routing
in run 11. That tree's nets routed on M2 to M7, as explained below.

Clock layers and the wide-wire rule
-----------------------------------

A probe routed one release 1.0 line (three BUFx24 stages, 254 um) in a cut-down copy of the block, with and without a
rule of 0.16 um width and 0.072 um spacing on M6 and M7 (runs/probes/ndr_line_probe.tcl). Every variant routed with 0
violations. Two things came out of it:

* Global routing found no clock nets at all (``GRT-0019 Found 0 clock nets``), because the flow read the constraints
  after routing. The clock layer range (M4 to M7) therefore had no effect, and the clock nets of every run up to 13 were
  routed on M2 to M7 like signals. The global routing stage now reads the constraints first.
* The kit's extraction rules hold one width per layer, so OpenRCX gave the ruled line the resistance of a minimum one
  (3,650 against 3,634 ohm). The rule cannot show in any sign-off figure, so it was not adopted. The gain comes from the
  layers instead: extracted, the line cost 14.3 ohm/um on M6 and M7 against 19.5 ohm/um on M4 and M5.

With the tree's own nets held to M6 and M7 (leaf nets to the flops route with the signals), the global router's guides
for 14f put the lines and spines mostly on M6 and M7.

Run 15: the new tree through sign-off
-------------------------------------

Run 15 is ``make signoff`` on a clean checkout of commit 24441e5 (trial 14f with 175 um line stages) with an empty build
folder. The tree stage put the latest sink at 315.5 ps on placement parasitics, and the global-route probe at 345.9 ps on
the same tree, where the routed and extracted database gave 327.5 ps. Global-route parasitics thus read about 18 ps
late on this tree, as they read 35 ps late on release 1.0's.

.. code-block:: text

   tree stage    latest 315.5 ps, spread 39.1 ps, 137 delay buffers ahead of the spines, 12 on the scan legs
   tree repair   3,087 hold buffers; setup +7.4 ps at SS, hold +8.6 ps at FF on placement parasitics
   global route  setup -40.0 ps before repair, +21.7 after; hold at FF -5.9 before, +10.1 after
   route         0 violations after 34,598 in the first pass, 34.4 minutes
   ECO           before: setup -19.0 ps at SS, hold -10.1 ps at FF on 404 endpoints; 549 hold buffers, 11 slew
                 buffers, 8 resized, 1 cloned; 1,481 nets routed again, 0 violations, 19.1 minutes

The routed tree's nets (8_final.odb, runs/probes/clock_layers.tcl):

.. code-block:: text

   layer   tree nets, run 12   tree nets, run 15   leaf nets, run 15 (um)
   M2           93.0               152.0               9,857.0
   M3          185.6               240.3               9,855.6
   M4        4,793.5               392.2                 823.5
   M5        6,248.7             1,115.8                  68.0
   M6          821.5             8,960.7                  56.7
   M7          116.3             9,297.8                   8.1

Sign-off passed every check but one:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.005613 ns (at least 0), u_ingress.xbar_write_value[64]$_DFF_P_/QN to
              g_pair[0].u_value_pair.g_bank[1].u_bank.u_macro/wd_in[0]; 1 of 33786 endpoints miss
         fail hold/shift/FF: -0.005613 ns ...; 7 of 33863 endpoints miss, by 0.01594 ns in all
   SIGNOFF FAIL reconciler (not signed off): 27 passed; failed: slack

The ECO had repaired those endpoints with 8 ps of margin on estimated wires, but the wires it routed again came out
longer. The flow's own final report showed the same -5.6 ps. The ECO now runs in two rounds, the second on a fresh
extraction of the first's routing (commit f66a71f, run 16 below).

The own checks all passed, clock-report included:

.. code-block:: text

   core_clk SS insertion latest 327.5 ps (at most 350.0) pass: u_ingress.g_lane[0].u_lane.lookup_edge[16]$_DFFE_PP_/CLK
   core_clk SS skew 56.5 ps (at most 80.0) pass
   core_clk TT insertion latest 261.6 ps, skew 51.0 ps; FF 229.5 ps, skew 52.0 ps
   link_clk SS insertion latest 137.9 ps, skew 23.5 ps
   enable-timing: worst 496.8 ps at the release gate; outline 51.1%, SLVT 5.0%; gated share 98.9%;
   scan-flush, reset-xcheck and limit-crossing pass

The latest path of each region at SS (runs/probes/clock_paths.tcl on 8_final.odb with its SPEF), first the ingress
region's, which is the block's latest:

.. code-block:: text

    27.1  u_core_clock_mux.u_mux          AO22x2_ASAP7_75t_SL
    56.6  clk_root_buffer                 BUFx12f_ASAP7_75t_SL
    64.4  root net, 16.5 um               to u_ingress_gate.u_icg/CLK
    91.9  u_ingress_gate.u_icg            ICGx8DC_ASAP7_75t_SL   at (9.0, 5.7)
   119.6  clk_line_u_ingress_gate_0_0     BUFx24_ASAP7_75t_SL    at (10.0, 5.4)
   165.0  line, 171.9 um                  to the first delay buffer
   230.9  three delay buffers             BUFx2_ASAP7_75t_SL     at (43.2, 145.3)
   257.9  clk_u_ingress_gate_2_0          BUFx24_ASAP7_75t_SL    spine
   292.8  clk_u_ingress_gate_1_9          BUFx24_ASAP7_75t_SL    branch, 81.1 um away
   323.0  clk_u_ingress_gate_0_19         BUFx12f_ASAP7_75t_SL   leaf, 50.0 um away
   327.5  u_ingress.g_lane[0].u_lane.lookup_edge[16]$_DFFE_PP_/CLK, 20.2 um away

   region     latest (ps)   stages after the gate (or the ungated tap)
   ingress      327.5       line of 1 stage, 3 delay buffers, spine, branch, leaf
   ungated      317.4       line of 2 stages, 1 delay buffer, spine, leaf
   release      316.9       line of 2 stages, spine, branch, leaf
   pair 3       316.2       line of 2 stages, 4 delay buffers, spine, macro leaf
   pair 0       315.5       line of 2 stages, 3 delay buffers, spine, macro leaf
   egress       310.8       line of 2 stages (101 um each), 2 delay buffers, spine, branch, macro leaf
   pair 1       306.3       line of 2 stages, 3 delay buffers, spine, leaf
   pair 2       291.7       line of 1 stage, 5 delay buffers, spine, leaf

The latest sink of the block now sits behind delay buffers: its line was padded on placement parasitics, which read the
far lines later than routing does. The farthest sink of each region, unpadded in most regions, came earlier (ingress
lane 3 FIFO, 396 um from the pin, at 323.4 ps; egress at 294.8 ps; release at 310.5 ps).

Stage times: 7.7 minutes to placement, 10.0 for the tree and its repairs, 8.0 for global routing, 34.4 for detailed
routing, 19.1 for the ECO and 3.1 to GDS. There were 4,306 hold buffers in the routed netlist (4,457 in run 12's) and
1,451 clock cells (1,023 BUFx12f, 272 BUFx24, 137 BUFx2 and 12 BUFx4 in the trees and legs, seven gates and three
muxes).

Run 16: a second ECO round
--------------------------

Run 16 is ``make signoff`` at commit f66a71f in a copy of run 15's build folder, so make redid the stages from the ECO
on and took the earlier ones from run 15. The first round repeated run 15's. The second, on a fresh extraction of the
first's routing, found 9 hold endpoints (-5.6 ps at FF), added 13 hold buffers and routed 68 nets again, and the
flow's final report read setup +7.8 ps at SS and hold +8.0 ps at FF. Sign-off then failed in shift alone:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail hold/shift/FF: -0.003019 ns (at least 0),
              u_ingress.g_lane[3].u_fifo.g_write_sync[1].u_sync.data_in$_SDFFE_PP0P_/QN to
              u_ingress.g_lane[3].u_fifo.g_write_sync[1].u_sync.stage1$_DFF_P_/D; 6 of 33863 endpoints miss
   SIGNOFF FAIL reconciler (not signed off): 27 passed; failed: slack

This is finding T4 of the review. In func the write pointer crosses from link_clk into core_clk and its synchronizer
is not timed for hold, so neither func round sees it. In shift both ends clock on scan_clk, the first stage on an
ungated core line that was padded, and the shift repair had last run at the tree stage on placement parasitics.
Commit f7b6a6e adds a third ECO round on the shift constraints. The make run was stopped after sign-off, so run 16
has no views or own checks of its own.

Every other figure held or improved on run 15: hold at FF in func +8.0 ps, setup at SS +7.8 ps, 0 pins over the slew
limit (worst 283.1 ps at SS against 307.9 in run 12), clock-pin slew 36.4 ps at TT, static IR drop 2.51% at 93.1 mW,
102,381 placed cells at 51.6%.

Run 17: a shift round in the ECO
--------------------------------

Run 17 is ``make signoff`` at commit f7b6a6e in a copy of run 16's build folder, so make redid the stages from the new
shift round on and took the two func rounds from run 16. The shift round read the shift constraints, found 14 hold
endpoints (-3.7 ps at FF), added 14 hold buffers and routed 321 nets again in 18.7 minutes. The flow's final report
read setup +7.8 ps at SS and hold +8.0 ps at FF, as after run 16's second round. Sign-off passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   SIGNOFF PASS reconciler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass hold/shift/FF: 0.00802 ns, u_ingress.g_lane[3].u_fifo.g_write_sync[0].u_sync.data_in$_SDFFE_PP0P_/QN to ...stage1
   pass setup/func/SS: 0.007792 ns, u_release.u_ring.write_address[8]$_DFF_P_/QN to u_release.duplicate_count[2]$_SDFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (release 1.0)
     - Run 17
   * - core_clk insertion at SS / TT / FF
     - 389.2 / 320.3 / 285.0 ps
     - 327.5 / 261.5 / 229.4 ps
   * - core_clk skew at SS
     - 73.3 ps
     - 56.5 ps
   * - link_clk insertion and skew at SS
     - 145.4 ps, 30.0 ps
     - 138.0 ps, 23.5 ps
   * - setup at SS, func
     - +11.3 ps
     - +7.8 ps
   * - hold at FF, func / shift
     - +7.5 / +7.5 ps
     - +8.0 / +8.0 ps
   * - hold at SS, shift
     - +38.4 ps
     - +25.0 ps
   * - output hold in shift at SS / FF
     - +89.9 / +38.1 ps
     - +97.9 / +48.9 ps
   * - worst slew at SS, pins over
     - 307.9 ps, 0
     - 283.1 ps, 0
   * - clock-pin slew at TT
     - 24.3 ps
     - 36.4 ps
   * - static IR drop, power
     - 2.51%, 92.42 mW
     - 2.51%, 93.08 mW
   * - placed cells, hold buffers, clock cells
     - 102,312, 4,457, 1,263
     - 102,395, 4,333, 1,454
   * - make signoff, every stage
     - about 2 hours
     - about 2 hours 45 minutes (three ECO rounds)

The trunk reports before (run 12) and after (run 17), in ps: the gate's clock pin, the latest sink behind it and the
leaf skew, at each corner (``make clock-report``, reports/trunk_SS.txt, trunk_TT.txt and trunk_FF.txt):

.. code-block:: text

   region                       gate CLK 12 / 17     latest 12 / 17     leaf skew 12 / 17
   SS
   g_pair_gate[0].u_pair_gate    234.5 / 69.6      366.5 / 315.5      25.1 / 36.6
   g_pair_gate[1].u_pair_gate    243.8 / 68.8      380.2 / 306.3      23.7 / 18.1
   g_pair_gate[2].u_pair_gate    228.1 / 67.1      354.9 / 291.7      22.7 / 18.3
   g_pair_gate[3].u_pair_gate    223.0 / 67.7      342.2 / 316.2      14.3 / 38.2
   u_egress_gate                 196.4 / 65.9      358.6 / 310.8      24.6 / 30.8
   u_ingress_gate                180.0 / 64.4      382.8 / 327.5      48.2 / 52.3
   u_release_gate                151.9 / 64.1      389.2 / 316.9      67.0 / 45.9
   ungated                           - / -         368.0 / 317.4      52.1 / 40.8
   TT
   g_pair_gate[0].u_pair_gate    184.7 / 54.2      291.3 / 250.5      23.1 / 32.6
   g_pair_gate[1].u_pair_gate    196.8 / 53.3      306.6 / 243.2      21.8 / 15.9
   g_pair_gate[2].u_pair_gate    176.3 / 51.4      277.2 / 227.0      19.6 / 16.5
   g_pair_gate[3].u_pair_gate    174.2 / 52.2      268.3 / 246.8      11.5 / 30.0
   u_egress_gate                 158.2 / 50.1      287.8 / 245.4      20.9 / 19.0
   u_ingress_gate                148.1 / 48.5      313.1 / 261.5      42.7 / 47.9
   u_release_gate                120.6 / 48.2      320.3 / 256.1      63.9 / 45.6
   ungated                           - / -         303.0 / 259.1      49.2 / 39.2
   FF
   g_pair_gate[0].u_pair_gate    158.4 / 46.9      251.8 / 216.4      22.1 / 30.5
   g_pair_gate[1].u_pair_gate    171.9 / 46.0      267.9 / 211.8      21.0 / 16.6
   g_pair_gate[2].u_pair_gate    148.6 / 43.9      236.2 / 193.4      18.4 / 16.0
   g_pair_gate[3].u_pair_gate    148.6 / 44.7      230.4 / 211.9      11.0 / 27.2
   u_egress_gate                 138.2 / 42.5      251.2 / 217.0      19.5 / 20.4
   u_ingress_gate                131.6 / 40.7      277.5 / 229.4      40.1 / 48.0
   u_release_gate                104.4 / 40.3      285.0 / 224.7      62.6 / 45.7
   ungated                           - / -         269.4 / 228.9      48.0 / 38.4

The views were written, and every own check passed: clock-report at SS, TT and FF, enable-timing (worst +496.8 ps at
the release gate), outline-check (51.1%, aspect 1.080, SLVT 5.0%), gated-share-final (98.9%), scan-flush (all eight
chains), reset-xcheck and limit-crossing (4 seeds). ``make signoff`` exited 0. On the same database,
``make layout-checks-fault`` showed clock-report, enable-timing and outline-check each failing on its bad input, as
they must.

Setup at SS, hold at SS in shift and the clock-pin slew are passing but short of run 12's. The new tree moves every
flop's clock, and the ECO repairs setup only under 5 ps of slack. Hold buffers stayed within 3% of run 12's count.

Where the clock-pin slew comes from (runs/probes/clock_pin_slew.tcl on run 17's 8_final.odb with its SPEF, TT, every
``CLK`` pin): of 16,321 pins, 16,186 are under 20 ps and 30 are over 30 ps, all on two leaf nets, each driven by a
BUFx12f whose own output slew is about 14.6 ps:

.. code-block:: text

   36.4 ps  clk_g_pair_gate_3_u_pair_gate_0_11_out   20 sinks, pins within 23.0 x 6.5 um
   35.0 ps  clk_u_release_gate_0_47_out              21 sinks, pins within 13.8 x 13.5 um

Both spans are small, so the slew comes from the routed wire's resistance to the far pins (the SPEF gives these nets
about 1.98 kohm in all, against 1.68 to 1.88 kohm on neighbouring leaves of the same size), not from the leaf's size.
The same probe shows the clock pins of the seven gates at 54.4 ps at TT: the BUFx12f root buffer drives the seven
ICGx8DC pins and the ungated tap at 39.0 ps on its own output. Those are clock-gate pins, not register clock pins, so
the 60 ps limit at register clock pins does not bind them, but they stand 5.6 ps from that figure. Root buffers from BUFx8
to BUFx24 were compared in trial 14a (side trials above), and BUFx12f gave the earliest root output. Neither was changed for release 1.1.

Runs 16 and 17 took their earlier stages from run 15's clean build, so neither is a clean run of its commit; run 18
below is.

Run 18: release 1.1
-------------------

Run 18 is ``make signoff`` on a clean checkout of commit 019d063 with an empty build folder. That commit is f7b6a6e's
flow with one change in the hand-off views: ``flow/views.tcl`` writes each timing model from a copy of the func SDC
without its ``set_driving_cell`` lines, since a plain input transition set after them did not replace them. Every
stage ran, on the same thread counts as run 15: 2 hours 33 minutes from 06:08 to 08:41, detailed routing 33.8 minutes
and the three ECO rounds 18.4, 18.9 and 17.9 minutes. The log has no error line and make reported none.

The stages repeated run 15's and then runs 16 and 17's: the tree stage's log is identical to run 15's, the repair
after the tree mirrored one instance more in its detailed placement (41,281 against 41,280, HPWL 620,300.7 um against
620,300.4), and from there the global and detailed routes ended as in run 15 (1,179,814 vias, 0 antenna violations)
and the ECO rounds as in runs 15 to 17 (549, 13 and 14 hold buffers). Sign-off gave every figure of run 17 again,
the only difference in report.json being the RTL simulation's run time:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 321 s
   SIGNOFF PASS reconciler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.007792 hold_slack_ns=0.00802 power_mw=93.08 die_area_um2=47374 synth_cells=94365

Equivalence of the final netlist with the RTL passed, but the command notes that it is not a full proof: "1 of 51466
compare points rest on 20000 random cycles (u_release.u_pick.next_count[16])" (the rtl check's note in report.json).
``signoff run --record`` wrote runs/signoff.csv with the same figures as run 17's, and the routed picture is
byte for byte run 17's. The views were written, and every own check passed with run 17's figures: scan-flush (all
eight chains), reset-xcheck (minimum, longest and repeated), limit-crossing (4 seeds), clock-report at SS, TT and FF
(core_clk insertion 327.5 / 261.5 / 229.4 ps, skew 56.5 / 51.0 / 52.0 ps; link_clk 138.0 ps and 23.5 ps at SS),
enable-timing, outline-check (51.1%, aspect 1.080, SLVT 5.0%) and gated-share-final (98.9%).

The sign-off command was then run once more on run 18's build with the release bars, ``signoff run
signoff/reconciler.toml --release`` with an output folder of its own (the command that ``make release-check`` now
runs), from 08:44 to 09:05. It judged the record as well, against runs/signoff.csv, and ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS reconciler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``release`` true in its report.json.

Release 1.1 is declared at commit 019d063 on this run. The Liberty models of run 18 differ from run 17's by the
driving cell alone (Integration notes, Views).

Run 19: leaf buffers beside macros, and a larger setup margin (stopped)
-----------------------------------------------------------------------

Cause of the clock-pin slew (runs/probes/clock_pin_slew.tcl, and a count of each clock net's driver distance from its
sinks' box on run 18's database): three leaf buffers sat outside their sinks' box, by 17.1 um (a pair 0 leaf, 10
sinks), 9.7 um (pair 3 leaf 11) and 9.4 um (release leaf 47), and the last two are the two nets of the worst register
clock-pin slew. The tree script moves a cell that would land on a macro's halo to the macro's west or south side,
which suits the lines and spines (their wires come from the root in the south-west) but not a leaf whose sinks lie
along the macro's top or east edge: pair 3 leaf 11 was moved 16 um west of its sinks instead of 2.5 um north.

Commit 995d146 moved leaf buffers to the macro's nearest side inside the core, and raised the ECO's setup margin from
5 to 15 ps to recover release 1.0's setup slack. On run 18's placement, the tree stage then left no leaf more than
1.1 um outside its sinks' box, with the tree report within 1.5 ps of run 18's in every region (latest 315.5 ps on
placement parasitics in both).

Run 19 is ``make signoff`` on a clean checkout of 995d146, started at 08:51. Placement was byte for byte run 18's
(5_place.odb). Global routing read setup +22.6 ps at SS and hold +10.2 ps at FF (run 18: +21.7 and +10.1), and
detailed routing ended in 35.5 minutes with 0 antenna violations. On the routed database, with the extraction that the
first ECO round made, the probe read the clock-pin slew at TT:

.. code-block:: text

                                        run 18    run 19   (7_2_route.odb, ECO round 1's extraction, TT)
   worst register clock pin (ps)          36.4      22.5
   register clock pins over 25 ps           41         0
   gate clock pins behind the root (ps)   54.4      53.1

so the leaf move brings the register clock-pin slew under run 12's 24.3 ps, before any ECO. The first ECO round then
read setup -13.5 ps at SS and hold -12.3 ps at FF (total -826.6 ps; run 18: -19.0 ps, and -10.1 ps with total -387.2
ps), repaired 69 setup endpoints under the 15 ps margin (14 in run 18) and 553 hold endpoints with 781 hold buffers
(549), and its detailed route stopped after about a minute:

.. code-block:: text

   [ERROR DRT-1231] Pin u_release.u_ring.ring\[205\]$_SDFF_PP0_/SE does not have access point
   make: *** [flow.mk:114: build/reconciler/7_3_eco.odb] Error 1

The pin is on a scan-enable net that the round had not touched. make stopped at 10:21 and nothing after the first ECO
round ran, so run 19 has no sign-off result. Commit d5fa271 backs 995d146 out, so that the flow on main is release
1.1's again.

A retry was then tried by hand in run 19's build, with eco.tcl changed in that checkout only
(runs/probes/eco_route_retry.patch, not in the flow): the router's output is captured, and on DRT-1231 the named pins'
nets lose their wires, get guides again by an incremental global route, and the route runs again, at most three times.
The first attempt failed as above, the retry took net6230 (the SE pin's net) off and routed again from 10:35. It started
from 35,258 violations after its first iteration (1,610 in run 18's first round), came to 5,203, 79, 8, 8 and 0, and
ended with 0 violations after 33.9 minutes (peak 22.3 GB), where run 18's first round routed in about 8. The round wrote
7_3_eco_1.odb at 11:13. The second and shift rounds, sign-off and the own checks were not run, so the retry's routed
result has no timing or sign-off figure.

So the leaf move works through routing and the retry gets a DRT-1231 round routed, though slowly; from the violation
counts, the failed attempt appears to leave much of the block to mend. Not landed: both want a clean-checkout ``make
signoff`` of their own, about 3 hours with such a retry, which did not fit in this session. The closing notes of the
sign-off command, on the same failure, report that destroying every wire and keeping the guides routed in 20 minutes;
that was not tried here.

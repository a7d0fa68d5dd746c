Placement at 850 MHz
====================

Runs 3 and 4 take the DOMAINS 12 netlist through synthesis, the floorplan, the power grid, scan swap and stitch, timing-driven
global placement, repair and detailed placement (``make place``, 4 threads, about 9 minutes). Both are judged with ideal
clocks, since no clock tree exists yet.

Run 3 (commit bd31693) ended at -38.3 ps on core_clk with 6 failing endpoints. The worst path ran from the synchronized link
reset through the lane's flush and retry select, the one-hot table read and the 48-bit subtraction into ``map1_near``, 35
cells deep. The next was the release pick at -0.1 ps. Run 4 (commit f3a848e) adds the latency cuts (pointer copy removed,
empty bank queue bypassed, grant allowance earlier) and ends at -21.5 ps with 14 failing endpoints, still on the lane's
first mapper stage:

.. code-block:: text

   Endpoint                                               Required  Actual   Slack
   u_ingress.g_lane[0].u_lane.map1_far$_DFFE_PP_/D          1117.41  1138.94  -21.54
   u_ingress.g_lane[0].u_lane.map1_near$_DFFE_PP_/D         1111.95  1122.58  -10.63
   u_ingress.g_lane[3].u_lane.map1_near$_DFFE_PP_/D         1104.11  1112.24   -8.14
   u_release.duplicate_count[3]$_SDFF_PP0_/D                1110.22  1118.08   -7.87

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - core_clk WNS / TNS (ps)
     - Failing endpoints
     - SLVT share
   * - 3
     - 91,124
     - -38.3 / -44.6
     - 6
     - 4.6%
   * - 4
     - 93,350
     - -21.5 / -67.1
     - 14
     - 5.1%
   * - 5
     - 93,869
     - -10.3 / -14.9
     - 3
     - 4.8%

Run 5 (commit 382ce1a) adds the fixes of four faults that the bench found (register port reset, waiting head and later
grants, framing after a core reset, order check on a disabled link). The lane's order check now compares with its own
48-bit register, which took logic off the first mapper stage, and the design ends at -10.3 ps with 3 failing endpoints,
all on that stage (``map1_far``, ``map1_period3``). Its early sign-off run passed lock, placement (taps), sdc (23 items),
constrained (19) and exceptions (3), and the floorplan check passed every item.

.. code-block:: text

   u_ingress.g_lane[2].u_lane.map1_far$_DFFE_PP_/D          1117.19  1127.48  -10.29
   u_ingress.g_lane[3].u_lane.map1_period3[14]$_DFFE_PP_/D  1111.90  1114.96   -3.06
   u_ingress.g_lane[2].u_lane.map1_period3[16]$_DFFE_PP_/D  1105.44  1106.98   -1.54

All three are within 5% of the period (-60 ps), the target before routing. The fix we would make next is to register the table
read in the lane and subtract in the next stage, which the latency margin (15 of 18 cycles) allows. The floorplan check
passed on run 3's placed design, and failed as it should on a copy with one value bank moved 6 um into its pair's channel.
Run 6 (commit 098b5df, the qualified credit-limit crossing and a wider release gate term) came out at -62.0 ps with 19
failing endpoints, the same first mapper stage again. Its path started at the synchronized link reset
(``u_link_reset_to_core.stage2``), went through the flush into the select of the retry source, then the one-hot table read
and the 48-bit subtraction, 35 cells and 1,168 ps in all. The flush needs no place in that select, because it clears the
first stage in the same cycle, so commit 0c8474d takes it out. Run 7 ends at -34.6 ps with 9 failing endpoints, and the
worst path now starts at the lane's own ``map2_wait`` flop:

.. code-block:: text

   u_ingress.g_lane[3].u_lane.map1_near$_DFFE_PP_/D         1104.37  1138.97  -34.59
   u_ingress.g_lane[0].u_lane.map1_near$_DFFE_PP_/D         1104.51  1115.24  -10.73
   u_ingress.g_lane[0].u_lane.map2_wait$_DFFE_PP_/D         1117.04  1120.55   -3.52

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - core_clk WNS / TNS (ps)
     - Failing endpoints
   * - 6
     - 94,010
     - -62.0 / -273.1
     - 19
   * - 7
     - 93,346
     - -34.6 / -55.8
     - 9

The spread between runs 5, 6 and 7 (-10 to -62 ps on the same stage, with small RTL changes elsewhere) shows that this
stage sits at the edge, and the lasting fix is still to register the table read and subtract one stage later.

Not run yet: clock tree, hold, routing, IR drop and DRC.

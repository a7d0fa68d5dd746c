Integration notes
=================

The reconciler is delivered as one flat hard block, ``reconciler``, for ASAP7. It takes four links on its north edge, drives
two fabric ports on its east edge, and has the time grant and the register port on its south edge, with the core and scan
clock pins at the south-west corner next to the chip PLL. Pins, protocols, registers and reset lengths are in Interface,
and the floorplan and clock plan in Specification.

Views
-----

The design is placed but not routed, and it has no clock tree yet. The flow runs from a clean checkout through synthesis,
floorplan, power grid, scan and placement (``make place``), and no view is kept in the repository. Today it gives the
following, in the build directory:

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - View
     - State
     - Contents
   * - Netlist
     - placed
     - Verilog of the synthesized and of the placed block, scan stitched, without clock tree or hold repair
   * - Placed database
     - placed
     - the OpenROAD database after detailed placement, with macros, pins and the power grid
   * - SDC
     - delivered
     - one file for each mode, func and shift (below)
   * - GDS
     - not yet
     - needs routing
   * - Abstract LEF
     - not yet
     - needs routing
   * - Liberty model
     - not yet
     - needs the routed block and its parasitics
   * - SPEF
     - not yet
     - needs routing
   * - Trunk report
     - not yet
     - needs the clock tree

The outline is 200.02 x 215.73 um (core 195.70 x 211.41 um) at commit f3a848e. It follows the netlist, so it can change
by a few um with each synthesis until the RTL is frozen.

Constraints by mode
-------------------

The constraints are ``constraints/reconciler_func.sdc`` and ``constraints/reconciler_shift.sdc``. Both take 5% OCV
(derates of 0.95 and 1.05) and a further 10% on the macros' own delays, because the macros have a typical view only. In
both modes every input is driven by BUFx4_ASAP7_75t_R and every output sees 4 fF. Neither mode has a generated clock, and
scan capture is not one of the signed-off modes.

**func.** The clocks are core_clk (1.176 ns), link_clk (1.28 ns) and cfg_clk (10 ns), asynchronous to each other. test_mode
and scan_en are 0 by case analysis. Setup uncertainty is 3% of each period (35 ps, 38.4 ps and 300 ps) and hold uncertainty
8 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - linkN_flit, linkN_valid, linkN_credit
     - link_clk
     - 560 ps
     - 560 ps
   * - fabP_* outputs, fabP_ready
     - core_clk
     - 650 ps (ready)
     - 590 ps
   * - grant_time, grant_valid
     - core_clk
     - 470 ps
     -
   * - cfg_req, cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata
     - cfg_clk
     - 4 ns
     - 4 ns

Every minimum delay is 0. The scan pins take the clock of their chain's domain (core_clk for chains 0 to 5, link_clk for
6 and cfg_clk for 7) and are false paths, since scan_en is 0. Each reset pin meets only its own two-flop synchronizer and is bounded by one period of that
clock, with hold false. The paths between core_clk and link_clk and between core_clk and cfg_clk, both ways, are the FIFO
pointers, the reset status, the credit limits and the register handshake with the words it qualifies. Each is bounded by
one core_clk period with set_max_delay and hold false, so that no pointer bit or held word arrives a receiving cycle late.

**shift.** scan_clk (10 ns) is the only clock and reaches every domain through the test clock mux at the domain's root.
test_mode and scan_en are 1 by case analysis. Every data pin has 4 ns each way on scan_clk, and setup uncertainty is
300 ps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Clock
     - Entry point
     - Insertion delay
     - Skew
   * - core_clk
     - south edge, 1 um from the west corner
     - at most 350 ps to every flop and macro clock pin, planned 330 ps at SS
     - at most 80 ps
   * - link_clk
     - north edge, centre
     - at most 350 ps
     - at most 80 ps
   * - cfg_clk
     - south edge, west half
     - no target
     -
   * - scan_clk
     - south edge, beside core_clk
     - no target
     -

The core_clk insertion is meant to balance with the fabric on the chip side. It will run through a trunk from the corner
to seven regional clock gates, and the trunk report will give the measured latency at each gate. The grant and fabric port
registers are to be balanced to the leaf latency, so that the port timing of the Liberty model includes it. The link
partner's clock and the PCS are adjacent to the north edge, and the 560 ps budgets assume that. No insertion or skew has
been measured yet.

Resets and the link partner
---------------------------

The three reset pins are asynchronous and active low, and each must meet its minimum length from Interface (Resets):
24 ns for core_rst_n, 13 ns for link_rst_n and 90 ns for cfg_rst_n. The chip must drive link_rst_n to the link partners'
transmitters as well. A partner must restart with a header flit and no credits, and it must count credits from the third
link_clk edge after link_rst_n rises. The rack master must keep the grant promise given in Interface (Time grant).

Power
-----

The supply pins are VDD and VSS on the M9 straps of the block's mesh, 1.6 um wide at 21.6 um pitch. The chip grid connects
to them from above. M8 and M9 carry the mesh and the block's signals stay on M7 and below, so no chip signal should route
over the block on M8 or M9. The block is flat and holds the whole 3% static IR limit from its M9 pins down, on each rail at
the typical corner. The chip grid's own drop down to those pins is not part of that figure. No IR analysis has been run
yet.

What is estimated
-----------------

The macros have only a typical, abstract Liberty model with a flat 218 ps read time. Every timing figure through a macro
at SS or FF, the macro arcs of the future Liberty model, and the static IR figures that use the macro powers of the
specification are therefore estimates. The timing measured so far is placed timing with ideal clocks and placement
parasitics. Clock tree, hold, routing, IR drop and DRC have not been run. Any target that is still missed will stand in the
sign-off pending list with its figure.

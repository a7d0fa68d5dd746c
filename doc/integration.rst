Integration notes
=================

The reconciler is delivered as one flat hard block, ``reconciler``, for ASAP7. It takes four links on its north edge, drives
two fabric ports on its east edge, and has the time grant and the register port on its south edge, with the clock and test
pins at the south-west corner next to the chip PLL. Pins, protocols, registers and reset lengths are in Interface, and the
floorplan and clock plan in Specification.

Views
-----

The Makefile builds every view from a clean checkout with the installed tools. No view is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the routed block with the kit's standard cells, the macros being empty cells because the kit has no layout for them
   * - Abstract LEF
     - outline, pins on their edges, the M9 supply straps, and obstructions over the routing layers
   * - Liberty model
     - port timing of the block in func, at SS for setup and at FF for hold
   * - Netlist
     - the final Verilog netlist with scan stitched
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - one file for each mode, func and shift
   * - Trunk report
     - core_clk latency at each regional gate and leaf skew for each region

Constraints by mode
-------------------

**func.** The clocks are core_clk (1.176 ns), link_clk (1.28 ns) and cfg_clk (10 ns), asynchronous to each other. test_mode
and scan_en are 0 by case analysis. Setup uncertainty is 3% of each period (35 ps, 38.4 ps and 300 ps) and hold uncertainty
8 ps. Each crossing (FIFO pointers both ways, reset status, the register handshake and the configuration it qualifies) is
bounded by a set_max_delay, with its hold check false and its reason written beside it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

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
   * - cfg_*
     - cfg_clk
     - 4 ns
     - 4 ns

**shift.** scan_clk (10 ns) is the only clock and reaches every domain through the test clock mux at the domain's root.
test_mode and scan_en are 1 by case analysis. Every port has 4 ns each way on scan_clk.

In both modes every input is driven by BUFx4_ASAP7_75t_R and every output sees 4 fF. Neither mode has a generated clock.
The reset pins are asynchronous, and only their paths into the first stage of their own synchronizer are left untimed.
Scan capture is not one of the signed-off modes.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Clock
     - Entry point
     - Insertion delay
     - Skew
   * - core_clk
     - south-west corner pin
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
     - south-west corner pin
     - no target
     -

The core_clk insertion is meant to balance with the fabric on the chip side. It runs through a trunk from the corner to
seven regional clock gates, and the trunk report gives the measured latency at each gate. The grant and fabric port
registers are balanced to the leaf latency, so the port timing in the Liberty model already includes it. The link partner's
clock and the PCS are adjacent to the north edge, and the 560 ps budgets assume that.

Resets and the link partner
---------------------------

The three reset pins are asynchronous and active low, and each must meet its minimum length from Interface (Resets). The
chip must drive link_rst_n to the link partners' transmitters as well. A partner must restart with a header flit and no
credits, and it must count credits from the third link_clk edge after link_rst_n rises. The rack master must keep the
grant promise given in Interface (Time grant).

Power
-----

The supply pins are the M9 straps of the block's mesh, VDD and VSS. The chip grid connects to them from above, and no chip
signal routes over the block, because M8 and M9 carry the mesh and signals use M1 to M7. The block is flat and holds the
whole 3% static IR limit from its M9 pins down, on each rail at the typical corner. The chip grid's own drop down to those
pins is not part of that figure.

What is estimated
-----------------

The macros have only a typical, abstract Liberty model with a flat 218 ps read time. Every timing figure through a macro
at SS or FF, the macro arcs inside the block's Liberty model, and the static IR figures that use the macro powers of the
specification are therefore estimates. The outline in Specification is derived from the first synthesis and is derived
again after the first placement with scan flops. The figures measured on the routed block are given in the README, and any
target that is still missed stands in the sign-off pending list with its figure.

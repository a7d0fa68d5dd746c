Integration notes
=================

The reconciler is delivered as one flat hard block, ``reconciler``, for ASAP7. It takes four links on its north edge,
drives two fabric ports on its east edge, and has the time grant and the register port on its south edge. core_clk and
scan_clk enter at the south-west corner, next to the chip PLL. Pins, protocols, registers and reset behaviour are
specified in Interface, and the floorplan and clock plan in Specification.

The block is routed, and release 2.4 is laid out from synthesis in flow run 33, a ``make signoff`` on a clean checkout
(RTL and flow of commit 413e173, whose RTL is that of fd09424). Its sign-off on that run's database ended with

.. code-block:: text

   SIGNOFF PASS reconciler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two of the project's own checks fail on that database: core_clk's insertion at SS is 352.1 ps against the 350 ps
limit, and the utilization is 59.4% against 52%, so release 2.4 is not signed off, and release 2.1 (run 30, commit
5897998) is the block last signed off. The views, Liberty tables, clock figures and power figures below are those of
run 33, the last finished layout. The flow in the tree has changed since (fractional-drive cells, smaller first cells
on the tree's early gates and lines, a pin-spacing ECO stage), and flow run 34 with it did not reach a final database,
so no view of it exists (runs/release24_run34.rst).

.. list-table:: Own checks of flow run 33
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - clock-report
     - fails at SS: core_clk's latest sink at 352.1 ps (at most 350), skew 57.2 ps; TT (287.9 ps) and FF (255.5 ps)
       pass, and link_clk passes at every corner
   * - enable-timing
     - pass, every one of the 7 regional gates, worst enable slack 502.0 ps (pair 3 gate)
   * - outline-check
     - fails on utilization, 59.4% (band 49 to 57%); aspect 1.080 and SLVT 5.7% of cells pass
   * - gated-share
     - pass, 99.1% of core_clk flops behind the regional gates (at least 85%)
   * - scan-flush
     - pass, 8 chains with 0 mismatches
   * - reset-xcheck, limit-crossing
     - pass in each case and each of the 8 seeds
   * - head-order, head-order-own-domain, run-start-head, early-cases, edge-carry, latency-phase
     - pass, the latency at most 18 core cycles in every row
   * - throughput, throughput-late, scan-window, lane-pass
     - pass at DOMAINS 12 and 16, the drains with a late first grant at every delay

Changes from release 2.1
------------------------

Release 2.4 is to replace release 2.1, the block last signed off, and its views, once it is signed off. Releases 2.2 and 2.3 were
never signed off, and their RTL is part of release 2.4. The pins, their order and layers, the registers, the port
constraints and the outline (209.90 x 226.26 um) are unchanged, but the layout is new, so every view must be taken from
release 2.4.

- Behind waiting heads the release keeps its full rate. In the drain of Interface (Performance at the ports) it gives
  2.000 updates a cycle where release 2.1 gave 1.56, it crosses empty instants behind a waiting head at one a cycle
  where release 2.1 took ten cycles each, and a first grant at any delay after the links start feeding no longer holds
  the release (Specification, Throughput).
- A run start under a waiting head ends the head's bound, so the words behind the head land on their edges in the new
  run's plan. The lane allows nothing beyond its last full allowance until the head is looked up in the new plan.
- Each lane reads its FIFO's headers ahead through the FIFO macro's read port whenever the port is idle, so the port is
  active in cycles where release 2.1 left it idle, once for each header in the FIFO after the lane stops reading.
- The latency figures are those of release 2.1 (Specification, Pipeline and latency).

Views
-----

``make views`` builds every stage up to the final database and then writes the hand-off views into
``build/reconciler/views/``. ``make signoff`` builds them too, after the sign-off command. None of the built views is
committed.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - File
     - View
     - Contents
   * - ``8_final.gds``
     - GDS
     - The routed block with its fill, streamed from the final DEF with the kit's cell layouts. The fakeram and
       fakeregfile macros have no layout in the kit, so their cells in the GDS are empty and must be replaced by the
       real SRAM layouts.
   * - ``reconciler.lef``
     - abstract LEF
     - Outline, signal pins on M4 and M5, VDD and VSS on the M9 straps, and an obstruction over the whole block on M1 to
       M9.
   * - ``reconciler_SS.lib``, ``reconciler_TT.lib``, ``reconciler_FF.lib``
     - Liberty timing model
     - Port arcs and clock tree latency of the routed block at each corner, for the func mode (below).
   * - ``reconciler.v``
     - netlist
     - The flat gate-level netlist of the final database, with the scan chains, the clock tree and the hold buffers.
   * - ``reconciler.spef``
     - SPEF
     - Parasitics of the final database from the flow's own extraction (``rcx_patterns.rules``). The kit has one set
       of rules, so this one file serves every corner.
   * - ``reconciler_func.sdc``, ``reconciler_shift.sdc``
     - SDC
     - The constraints of the two modes exactly as the block is timed, copied from ``constraints/``.

Each Liberty model is written by ``write_timing_model`` in an OpenROAD session of its own, with that corner's cell and
macro libraries, the SPEF and the func constraints, and with the clocks propagated. A model written with several corners
loaded takes the slow corner's delays at the fast one, which is why each corner gets its own session. The inputs are
given a plain 10 ps transition instead of the SDC's driving cell (BUFx4_ASAP7_75t_R), because the driving cell would
otherwise be counted into every arc of the model. A plain transition set after ``set_driving_cell`` does not replace
it, so ``flow/views.tcl`` reads a copy of the func SDC without its ``set_driving_cell`` lines (from run 18 on; run
17's models were still written with the driving cell in force). The chip's own driver is then timed in the chip's
session.

The model holds only arcs at the boundary: setup and hold of every input against its clock pin, clock to output for
every output, and the tree's latency on each clock pin (min_clock_tree_path and max_clock_tree_path). Every arc is
measured from the block's clock pin, so the insertion delay of the tree is inside it. That is why the hold figures of
the core_clk inputs are large and the clock to output figures are long. No port arc passes through a macro, because
every input except fabP_ready is registered by its first flop, fabP_ready reaches only load enables, and every output
comes from a flop. The port arcs therefore do not rest on the macros' timing view. The clock tree arcs do, in a small
part, since the tree is loaded by the macros' clock pins, whose capacitance comes from the typical view at every corner.
There is no model of the shift mode, which the chip times with the shift SDC.

.. list-table:: Liberty models of flow run 33 (ps, worst bit of each group, outputs at 4 fF)
   :header-rows: 1
   :widths: 28 12 18 14 14 14

   * - Ports
     - Clock pin
     - Arc
     - SS
     - TT
     - FF
   * - linkN_flit, linkN_valid
     - link_clk
     - setup / hold
     - 149.9 / -5.3
     - 86.6 / 8.9
     - 50.5 / 22.2
   * - linkN_credit
     - link_clk
     - clock to output
     - 325.9
     - 232.3
     - 179.0
   * - fabP_data, fabP_domain, fabP_group, fabP_last, fabP_empty, fabP_valid
     - core_clk
     - clock to output
     - 581.6
     - 433.3
     - 353.6
   * - fabP_ready
     - core_clk
     - setup / hold
     - 129.0 / 201.8
     - 74.5 / 168.0
     - 43.8 / 154.3
   * - grant_time, grant_valid
     - core_clk
     - setup / hold
     - 123.5 / 184.5
     - 77.0 / 155.0
     - 55.7 / 142.3
   * - cfg_req, cfg_write, cfg_addr, cfg_wdata
     - cfg_clk
     - setup / hold
     - 71.8 / 52.3
     - 39.6 / 54.3
     - 20.1 / 65.2
   * - cfg_ack, cfg_rdata
     - cfg_clk
     - clock to output
     - 413.1
     - 312.2
     - 262.6

The figures were printed by ``runs/probes/liberty_table.py`` from the three models that run 33's ``make views`` wrote,
one OpenROAD session a corner, at the 4 fF load of the constraints, taking the worse of rise and fall and the worst bit
of each group. The models are written with the SPEF read again after the SDC, so that the SDC's port loads are timed on
the extracted wires. A chip that meets the port budgets of the constraints has room for every arc.

Constraints by mode
-------------------

Both SDC files source ``/opt/signoff/sdc.tcl``, which is installed with the sign-off command and gives the helper that
sets the port budgets (next section). A chip session that reads the block's SDC needs that file. Both modes take 5% OCV
(derates of 0.95 and 1.05) and a further 10% on the macros' own delays (0.90 and 1.10), because the macros have a typical
view only. Every input is driven by BUFx4_ASAP7_75t_R and every output sees 4 fF. Neither mode has a generated clock, and
scan capture is not one of the timed modes.

**func.** test_mode and scan_en are 0 by case analysis, so the test clock muxes pass the functional clocks and the scan
flops load D. The clocks are core_clk (1.176 ns), link_clk (1.28 ns) and cfg_clk (10 ns), asynchronous to each other.
Setup uncertainty is 3% of each period (35 ps, 38.4 ps and 300 ps) and hold uncertainty is 8 ps. Every minimum input and
output delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - linkN_flit, linkN_valid, linkN_credit
     - link_clk
     - 560 ps
     - 560 ps
   * - fabP_ready, and the fabP outputs
     - core_clk
     - 650 ps
     - 590 ps
   * - grant_time, grant_valid
     - core_clk
     - 470 ps
     -
   * - cfg_req, cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata
     - cfg_clk
     - 4 ns
     - 4 ns

**shift.** test_mode and scan_en are 1 by case analysis, so scan_clk (10 ns) reaches every domain through the test clock
mux at the domain's root, the regional gates are held open and every scan flop loads SI. scan_clk is the only clock.
Every data pin, the reset pins included, has 4 ns each way on scan_clk. Setup uncertainty is 300 ps and hold uncertainty
8 ps.

Every exception of the two files has a written reason in the file. They are:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Exception (func)
     - Reason
   * - core_rst_n, link_rst_n and cfg_rst_n: set_max_delay of one period of their own clock (1,176, 1,280 and
       10,000 ps) without clock latency, hold false
     - Each reset pin is asynchronous and meets only its own two-flop synchronizer, so it is bounded instead of given a
       port budget.
   * - scan_in and scan_out: a 590 ps budget on the clock of the chain's domain (core_clk for chains 0 to 5, link_clk
       for 6, cfg_clk for 7), then false paths from scan_in and to scan_out
     - scan_en is held at 0, so no flop loads SI and the chain ends carry no functional data. Each pin takes its own
       domain's clock so that cutting it leaves no crossing open.
   * - core_clk to link_clk, link_clk to core_clk, core_clk to cfg_clk and cfg_clk to core_clk: set_max_delay 1,176 ps
       without clock latency, hold false
     - Every path between these asynchronous clocks ends in a synchronizer or in a word that a synchronized handshake or
       a Gray pointer qualifies. One core_clk period keeps every bit of a pointer or held word within one receiving
       cycle, and hold does not apply.

The shift mode has no exception beyond its case analysis and the macro derates.

Port budgets and the clock tree
-------------------------------

The input and output delays are budgets for the logic outside the block, and they count from the clock as it arrives at
the block's registers, not from the clock pin. Before the tree is built, the helper gives each delay plain
``-clock CLOCK``, so it counts from the ideal edge. Once the tree is built, it adds ``-reference_pin`` with the clock pin
of one register of that clock. The register is the one nearest the mean arrival of all the clock's registers at every
corner, with each register's arrival taken midway between its early and late values. Macros and clock gates are left out
of the mean. Every flow stage that times the block after the tree, the views included, reads the SDC with the tree
marked as built, and the sign-off counts the port budgets the same way.

In practice this means:

* An input delay of 560 ps on link_clk says that the data is at the pin 560 ps after link_clk reaches the block's
  registers at their mean arrival (Insertion delay, below), that is 560 ps plus that mean after the edge at the link_clk
  pin.
* An output delay of 590 ps on core_clk says that the fabric needs 590 ps, for its wire and its capture register's setup,
  before the next core_clk edge as it arrives at the block's registers at their mean arrival.

The budgets therefore hold as written only when the chip clocks the PCS, the fabric router and the rack master's grant
registers at the block's mean register arrival. A partner clocked earlier than that gains the difference on its outputs
into the block and loses it on the block's outputs, and one clocked later does the opposite. A chip session that times
the block through its Liberty model sees the insertion delay directly, since the model's arcs count from the clock pin.

Pins and clocks
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 56 12 14

   * - Edge
     - Pins
     - Layer
     - Count
   * - north
     - link 0 (west) to link 3, each in its own quarter of the width, and link_clk and link_rst_n together at the centre
     - M5
     - 266
   * - east
     - fabric port 0 in the north half, port 1 in the south half
     - M4
     - 150
   * - south, west end
     - core_clk and scan_clk within 1 to 2 um of the core's west edge, and core_rst_n, scan_en, test_mode, scan_in and
       scan_out between 6% and 26% of the width
     - M5
     - 21
   * - south, west half
     - cfg_clk, cfg_rst_n and the register port, from 28% of the width to the centre
     - M5
     - 85
   * - south, east half
     - grant_time and grant_valid
     - M5
     - 49
   * - top
     - VDD and VSS on the M9 straps (see Power)
     - M9
     - 2

Signals are routed on M2 to M7. The clock nets between two tree cells are held to M6 and M7, and the leaf nets from the
leaf buffers to the flops and macros route with the signals on M2 to M7. M8 and M9 carry only the power mesh, and the
abstract LEF obstructs M1 to M9 over the whole block, so no chip signal can cross it.

.. list-table:: Outline of flow runs 29 and 30 (um)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size
   * - die
     - 209.898 x 226.260
   * - core
     - 205.578 x 221.940, 2.16 um in from each die edge
   * - core_clk and scan_clk pins
     - centres at x = 3.996 and 4.092 on the south edge

.. list-table::
   :header-rows: 1
   :widths: 14 14 32 40

   * - Clock
     - Period
     - Enters
     - Insertion and skew limits
   * - core_clk
     - 1.176 ns
     - south-west corner pin, beside the PLL
     - at most 350 ps from the pin to any flop or macro clock pin, skew at most 80 ps
   * - link_clk
     - 1.28 ns
     - north edge, centre
     - at most 350 ps, skew at most 80 ps
   * - cfg_clk
     - 10 ns
     - south edge, west half
     - none
   * - scan_clk
     - 10 ns
     - south-west corner pin, beside core_clk
     - none

Each of the three functional clocks has a test clock mux (clock_mux) at its root, and test_mode selects scan_clk at all
three. In shift, scan_clk therefore clocks every flop, and test_mode also holds the seven regional clock gates of
core_clk open. In the functional mode the chip must hold test_mode and scan_en at 0. The flow's own script builds every
tree down to the clock pins.

core_clk passes its test mux (AO22x2) and a root buffer (BUFx12f) at the corner pin. The seven regional gates
(ICGx8DC, for ingress, release, pair 0 to 3 and egress) and the tap of the ungated flops (BUFx24) stand in a row beside
the root buffer. Each gate drives one buffered line to every spine of its region, with BUFx24 stages at most 175 um
apart. Below each spine the tree fans out through branch buffers to leaf buffers (BUFx12f) of at most 20 flops, and each
macro clock pin has a leaf of its own. Delay buffers (BUFx2) ahead of the earlier spines bring their sinks close to the
latest. The tap drives the lines and local tree of the ungated flops in the same way.

The link_clk and cfg_clk trees have the same leaves and branches below a spine buffer beside their muxes, without gates
or lines. link_clk feeds only the link receivers and the write side of the lane FIFOs along the north edge.

Insertion delay
---------------

The fabric and the PCS are to be balanced to the block's insertion delay, as the port budgets above assume.
``make clock-report`` measures it on the final database at SS, TT and FF, each corner in its own session, with the func
constraints and the flow's extraction. It fails where a clock's insertion delay is over 350 ps or its skew over 80 ps.
At each corner it also writes the trunk report, ``build/reconciler/reports/trunk_CORNER.txt``, which is the hand-off's
trunk report. For each regional gate it gives the latency at the gate's clock pin and, for the sinks behind it, their
number, the earliest and latest arrival and the leaf skew, with one more line for the ungated flops.

.. list-table:: Clock arrival in flow run 33's routed database (ps from the clock pin)
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Clock
     - Corner
     - Earliest sink
     - Latest sink (insertion)
     - Skew
     - Mean register arrival
   * - core_clk
     - SS
     - 294.8
     - 352.1
     - 57.2
     - 293.2
   * - core_clk
     - TT
     - 225.1
     - 287.9
     - 62.8
     - 232.8
   * - core_clk
     - FF
     - 188.3
     - 255.5
     - 67.2
     - 201.3
   * - link_clk
     - SS
     - 117.1
     - 135.0
     - 17.9
     - 113.5
   * - link_clk
     - TT
     - 90.4
     - 106.1
     - 15.7
     - 88.8
   * - link_clk
     - FF
     - 76.6
     - 91.0
     - 14.3
     - 76.2
   * - cfg_clk
     - SS, TT, FF
     -
     -
     -
     - 142.1, 123.9, 116.7

The earliest sink, latest sink and skew are late arrivals (with the 1.05 derate), as ``make clock-report`` gives them on
run 33's final database, which also wrote the trunk reports. The mean register arrival is the reference of the port
budgets (above), midway between early and late, and comes from the sign-off command's own clock figures of run 33 (its
clock arrival of each clock in the func mode at each corner). core_clk's latest sink at SS, a lane 2 flop behind the
ingress gate, is 2.1 ps over the 350 ps limit, and the release gate's latest is at 349.8 ps. TT, FF and the skew at
every corner are within their limits. The fabric must balance to the figures in this table, not to the limit.

Resets and the link partner
---------------------------

The three reset pins are asynchronous and active low. Each is synchronized in its own clock and applied synchronously,
so its clock must run while it is low. Each pin must stay low for at least its minimum length from Interface (Resets):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Pin
     - Low at least
     - Case
   * - core_rst_n
     - 24 ns
     - alone, or overlapping other resets from a known state
   * - core_rst_n
     - 37 ns
     - at power-up, or whenever core_rst_n and cfg_rst_n fall together from an unknown state
   * - link_rst_n
     - 13 ns
     - every case
   * - cfg_rst_n
     - 90 ns
     - every case

At power-up the chip asserts all three together, with every clock running, and releases core_rst_n no earlier than
37 ns, link_rst_n no earlier than 13 ns and cfg_rst_n no earlier than 90 ns after they fall. Interface sets no order for
their release. The longer core reset lets the core side see the register
port's request level drop before it leaves reset, since it would otherwise take an unknown request as an access. No port
accepts a transfer while the logic behind it is in reset, and fabP_valid, every linkN_credit and cfg_ack are low from
the fourth edge of their clock after their reset falls.

The chip must also drive link_rst_n to the link partners' transmitters. A partner must restart with a header flit and no
credits, and count credits from the third link_clk edge after link_rst_n rises. After a core reset alone, a header that
reaches the pins at least 9 ns after core_rst_n rises is stored. The rack master must keep the grant promise of Interface
(Time grant).

Loading the register port
-------------------------

The registers are reset by a core reset only, and the calendar macros are not reset at all. Software must therefore load
the following over the register port, with CONTROL.run at 0, before it sets run:

1. PERIOD[d], FIRST_EDGE_LO[d] and FIRST_EDGE_HI[d] for every domain d in use. This build tracks 12 domains (DOMAINS),
   so d runs from 0 to 11, and the addresses of d = 12 to 15 are unmapped.
2. CALENDAR[i] for every entry i below the calendar length, and CALENDAR_LENGTH. The k-th edge of domain d after the run
   start must be at FIRST_EDGE[d] + k x PERIOD[d] in the calendar, because the links are mapped with the period and the
   words are released with the calendar.
3. START_TIME_LO and START_TIME_HI, the time of instant 0.
4. DOMAIN_ENABLE, after the periods, since a bit whose PERIOD is 0 stays 0.
5. CREDIT_LIMIT[n], only where a link needs fewer than the 64 credits it has after reset.
6. CONTROL, with link_enable set for every link in use and run set to 1.

The release sends no beat before the granted time reaches START_TIME. A write to a register that is held while running is
ignored and counted while run is 1, and a run may be started again only once both fabric ports have handed over every
beat of the previous run.

Power
-----

The supply pins are VDD and VSS, on the M9 straps of the block's mesh. The straps run north to south over the full
height of the core, 1.6 um wide, with a VSS strap and a VDD strap 3.2 um apart (centre to centre) in every 21.6 um of
width. The chip grid connects to them. Below M9 the mesh has M8 straps at half the M9 pitch, M7 straps under every M9
strap, M5 and M6 straps at 5.4 um pitch that also reach the macros' M4 supply pins, and M1 and M2 rails on every row.

The requirements limit the static IR drop to 3% of the supply on each rail, and in a hierarchy that limit is shared
between the levels, since their drops add. The sign-off ir check feeds each rail over the block's M9 straps and measures
the drop inside the block alone, at the typical corner (0.7 V, so 3% is 21 mV), on the power of the workload run.

.. list-table:: Power and static IR drop of flow run 33 (sign-off power and ir, TT)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Power on the workload run
     - 97.1 mW
   * - of which standard cells
     - 25.6 mW
   * - of which the macros, their own Liberty power and the requirements' figures
     - 71.5 mW
   * - Worst drop of the two rails
     - 18.0 mV (2.57%) on VDD, 15.7 mV (2.24%) on VSS, both at the lane 1 FIFO
   * - Left for the chip grid within 3% (21 mV)
     - 3.0 mV (0.43%)

The requirements count 3.0 mW per 256x64 bank, 2.0 per 128x64 buffer, 1.8 per 256x32 bank and 1.5 per 64x64 FIFO, and
the sign-off adds these to each macro instance on top of the macro model's own power. The standard cells' power comes
from the activity of the testbench's workload run. Run 33's figures are the sign-off's report figures, and the split by
rail and the place come from its ir items.

So the block, as built in run 33, takes about 2.6% of the 3% limit on its worse rail, and the chip grid has about 0.4% left.

What is estimated
-----------------

The macros have only a typical, abstract Liberty model, with a flat 218 ps read time. The following figures therefore
rest on estimates:

* Every timing figure through a macro at SS or FF, in the sign-off and in the flow's reports. The constraints give these
  delays a 10% derate for that reason.
* The clock tree arcs of the Liberty models and the clock arrivals above, in the part that comes from the macros'
  clock pin capacitance, which is the typical value at every corner. The latest link_clk sink at every corner is a lane
  FIFO's write clock pin.
* The IR drop, whose macro currents are the requirements' figures per macro added to the typical model's own power,
  not a measured SRAM current.
* The cell power behind the IR drop, which comes from the activity of the testbench's sustained workload run (the run
  that measures the throughput), not from a chip workload.

The Liberty models' port arcs do not pass through a macro, so they are not estimates in that sense.

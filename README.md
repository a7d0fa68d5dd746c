# Tavistock-XDR cross-domain cycle reconciler

The reconciler takes cross-domain net updates from four board links on link_clk, places each value in the edge slot of its
destination clock domain, and releases the slots to two fabric ports in the order of the hyperperiod's edge instants, so that
emulation runs are deterministic. It is one flat block, `reconciler`, in ASAP7, with core_clk at 850 MHz at SS 0.63 V 100 C
and 18 SRAM macros (four lane FIFOs, four calendar banks, eight value banks, two egress staging buffers). Its function, floorplan
and clocking are in `doc/specification.rst`, and what is seen at the pins and registers in `doc/interface.rst`.

![Placed reconciler, run 7 (commit 0c8474d): value pairs in the east half, calendar in the south-west, lane FIFOs on the north edge](runs/placed.png)

The design is placed, not routed, and it is **not signed off**. Figures below come from commit 0c8474d, and each names its run
(records in `runs/`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 2.0 updates per core cycle | 2.000 | bench workload run |
| Latency, last flit at the pins to the word at a fabric port | at most 18 core cycles | 15 | bench latency run |
| Placed cells | about 50,000 (estimate) | 93,346 (DOMAINS 12) | flow run 7 |
| Setup at SS, func, core_clk | closed | -34.6 ps WNS, -55.8 ps TNS after placement, ideal clocks | flow run 7 |
| Setup at SS, func, link_clk | closed | +182.6 ps after placement, ideal clocks | flow run 7 |
| Setup in shift, hold at SS and FF | closed | not run (no clock tree) | |
| Utilization | 52% | 52% placed | flow run 7 |
| Aspect | 1.0 to 1.3 | 1.08 (core 197.05 x 212.76 um) | flow run 7 |
| SLVT share | at most 28% of cells | 4.6% | flow run 7 |
| core_clk flops behind regional gates | at least 85% | 98.9% (14,741 of 14,911) | flow run 7, `scripts/gated_share.tcl` |
| Insertion delay and skew, core_clk and link_clk | at most 350 ps, 80 ps | not built | |
| Gate enables against the gates' clock arrival | met at SS | not run | |
| Signal layers | M1 to M7 | set in the flow, not routed | |
| Static IR drop | at most 3% per rail | not run | |
| Macros | 18 | 18 | flow run 7 |

## Done and open

Done: the specification and interface, the review table, the two Murphi models (`make model`), the RTL at full size with
DOMAINS set to 12 from the cell count, the self-checking testbench with its reference model, the constraints for func and
shift, and the flow through placement with scan swapped and stitched into eight chains.

Open:
- The placed design has 93,346 cells against the estimate of 50,000. DOMAINS is already at the low end of its range
  (see `runs/sizing.rst`). The ingress lanes, the release and the egress tag FIFOs are the largest units.
- Setup at placement misses by 34.6 ps on core_clk (the lane's first mapper stage), within the 5% of the period allowed
  before routing. Runs 5 to 7 spread from -10 to -62 ps on that stage, so it should get its own pipeline stage.
- Clock trees and trunk, routing, IR drop, DRC, LVS, GDS and the hand-off views (abstract LEF, Liberty, SPEF) do not exist yet,
  so the full sign-off has not been run. The project's own scripts for scan flush, the four-state reset check, insertion delay,
  skew, the trunk report and gate-enable timing are not written yet. The gated-flop share is measured by
  `scripts/gated_share.tcl` in CI, which fails on a copy whose egress gate is bypassed (`make gated-share-fault`, 79.7%).
- All twelve bench runs pass and the mutant check passes its bars, with two survivors in the credit-limit qualifier that
  change nothing visible in a simulation without delays (listed in `signoff/pending`).
- One latency case is over the limit: an update whose last flit reaches the pins 2.5 ns after the grant of its edge took 19
  cycles (bench latency run, seed 50). The specification counts the limit only from a grant that has settled in the lanes.
- Coverage is not judged yet (from RTL freeze on).

## Building and testing

Tools: the `signoff` command of this machine (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, and rumur for the models, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off of lock, design, bench and mutants; the flow through placement; early sign-off on the placed database; the floorplan check; the gated-flop share. `.ci/run` calls it (about 17 minutes) |
| `make place` | synthesis, floorplan, power grid, scan, placement into `build/reconciler/` |
| `make bench` | `signoff run signoff/reconciler.toml --only lock,design,bench,mutants` |
| `make model` | both Murphi models (about 4 minutes, outside CI) |
| `make lint` | Verilator lint of the RTL |

Open items of the sign-off stand in `signoff/pending`, a row each with its figure and reason.

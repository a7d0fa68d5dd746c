# Tavistock-XDR cross-domain cycle reconciler

The reconciler takes cross-domain net updates from four board links on link_clk, places each value in the edge slot of its
destination clock domain, and releases the slots to two fabric ports in the order of the hyperperiod's edge instants, so that
emulation runs are deterministic. It is one flat block, `reconciler`, in ASAP7, with core_clk at 850 MHz at SS 0.63 V 100 C
and 18 SRAM macros (four lane FIFOs, four calendar banks, eight value banks, two egress staging buffers). Its function, floorplan
and clocking are in `doc/specification.rst`, and what is seen at the pins and registers in `doc/interface.rst`.

![Routed reconciler, run 20 (release 1.2 ECO on release 1.1; run 21 drew it again byte for byte): M3 (blue) and M4 (pink) wiring, macros hatched](runs/routed_release12.png)

**Release 1.2 is commit c54274f.** It fixes a CREDIT_LIMIT write that meets a core reset (Interface, Resets) by a
functional ECO on release 1.1's routed database: the RTL and bench changes stand as patches in `eco/`, and the ECO's
own stages copy the changed cones into release 1.1's `8_final.odb`, place them with every start cell locked and route
only the changed nets (records in `runs/eco_release12.rst`). The release commit's own `make signoff` on a clean
checkout with an empty build folder (flow run 21, 3 hours 46 minutes, make exit 0) rebuilt release 1.1's database byte
for byte, ended `signoff run signoff/reconciler.toml` in **SIGNOFF PASS** (27 checks) and `signoff run
signoff/reconciler_eco.toml` in **SIGNOFF PASS** (29 checks, both modes, every corner, the frozen check against
release 1.1's database and equivalence with the patched RTL included), wrote both releases' views and passed every own
check of both. `make eco-release-check` on the same build (`signoff run --release` on the ECO's configuration) also
ended in SIGNOFF PASS (30 checks, the record included, `release` true). In run 21's first sign-off of release 1.1's
configuration the lock check did not apply (no lock was found beside the clone); that configuration, run again in full
on the same build with the lock in place, passed 29 checks, the lock and the record included. Run 21 gave every figure
of flow run 20, which first made the ECO in a copy of run 18's build folder at commit 65efaa1. The commits after c54274f
change only the README, the integration notes, the specification's run reference and the run records.

**Release 1.1 is commit 019d063.** Its own `make signoff` on a clean checkout with an empty build folder (flow run 18, 2
hours 33 minutes) ends `signoff run signoff/reconciler.toml` in **SIGNOFF PASS** (28 checks passed, both modes, every
corner; with the release bars, `signoff run --release` on the same build also ends in SIGNOFF PASS, 29 checks), and
every one of the project's own checks passes, core_clk's insertion delay included: 327.5 ps at SS against the
specification's 350 ps (389.2 ps in release 1.0). Release 1.1 rebuilt the core_clk tree (Specification, Clocks and the
trunk) and writes the Liberty views without the inputs' driving cell. Run 18 gave every sign-off and own-check figure of
flow run 17, which first closed the new tree in copies of earlier build folders (records in `runs/clock_release11.rst`;
sign-off figures in `runs/signoff.csv`, which `signoff run --record` writes). In the table below, release 1.1's figures
come from run 18 at commit 019d063 and release 1.2's from run 20 at commit 65efaa1, which run 21 at commit c54274f gave again. Release 1.0 was commit c673189 (run 13, SIGNOFF PASS, insertion 389.2 ps at SS
over the limit).

After the release, commit 995d146 placed leaf clock buffers that would land on a macro at the macro's nearest side and
raised the ECO's setup margin from 5 to 15 ps. Its clean-checkout `make signoff` (run 19) routed with the worst register
clock-pin slew at 22.5 ps at TT (36.4 in run 18 at the same stage), but its first ECO round stopped in detailed routing
with DRT-1231 (a pin without an access point), so it has no sign-off result, and commit d5fa271 backs the change out:
the flow on main is release 1.1's (records in `runs/clock_release11.rst`, Run 19).

## Targets and results

| Target | Specification | Release 1.1 (run 18) | Release 1.2 (runs 20 and 21) | Source |
|---|---|---|---|---|
| Throughput | 2 updates per core cycle sustained | 2.000, and the lanes take the links' full 1.84 with no credit wait | 2.000 | sign-off bench, workload run |
| Latency, last flit at the pins to the word at a fabric port | at most 18 core cycles | 16 | 16; with the grant sampled 0 to 8 cycles before the value flit, 15 to 21, and over 18 only at offsets 0 to 3 (listed as open) | sign-off bench, latency run; `make latency-grant` |
| Cells | about 50,000 (estimate) | 94,365 synthesized, 102,395 placed and routed (sign-off's count); the planned size is corrected to about 94,000 in the specification (Cells and thresholds) | 94,493 synthesized, 102,485 placed and routed | sign-off size and placement |
| Setup at SS, func | closed | +7.8 ps (+205.0 ps at FF); run 12 had +11.3 ps | +7.8 ps | sign-off slack |
| Hold, func | closed at SS and FF | +37.7 ps at SS, +8.0 ps at FF | +37.7 ps at SS, +8.0 ps at FF | sign-off slack |
| Shift mode | closed | setup +5.22 ns at SS; hold +25.0 ps at SS (run 12: +38.4) and +8.0 ps at FF; output hold +97.9 ps at SS and +48.9 ps at FF | setup +5.22 ns at SS; hold +26.3 ps at SS and +8.0 ps at FF | sign-off slack |
| core_clk insertion, from the corner pin | at most 350 ps | 327.5 ps at SS, 261.5 at TT, 229.4 at FF (release 1.0: 389.2 ps at SS, a miss) | 327.5, 261.5 and 229.4 ps | `make clock-report`, `make eco-clock-report` |
| core_clk skew | at most 80 ps | 56.5 ps at SS, 51.0 at TT, 52.0 at FF | 56.5, 51.0 and 52.0 ps | as above |
| link_clk insertion and skew | at most 350 ps, 80 ps | 138.0 ps and 23.5 ps at SS | 138.0 ps and 23.5 ps at SS | as above |
| Clock-pin slew (kit) | at most 60 ps at TT | 36.4 ps worst (run 12: 24.3) | 36.4 ps, 0 of 16,323 pins over | sign-off clocks |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port | 0 pins over (worst slew 283.1 ps at SS, limit 320), every port buffered | 0 pins over (worst slew 283.9 ps at FF, 283.1 at SS) | sign-off electrical |
| Gate enables against the gates' clock arrival | met at SS | met, at least 496.8 ps of slack (release gate) | met, at least 496.8 ps (release gate) | `make enable-timing`, `make eco-enable-timing` |
| core_clk flops behind regional gates | at least 85% | 98.9% (15,521 of 15,691) | 98.9% (15,530 of 15,700) | `make gated-share-final`, `make eco-gated-share` |
| Utilization | 52% | 51.1% (51.6% by sign-off's count with taps) | 51.1% (51.6% by sign-off's count) | `make outline-check`, `make eco-outline-check` |
| Outline | die at most 47,500 um2 | 47,374 um2 (die 209.63 x 225.99 um, core 205.31 x 221.67 um) | 47,374 um2, unchanged | sign-off goals and frozen |
| Aspect | 1.0 to 1.3 | 1.080 | 1.080 | outline check |
| SLVT share | at most 28% of cells | 5.0% (5,121 of 102,395), every clock cell among them | 5.0% (5,129 of 102,485) | outline check |
| Signal layers | M1 to M7 | M2 to M7 routed, the clock tree's own nets on M6 and M7, none above M7 | as release 1.1 | sign-off routing |
| Static IR drop | at most 3% per rail | 2.51% (17.6 mV) on VDD, 2.46% on VSS, at 93.1 mW on the workload run | 2.51% on VDD, 2.46% on VSS, at 93.1 mW | sign-off ir and power |
| DRC, LVS, routing | clean | pass | pass | sign-off |
| Scan chains | eight, flush through each | all eight pass (2,615 or 2,616 flops on each core chain, 485 on link_clk, 138 on cfg_clk) | all eight pass (2,615 to 2,623 on the core chains) | `make scan-flush`, `make eco-scan-flush` |
| Four-state reset | no control output unknown | passes at the minimum lengths from the unknown state, and at the longest and repeated resets | passes on the patched RTL, all three cases | `make reset-xcheck`, `make eco-reset-xcheck` |
| Credit limit under the crossing model | the link side holds only a value that CREDIT_LIMIT has held | passed 4 seeds of the reload test; the later stepped test fails it (mixed loads at reset offset 2 and others) | 8 seeds pass: 4,800 reloads and 10,368 stepped writes with the ingress clock gated and held open, 0 mixed loads | `make limit-crossing`, `make limit-crossing-release11` |
| ECO size (release 1.2 only) | the patch's own size | - | cells added 129 (at most 254), removed 39 (at most 39), resized 0, moved 0; nets rerouted 325 (at most 462) | sign-off frozen and goals |

## Done and open

Done: the specification and interface, the review tables, the two Murphi models (`make model`), the RTL at full size
with DOMAINS set to 12 from the cell count, frozen at 8164c59 and changed since only for the credit-limit reload
(link_receiver, commit 1cb7a1a, with its failing case), the self-checking testbench with its reference model (12 runs,
the reset paragraph of the requirements case by case, coverage 100% of lines and branches with three exclusions,
mutants 28 of 30 and 19 of 20), the crossing list, the constraints for func and shift, and the flow from synthesis to
GDS: scan stitched into eight chains and restitched by clock leaf after the tree, a buffer on every switching port, the
clock tree built by script in SLVT (the regional gates in a row beside the root, one line from a gate to each spine of
its region, compact local trees of spines, branches and leaves, delay buffers ahead of early spines, the tree's own nets
on M6 and M7), repair at SS and FF, hold repair in shift with the gated registers timed, routing on M2 to M7 with decap
and fill, a timing ECO on the routed database in three rounds (two on the func constraints, one on the shift
constraints, each on a fresh extraction), extraction, GDS and the hand-off views (`make views`, described in
`doc/integration.rst`). The own checks (scan flush, four-state reset, credit-limit crossing model, insertion and skew
with the trunk report, gate enables, gated share, outline) each fail on a bad input (`make <check>-fault`).

Done for release 1.2 (run 20 in a copy of run 18's build folder, run 21 from a clean checkout of c54274f): the credit limit fix (the copy of each
limit changes at most once in seven core cycles and never within seven of a link reset's end, and the core reset
reaches it six cycles late), reviewed before the patch by a reviewer with no part in it (Design review, Credit limit fix
for release 1.2, findings L1 to L7, each with its fix and test); the outcomes in Interface (Resets, A credit limit write
and a reset) and one changed bound (a write during a link reset is in use 20 link cycles after link_rst_n rises); the
stepped tests in the patched bench and the crossing model, failing on release 1.1 (`make limit-crossing-release11`);
the latency table against the grant's offset; the ECO stage (`make eco-final`: cones copied into release 1.1's routed
database, dead gates swept, nine new scan flops on ingress leaves and chains, repair and an incremental route with the
DRT-1231 retry by script, final database, GDS, picture) and its views (`make eco-views`); the ECO's configuration with
the frozen check against release 1.1's database; and release 1.2's own checks (`make eco-own-checks`, with
`eco-trunk-compare` comparing the trunk with release 1.1's within 2 ps, and its `-fault` target).

Open (the mutant survivors and the latency case stand in `signoff/pending` with their figures):
- Mutant survivors, the same three on release 1.2's patched RTL: one bit of the credit-limit compare (ingress.sv line
  127, line 146 patched) and link_receiver.sv toggle_seen change nothing at the ports in zero-delay simulation, and the
  lane's retry term matters only at a run restart with traffic in the stages, which no legal input reaches (Design
  review). The crossing model kills toggle_seen stuck at 1 (`make limit-crossing-toggle-mutant`), outside sign-off's
  mutant run.
- The DRT-1231 retry of the ECO's route has run only on a stand-in edit with a simulated router message, since no
  route of runs 20 and 21 hit the error.
- Below the minimum core reset length (a reset of 3 internal cycles) inside a link reset, the patched RTL can still
  load a value that the copy never held, because the reset's own change of the copy can meet the reload after the link
  reset (28 to 45 such loads a run in `make limit-crossing`). Interface's minimum lengths exclude the case (Design
  review, Credit limit fix for release 1.2, L4).
- One latency case is over the limit: an update whose last flit reaches the pins 2.5 ns after the grant of its edge took
  20 cycles (bench latency run, seed 50, which is a grant sampled 3 core cycles before the value flit). The
  specification counts the limit only from a settled grant, but a plain reading of "with the edge already granted"
  includes the case. `make latency-grant` measures every offset from 0 to 8: 20 to 21 cycles at offsets 0 to 2, 16 to
  20 at offset 3, 15 to 16 from offset 4 on (Specification, Pipeline and latency). No RTL change was made for it.
- Three figures are passing but short of release 1.0's: setup at SS +7.8 ps (+11.3 in run 12), hold in shift at SS +25.0
  ps (+38.4) and clock-pin slew 36.4 ps at TT (24.3). The new tree moves every flop's clock, and the ECO repairs setup
  only under 5 ps of slack. The 30 register clock pins over 30 ps sit on two leaf nets whose buffers the tree script
  moved 9.4 and 9.7 um west of their sinks, off a macro's halo (runs/probes/clock_pin_slew.tcl on run 17). Moving leaves
  to the macro's nearest side brought the worst pin to 22.5 ps in run 19, which then stopped in its first ECO round
  (above); a retry by hand (the pin's net rerouted) got that round routed in 33.9 minutes, but no full run of the fix
  with the retry has been made. The same probe puts the seven gates' own clock pins at 54.4 ps at TT behind the root
  buffer: not register pins, so outside the 60 ps limit, but close to it.
- The flow repeats at a fixed thread count only nearly: run 18's repair after the tree mirrored one instance more than
  run 15's (41,281 against 41,280), though every later figure came out the same.
- The wide-wire rule on the clock lines was tried on one line and routed clean, but the kit's extraction rules hold one
  width per layer, so no sign-off figure can show its gain, and the tree does without it (Design review, Clock tree for
  release 1.1, T5).

## Building and testing

Tools: the `signoff` command of this machine (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA, KLayout,
Verilator, Icarus Verilog, and rumur for the models, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off of lock (not applicable where no lock is found beside the checkout), design, bench, coverage and mutants for both configurations; the flow through placement; early sign-off on the placed database; the floorplan check; the gated-flop share. `.ci/run` calls it (16 to 21 minutes on 50a4b1a, 119cba5 and 530935c) |
| `make signoff` | 3 hours 46 minutes in all in run 21 (clean checkout); every stage to GDS (2 hours 33 minutes in run 18: 34 minutes of detailed routing and three ECO rounds of 18 to 19 minutes each on 8 threads, 22 GB at the peak), `signoff run signoff/reconciler.toml --record`, the hand-off views and the own checks of release 1.1; then release 1.2's ECO, `signoff run signoff/reconciler_eco.toml --record`, its views and its own checks. Fails on any miss |
| `make place`, `cts`, `grt`, `route`, `eco`, `final` | the flow up to that stage into `build/reconciler/`, each stage redone only when its inputs' content changes |
| `make views` | abstract LEF, netlist, SPEF, SDC, GDS and a Liberty timing model at SS, TT and FF in `build/reconciler/views/` |
| `make release-check` | `signoff run signoff/reconciler.toml --release` on the database that `make signoff` built, into `build/signoff_release/` |
| `make eco-final`, `eco-views` | release 1.2: the patched RTL and bench in `build/eco/src/`, its synthesis, the ECO on `build/reconciler/8_final.odb` and the finishing stages into `build/eco/` (about 45 minutes in run 20), and the views into `build/eco/views/` |
| `make eco-release-check` | `signoff run signoff/reconciler_eco.toml --release` on the ECO's database |
| `make eco-own-checks` | release 1.2's own checks: `eco-scan-flush`, `eco-reset-xcheck`, `limit-crossing`, `latency-grant`, `eco-clock-report`, `eco-trunk-compare`, `eco-enable-timing`, `eco-outline-check`, `eco-gated-share` |
| `make scan-flush`, `reset-xcheck`, `clock-report`, `enable-timing`, `outline-check`, `gated-share-final` | release 1.1's own checks of the final layout and RTL; each has a `-fault` target that shows it failing on a bad input |
| `make bench` | `signoff run signoff/reconciler.toml --only lock,design,bench,mutants` |
| `make model` | both Murphi models (about 4 minutes, outside CI) |
| `make lint` | Verilator lint of the RTL |

Open items of the sign-off stand in `signoff/pending`, a row each with its figure and reason.

# Tavistock-XDR cross-domain cycle reconciler

The reconciler takes cross-domain net updates from four board links on link_clk, places each value in the edge slot of its
destination clock domain, and releases the slots to two fabric ports in the order of the hyperperiod's edge instants, so that
emulation runs are deterministic. It is one flat block, `reconciler`, in ASAP7, with core_clk at 850 MHz at SS 0.63 V 100 C
and 18 SRAM macros (four lane FIFOs, four calendar banks, eight value banks, two egress staging buffers). Its function, floorplan
and clocking are in `doc/specification.rst`, and what is seen at the pins and registers in `doc/interface.rst`.

![Routed reconciler, release 1.2 (run 20; run 21 drew it again byte for byte): M3 (blue) and M4 (pink) wiring, macros hatched](runs/routed_release12.png)

**Release 1.2 (commit c54274f) is the block as signed off.** Its own `make signoff` on a clean checkout ends both its
configurations in **SIGNOFF PASS** with every own check passing (flow run 21). Release 1.3 changes the grant allowance
so that the latency limit holds when the grant comes just before the update. Its RTL, bench, model and review have
landed and meet the limit in simulation, but its ECO on release 1.2's database has not been routed to the end yet
(runs/eco_release13.rst). Release 1.3 is therefore not signed off. `make signoff` now runs release 1.3's ECO after
releases 1.1 and 1.2, and that route has not yet been seen to end.

## Targets and results

Release 1.2's figures come from flow run 20 at commit 65efaa1, which run 21 at commit c54274f gave again. Release 1.3's
come from its RTL and bench (the RTL of the commit that changed this line) and from ECO run 27 in run 20's build folder;
it has no routed layout yet.

| Target | Specification | Release 1.2 (runs 20 and 21) | Release 1.3 | Source |
|---|---|---|---|---|
| Throughput | 2 updates per core cycle sustained | 2.000 | 2.000 | sign-off bench, workload run |
| Latency, last flit at the pins to the word at a fabric port | at most 18 core cycles | 16; 20 to 21 with the grant sampled 0 to 2 cycles before the value flit (open) | 16; 17 to 18 at every grant offset and with the next instant's grant; 19 to 21 when the grant also opens 1 to 3 empty instants (open) | sign-off bench, latency run; `make latency-grant`, `make release13-latency-grant` |
| Cells | about 50,000 (estimate) | 94,493 synthesized, 102,485 placed and routed; the planned size is corrected to about 94,000 in the specification (Cells and thresholds) | not routed; the edit adds 6,227 cells and removes 492 (run 27) | sign-off size and placement |
| Setup at SS, func | closed | +7.8 ps (run 12 had +11.3 ps) | +5.8 ps on estimated wires after the ECO's repair (run 27), not routed | sign-off slack; ECO repair report |
| Hold, func | closed at SS and FF | +37.7 ps at SS, +8.0 ps at FF | not routed | sign-off slack |
| Shift mode | closed | setup +5.22 ns at SS; hold +26.3 ps at SS (run 12: +38.4) and +8.0 ps at FF | not routed | sign-off slack |
| core_clk insertion, from the corner pin | at most 350 ps | 327.5 ps at SS, 261.5 at TT, 229.4 at FF (release 1.0: 389.2 ps at SS, a miss) | not routed | `make eco-clock-report` |
| core_clk skew | at most 80 ps | 56.5 ps at SS, 51.0 at TT, 52.0 at FF | not routed | as above |
| link_clk insertion and skew | at most 350 ps, 80 ps | 138.0 ps and 23.5 ps at SS | not routed | as above |
| Clock-pin slew (kit) | at most 60 ps at TT | 36.4 ps worst (run 12: 24.3), 0 of 16,323 pins over | not routed | sign-off clocks |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port | 0 pins over (worst slew 283.9 ps at FF, 283.1 at SS), every port buffered | not routed | sign-off electrical |
| Gate enables against the gates' clock arrival | met at SS | met, at least 496.8 ps of slack (release gate) | not routed | `make eco-enable-timing` |
| core_clk flops behind regional gates | at least 85% | 98.9% (15,530 of 15,700) | not routed | `make eco-gated-share` |
| Utilization | 52% | 51.1% (51.6% by sign-off's count with taps) | not routed | `make eco-outline-check` |
| Outline | die at most 47,500 um2 | 47,374 um2 (die 209.63 x 225.99 um, core 205.31 x 221.67 um) | unchanged by the ECO | sign-off goals and frozen |
| Aspect | 1.0 to 1.3 | 1.080 | 1.080 | outline check |
| SLVT share | at most 28% of cells | 5.0% (5,129 of 102,485), every clock cell among them | not routed | outline check |
| Signal layers | M1 to M7 | M2 to M7 routed, the clock tree's own nets on M6 and M7, none above M7 | not routed | sign-off routing |
| Static IR drop | at most 3% per rail | 2.51% (17.6 mV) on VDD, 2.46% on VSS, at 93.1 mW on the workload run | not routed | sign-off ir and power |
| DRC, LVS, routing | clean | pass | not routed | sign-off |
| Equivalence | netlist equals the RTL | pass; not a full proof: 2 of 51,493 compare points (u_release.u_pick.next_count[16] and [6]) rest on 20,000 random cycles (release 1.1: 1 of 51,466, next_count[16]) | not routed | sign-off equiv and rtl |
| Scan chains | eight, flush through each | all eight pass (2,615 to 2,623 flops on the core chains, 485 on link_clk, 138 on cfg_clk) | not routed | `make eco-scan-flush` |
| Four-state reset | no control output unknown | passes on the patched RTL, all three cases | not run | `make eco-reset-xcheck` |
| Credit limit under the crossing model | the link side holds only a value that CREDIT_LIMIT has held | 8 seeds pass: 4,800 reloads and 10,368 stepped writes, 0 mixed loads | not run (release 1.3 does not touch the credit path) | `make limit-crossing` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 93.3% and 95.0% | 100% and 100% (1,105 lines, 439 branches); 93.3% and 95.0% | sign-off coverage and mutants |
| ECO size | the patch's own size | cells added 129 (at most 254), removed 39, resized 0, moved 0; nets rerouted 325 (at most 462) | edit: 6,227 cells added, 492 removed, no start cell moved or resized; ceilings 12,454 cells and 17,316 nets | sign-off frozen and goals |

## Releases

| Release | Commit | Runs | Change | Result |
|---|---|---|---|---|
| 1.0 | c673189 | 13 | the first layout | SIGNOFF PASS, but core_clk insertion 389.2 ps at SS over the 350 ps limit |
| 1.1 | 019d063 | 17, 18 | core_clk tree rebuilt; views written without the inputs' driving cell | SIGNOFF PASS (28 checks, 29 with the release bars), every own check, insertion 327.5 ps (runs/clock_release11.rst) |
| 1.2 | c54274f | 20, 21 | a CREDIT_LIMIT write just before a core reset fixed by a functional ECO on release 1.1's database | SIGNOFF PASS in both configurations from a clean checkout, 30 checks with the release bars (runs/eco_release12.rst) |
| 1.3 | not declared | 22 to 27 | the grant allowance, so that the latency limit holds behind a grant that comes just before the update | RTL, bench, model and review landed; the ECO is not yet routed to the end (runs/eco_release13.rst) |

## Done and open

Done: the specification and interface, the review tables, the two Murphi models (`make model`), the RTL at full size
with DOMAINS set to 12 from the cell count, the self-checking testbench with its reference model, coverage of 100% of
lines and branches with three exclusions, the crossing list, the constraints for func and shift, and the flow from
synthesis to GDS with scan, the script-built clock tree, repair at SS and FF, a three-round timing ECO, extraction and
the hand-off views (`doc/integration.rst`). The own checks (scan flush, four-state reset, credit-limit crossing model,
insertion and skew with the trunk report, gate enables, gated share, outline) each fail on a bad input (`make
<check>-fault`). Release 1.2's credit limit fix is a functional ECO with its own stages, configuration and checks.

Done for release 1.3: the allowance rule through the pipeline model (rule 5 in Specification, Release and grant; four
fault variants, one for each of its conditions); a review with no part in it (Design review, Grant allowance for
release 1.3, G1 to G4, each with its fix and test); Interface (Time, Time grant, Performance at the ports) and the
specification rewritten for it; the patch (`eco/rtl13.patch`) and the bench's patch (`eco/tb13.patch`), in which the
limit applies in every latency row, the latency run also takes the grant rows and the run-restart test, and which fail
on release 1.2's RTL (`make release13-latency-grant-release12`); sign-off's lock, design, bench, coverage and mutants
on the patched RTL; the ECO's stages for release 1.3 (`make release13-eco-final`), stacked on release 1.2's database,
with a repair that gives start cells their masters back; its configuration `signoff/reconciler_eco13.toml`, with the
frozen list written by `flow/eco_except.py` and ceilings from the edit's size.

Open (the sign-off open items stand in `signoff/pending` with their figures):
- Release 1.3's ECO is not yet routed to the end. The first patches were too large for the lanes' area (x 40 to 100
  um, y 160 to 200 um): their global routes did not converge (runs 24 to 26). Run 27, the committed RTL, adds 36% fewer
  cells, its func repair meets setup at SS on estimated wires (+5.8 ps), and its global route ended at once, but its
  detailed route was still running when this README was written (25,126 violations after the first pass, 8,391 after
  the first repair iteration). Until it routes and signs off, release 1.3 has no
  layout figure, sign-off result, views or own checks on a database, and the latency limit stays open in
  signoff/pending (latency_unsettled_grant).
- The release moves through at most one instant a cycle, so a grant that also opens empty instants ahead of the update's
  adds a cycle for each: 19 to 21 cycles with 1 to 3 such instants (latency_crossed_instants).
- Three of the four bench cases that the model's early-allowance traces call for (Protocol models, Testbench cases)
  are not in the bench yet; the fourth is latency_grant's row with the next instant's grant.
- Mutant survivors, the same three on every release's RTL (Design review, Mutant survivors). A fault in the lane's own
  compare for the quotient's last bit pair 3, tried by hand, passes the bench because it costs at most the cycle that
  the cross3 rows allow.
- The DRT-1231 retry of the ECO's route has run only on a stand-in edit with a simulated router message.
- Below the minimum core reset length inside a link reset, release 1.2's patched RTL can still load a value that the
  copy never held (Design review, Credit limit fix for release 1.2, L4). Interface's minimum lengths exclude the case.
- A calendar with a zero delta is now excluded by Interface (Time); release 1.2 and 1.3 both fail on one (Design
  review, G3).
- Three figures pass but fall short of release 1.0's: setup at SS +7.8 ps (+11.3 in run 12), hold in shift at SS +26.3
  ps (+38.4) and clock-pin slew 36.4 ps at TT (24.3). The leaf fix for the last is known (22.5 ps in run 19) and waits
  for an ECO route that survives DRT-1231 (runs/clock_release11.rst).
- The flow repeats at a fixed thread count only nearly (run 18 mirrored one instance more than run 15 in a repair).

## Building and testing

Tools: the `signoff` command of this machine (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA, KLayout,
Verilator, Icarus Verilog, and rumur for the models, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: the eco sources of releases 1.2 and 1.3, then sign-off of lock (not applicable where no lock is found beside the checkout), design, bench, coverage and mutants for the three configurations side by side; the flow through placement; early sign-off on the placed database; the floorplan check; the gated-flop share. `.ci/run` calls it (18 minutes 56 seconds on 87dd6bc, 17 minutes 23 seconds on c7002ba; 16 to 21 minutes on 50a4b1a, 119cba5 and 530935c with two configurations one after another) |
| `make signoff` | every stage to GDS, `signoff run signoff/reconciler.toml --record`, the views and the own checks of release 1.1; release 1.2's ECO, its sign-off, views and own checks; then the same for release 1.3. 3 hours 46 minutes for releases 1.1 and 1.2 in run 21 (clean checkout; 22 GB at the peak). Fails on any miss; release 1.3's route has not yet been seen to end |
| `make place`, `cts`, `grt`, `route`, `eco`, `final` | the flow up to that stage into `build/reconciler/`, each stage redone only when its inputs' content changes |
| `make views` | abstract LEF, netlist, SPEF, SDC, GDS and a Liberty timing model at SS, TT and FF in `build/reconciler/views/` |
| `make release-check` | `signoff run signoff/reconciler.toml --release` on the database that `make signoff` built, into `build/signoff_release/` |
| `make eco-final`, `eco-views`, `eco-release-check`, `eco-own-checks` | release 1.2: the patched RTL and bench in `build/eco/src/`, the ECO on `build/reconciler/8_final.odb` into `build/eco/` (about 45 minutes in run 20), its views, `signoff run --release` on its configuration, and its own checks (`eco-scan-flush`, `eco-reset-xcheck`, `limit-crossing`, `latency-grant`, `latency-seed50`, `eco-clock-report`, `eco-trunk-compare`, `eco-enable-timing`, `eco-outline-check`, `eco-gated-share`) |
| `make release13-TARGET` | the same targets for release 1.3 (`release13-eco-final`, `release13-eco-views`, `release13-eco-own-checks`, `eco13-release-check`), in `build/eco13/` on release 1.2's database; `release13-latency-grant` and `release13-latency-grant-release12` need only the sources |
| `make scan-flush`, `reset-xcheck`, `clock-report`, `enable-timing`, `outline-check`, `gated-share-final` | release 1.1's own checks of the final layout and RTL; each has a `-fault` target that shows it failing on a bad input |
| `make bench` | `signoff run signoff/reconciler.toml --only lock,design,bench,mutants` |
| `make model`, `model-faults` | both Murphi models (2 minutes 43 seconds, outside CI), and the eight variants that must fail (16 minutes) |
| `make lint` | Verilator lint of the RTL |

Open items of the sign-off stand in `signoff/pending`, a row each with its figure and reason.

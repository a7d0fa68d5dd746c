# Tavistock-XDR cross-domain cycle reconciler

The reconciler takes cross-domain net updates from four board links on link_clk, places each value in the edge slot of its
destination clock domain, and releases the slots to two fabric ports in the order of the hyperperiod's edge instants, so that
emulation runs are deterministic. It is one flat block, `reconciler`, in ASAP7, with core_clk at 850 MHz at SS 0.63 V 100 C
and 18 SRAM macros (four lane FIFOs, four calendar banks, eight value banks, two egress staging buffers). Its function, floorplan
and clocking are in `doc/specification.rst`, and what is seen at the pins and registers in `doc/interface.rst`.

![Routed reconciler, release 2.4 (flow run 33): M3 (blue) and M4 (pink) wiring, macros hatched](runs/routed_release24.png)

**Release 2.4 is not signed off.** Release 2.1 (run 30, commit 5897998) is the block last signed off. Flow run 33,
`make signoff` from synthesis on a clean checkout of commit 413e173 (RTL of fd09424), is the last finished layout of
release 2.4: it ends its `signoff run` in **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults
and record not applicable), with setup and hold closed in both modes at every corner, and the views were written, but
two of the project's own checks fail on it: `clock-report` on core_clk's insertion at SS (352.1 ps against 350) and
`outline-check` on the utilization (59.4% against the specification's 52%). The flow has since been changed for both
causes (fractional-drive cells in the mapping, smaller first cells on the tree's early gates and lines) and has gained
a pin-spacing ECO stage. Flow run 34 laid release 2.4 out with it from synthesis but did not finish: on its routed
slew-stage database the insertion at SS is 334.3 ps and the utilization 54.8%, still above 52%, and that database
still holds one routing marker and one setup path at -27.9 ps at SS (runs/release24_run34.rst). Both items stay in
`signoff/pending`.

## Targets and results

The layout and sign-off figures come from flow run 33 (release 2.4, commit 413e173), the last finished layout, and the
bench tests are on its RTL, which is that of fd09424. Run 34's figures on its unfinished database are in the insertion
and utilization rows. Release 2.1 (run 30, commit 5897998), the block last signed off, is given for comparison.

| Target | Specification | Release 2.4 (run 33) | Release 2.1 (run 30) | Source |
|---|---|---|---|---|
| Throughput, drain of full slots with the links feeding later slots and each instant granted once its updates are at the pins | 2 updates per core cycle sustained; one word a cycle from one bank | 2.000 (48 cycles an instant, 64 at DOMAINS 16), also with a late first grant; one bank 1.000, also with a repeated grant and with the first grant 8 to 333 cycles behind the feed; two banks with the first grant 40 to 284 cycles behind, every instant in its due cycles; 1,000 empty instants behind waiting heads in 1,014 cycles (1,013 without a head) | 1.560 to 1.575 (60 to 65 cycles an instant); one bank 0.410 (39 cycles an instant); the empty instants in 10,005 cycles | `make throughput`, `throughput-late`, `throughput-release21`, `throughput-late-release22`, `throughput-late-release23` |
| Latency, last flit at the pins to the word at a fabric port | at most 18 core cycles | 16; 15 to 17 at every grant offset and launch phase, 15 to 18 across up to three empty instants, at most one of them above the timestamp; 19 to 20 beyond that (open) | the same | sign-off bench; `make latency-phase`, `latency-crossing` |
| Words behind a waiting head, out of order or after a run start | each at its own edge (Interface, Links) | cases A to F and the run-start cases land every word (8 seeds); one on an edge that the release must leave is dropped as late and counted (open) | cases A to E land every word | `make head-order`, `head-order-own-domain`, `run-start-head`, `model-order-restart` |
| STATUS after a run start | instant 0 before and after the release enters instant 0 (Interface, Runs) | instant 0 in every read, after power-up, after a stop and after a core reset in a run (8 seeds, DOMAINS 12 and 16, commit 6c71f4e) | not run | `make run-start-status` |
| Cells | about 50,000 (estimate) | 120,150 synthesized, 132,333 placed and routed | 104,599 synthesized, 113,105 placed and routed | sign-off size and placement |
| Setup at SS, func | closed | +5.3 ps (TT +136.3, FF +207.3) | +7.7 ps | sign-off slack |
| Hold, func | closed at SS and FF | +35.8 ps at SS, +18.5 at TT, +1.9 at FF | +35.3 ps at SS, +8.1 ps at FF | sign-off slack |
| Shift mode | closed | setup +5.21 ns at SS; hold +32.9 ps at SS, +16.8 at TT, +0.98 at FF | setup +5.16 ns at SS; hold +13.6 ps at SS, +2.3 ps at FF | sign-off slack |
| core_clk insertion, from the corner pin | at most 350 ps | **352.1 ps at SS (open)**, 287.9 at TT, 255.5 at FF; run 34's routed slew-stage database (not finished): 334.3 ps at SS, 273.5 at TT, 242.6 at FF, skew at most 71.7 ps | 330.0 ps at SS, 268.1 at TT, 237.2 at FF | `make clock-report` |
| core_clk skew | at most 80 ps | 57.2 ps at SS, 62.8 at TT, 67.2 at FF | 46.7 ps at SS, 49.1 at TT, 54.3 at FF | as above |
| link_clk insertion and skew | at most 350 ps, 80 ps | 135.0 ps and 17.9 ps at SS | 136.9 ps and 21.2 ps at SS | as above |
| Clock-pin slew (kit) | at most 60 ps at TT | 43.6 ps worst | 43.7 ps worst | sign-off clocks |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port | 0 pins over (the slew stage found none), every port buffered | the same | sign-off electrical |
| Gate enables against the gates' clock arrival | met at SS | met, at least 502.0 ps of slack (pair 3 gate) | met, at least 501.0 ps of slack (pair 3 gate) | `make enable-timing` |
| core_clk flops behind regional gates | at least 85% | 99.1% (18,627 of 18,797) | 99.0% (16,563 of 16,733) | `make gated-share-final` |
| Utilization | 52% | **59.4% (open)** (59.9% by sign-off's count with taps; 58.1% at placement); run 34's routed slew-stage database (not finished): **54.8% (open)**, 53.0% at placement | 53.7% (54.2% by sign-off's count) | `make outline-check`, sign-off placement |
| Outline | die at most 47,500 um2 | 47,492 um2 (die 209.90 x 226.26 um, core 205.58 x 221.94 um) | the same | sign-off goals |
| Aspect | 1.0 to 1.3 | 1.080 | 1.080 | outline check |
| SLVT share | at most 28% of cells | 5.7% (7,609 of 132,333) | 5.1% (5,724 of 113,105) | outline check |
| Macro placement | from the data flow (Specification, Floorplan) | every macro's pins face its channel, staging in R0 | the same | `make floorplan-check`, `floorplan-check-fault` |
| Signal layers | M1 to M7 | M2 to M7 routed, none above M7 | the same | sign-off routing |
| Static IR drop | at most 3% per rail | 2.57% (18.0 mV), at 97.1 mW on the workload run | 2.57% (18.0 mV) at 94.5 mW | sign-off ir and power |
| DRC, LVS, routing | clean | pass (0 DRC violations, LVS and routing pass) | pass | sign-off |
| Equivalence | netlist equals the RTL | pass; not a full proof: 2 of 61,212 compare points (u_release.u_pick.next_count[1] and [11]) rest on 20,000 random cycles | pass; 1 of 54,592 points on random cycles | sign-off equiv and rtl |
| Scan chains | eight, flush through each | all eight pass (3,133 flops on the first core chains) | all eight pass | `make scan-flush` |
| Four-state reset | no control output unknown | passes, all three cases | passes, all three cases | `make reset-xcheck` |
| Credit limit under the crossing model | the link side holds only a value that CREDIT_LIMIT has held | 8 seeds pass (the reloads and the reset steps) | 8 seeds pass | `make limit-crossing` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.6%; 90.0% and 90.0% with the extra bench (83.3% and 85.0% by the locked bench alone) | 100% and 100%; 86.7% and 95.0% | sign-off coverage and mutants |

## Releases

| Release | Commit | Runs | Change | Result |
|---|---|---|---|---|
| 1.0 | c673189 | 13 | the first layout | SIGNOFF PASS, but core_clk insertion 389.2 ps at SS over the 350 ps limit |
| 1.1 | 019d063 | 17, 18 | core_clk tree rebuilt; views written without the inputs' driving cell | SIGNOFF PASS (28 checks), every own check, insertion 327.5 ps (runs/clock_release11.rst) |
| 1.2 | c54274f | 20, 21 | a CREDIT_LIMIT write just before a core reset, fixed by a functional ECO on release 1.1's database | SIGNOFF PASS in both configurations from a clean checkout (runs/eco_release12.rst) |
| 1.3 | not delivered | 22 to 27 | the grant allowance as an ECO on release 1.2's database | never routed to the end; its RTL is part of release 2.0 (runs/eco_release13.rst) |
| 2.0 | 493431d | 28, 29 | the waiting head's bound, the early allowance's timestamp step and g_eff's per-lane compares, the mapper table's carry select, staging macros in R0 | SIGNOFF PASS (28 checks) on run 29, every own check passes (runs/release20.rst) |
| 2.1 | 878e25a | 30 | the waiting head's edge bound | SIGNOFF PASS (28 checks) on run 30, every own check passes (runs/release21.rst) |
| 2.2 | 4752836 (RTL only) | 31 | the waiting head's bound without its throughput cost | never laid out to the end (runs/release22.rst); its RTL is part of release 2.4 |
| 2.3 | 847c282 (RTL of ddb1cf1) | 32 | a run start ends the waiting head's bound; the lanes read ahead the headers behind the head | SIGNOFF FAIL on one shift hold endpoint (runs/release23.rst); its RTL is part of release 2.4 |
| 2.4 | 413e173 (RTL of fd09424) | 33 | the look-ahead runs at all times, so a first grant at any delay is answered at once; the flow reads the parasitics again after the SDC and keeps the clock wires through its ECO routes | SIGNOFF PASS (28 checks) on run 33; own checks fail on insertion at SS (352.1 ps) and utilization (59.4%) (runs/release24.rst) |
| 2.4 | 455a4a8 (flow; RTL of fd09424) | 34 | fractional-drive cells in the mapping; smaller first cells on the tree's early gates and lines; a pin-spacing ECO stage after the slew stage | not finished: the pin-spacing stage was still routing when the session ended; on the slew-stage database insertion 334.3 ps at SS, utilization 54.8%, SS setup -27.9 ps on one path (runs/release24_run34.rst) |

The ECO stages of releases 1.2 and 1.3 (`eco/`, `eco.mk`, `flow/eco_cones.py`, `flow/eco_edit.tcl`, `flow/eco_except.py`,
`flow/eco_final.tcl`, `flow/eco_route.tcl`, `signoff/reconciler_eco.toml`, `signoff/reconciler_eco13.toml`,
`signoff/coverage_eco.toml`, `tests/cases/latency_grant.sh`) are no longer part of the build or CI. They run at commit
5707030, where `make signoff` builds release 1.1 and both ECOs.

## Done and open

Done: the specification and interface, the review tables, the two Murphi models (`make model`, with the fault variants of
`make model-faults`), the RTL at full size with DOMAINS set to 12 from the cell count, the self-checking testbench with its
reference model and the project's own bench tests on a patched copy of it (`tests/`), coverage of 99.8% of lines and
99.6% of branches with three exclusions, the crossing list, the constraints for func and shift, and the flow from
synthesis to GDS with scan, the script-built clock tree, repair at SS and FF, timing ECO rounds in both modes and a slew
stage, extraction and the hand-off views (`doc/integration.rst`). The own checks (scan flush, four-state reset,
credit-limit crossing model, insertion and skew, gate enables, gated share, outline, floorplan) each fail on a bad input
(`make <check>-fault`).

The lanes' rule behind a head that waits beyond the window is in the RTL, in both models (21 fault variants fail) and
in the bench tests: the edge bound at the release's full rate, its end at a run start, and the look-ahead over the
FIFO's headers, which runs at all times and answers a grant once it has read every header below the grant's write
pointer (Specification, Release and grant, Waiting head). Each of its faults found so far has a bench test that the
release before the mend fails (`-release20`, `-release21`, `-release22`, `-release23` targets), and the look-ahead's
own cases run on one lane in `make lane-pass`, whose three mends each fail when undone (`make lane-pass-mutants`).
Reviews with no part in the designs worked cases through each change (Design review, Release 2.0 to 2.4). Release 2.4
is laid out once from synthesis by `make signoff` on a clean checkout and passes the sign-off command (run 33), but
not the own checks of insertion and utilization, so it is not signed off.

Open (the sign-off open items stand in `signoff/pending` with their figures):
- core_clk's insertion at SS is 352.1 ps on run 33's final database against the 350 ps limit (`make clock-report` fails;
  clock_insertion). The tree stage now gives a regional gate whose sinks all clock 10 ps or more ahead of the latest an
  ICGx5, and such a line (20 ps) a BUFx12 first cell, so that the root and the ingress gate drive less (Specification,
  Tree). On run 34's routed and extracted slew-stage database `make clock-report`'s script gives 334.3 ps at SS, 273.5
  at TT and 242.6 at FF, with skew at most 71.7 ps, but run 34 did not reach a final database, so no finished layout
  shows it yet.
- Utilization: 59.4% on run 33's final database against the specification's 52%. With the kit's xp5, xp67 and x1p5
  drives in the mapping (xp33 and xp25 stay out), release 2.4 synthesizes to 13,208 um2 of cells against 15,346, and
  run 34 gives 53.0% at placement and 54.8% on its routed slew-stage database, which `make outline-check` (band 49 to
  57%) and the floorplan check's window (49 to 55%, now held again in the landing checks) pass, but which is still
  above 52% (utilization). The die is held at its sign-off limit of 47,500 um2 and DOMAINS is at its minimum of 12. Of
  the cells, 7,078.6 um2 are the 19,420 scan flops and about 1,700 um2 buffers of the slew repair and the tree; a
  further cut needs a change of structure, such as clock gates in place of enable multiplexers, which is not made.
  The lock's die-area limit was derived from release 1.1's cell area and no longer leaves room for 52%; no locked
  limit was changed.
- Run 34 stopped in its pin-spacing stage, which clears an M1 spacing marker between two abutting cells' pins that its
  routes kept; the stage's route had stopped once with DRT-1231 on an untouched flop's pin and was in its second
  attempt. Its slew-stage database also misses setup at SS by 27.9 ps on one ingress path, since the slew stage routes
  every signal net again after the last timing round. `make signoff` at 455a4a8 has therefore not been run to the end.
- The latency limit holds when a grant sampled just before the value flit opens at most three empty instants below the
  update's instant, at most one of them above its timestamp. With four empty instants an update takes up to 19 cycles
  and with five up to 20, and with two or three of three above its timestamp up to 19 and 20 (`make latency-crossing`
  fails on these rows; latency_crossed_instants). The release enters one instant a cycle, since every instant closes
  with a beat on each port.
- Behind a head that waits beyond the window, an update with a lower timestamp (after a run start that came while the
  head waited, or an order error) is dropped as late, and counted, when it lands on an edge that the release must leave
  to bring the head into the window, or below it (`make model-order-restart`; waiting_head_order). The lane reads its
  FIFO in order, so the update cannot be read before the head maps. Every other word behind the head lands on its edge
  (`make head-order`, `make head-order-own-domain`, `make run-start-head`).
- Five of sign-off's mutants survive its benches on release 2.4's RTL (27 of 30 and 18 of 20 caught with the extra
  bench, 25 and 17 by the locked bench alone, which is what binds at a release). `make limit-crossing-toggle-mutant`
  kills one of them; `make throughput-mutant`, which killed the full allowance's pass term on release 2.2's RTL, no
  longer fails on it and is a listed miss; the other three are reasoned only (Design review, Mutant survivors;
  mutant_survivors).
- The locked bench's resets test, run by hand with `+seed=11` (sign-off runs it with its default seed), fails at its
  check of a flit in the link cycle after the first credit of a link reset. The first credit comes 11.4 ns after the
  reset ends, inside Interface (Resets). The bench's own sender holds the update back because it lands 17 edges ahead,
  beyond the window, which happens when every link queue is empty at the reset and the flush grant is not capped. Of
  seeds 1 to 40, exactly the eight with empty queues (11, 14, 16, 17, 22, 25, 30, 37) fail, and with the flush grant
  capped 12 instants ahead in a private copy of the bench all 40 pass. The bench is locked, so the case stays as a
  stimulus limit of the bench, and the RTL is not changed for it.
- The traces of the fault variants that the models gained for releases 2.2 and 2.3 have no testbench case yet, and the
  models restart a run on the same plan only, so they do not show why a run start must end the bound. The models were
  not changed or run again for release 2.4's look-ahead pass, whose L can only be lower than theirs (Protocol models).
- Below the minimum core reset length inside a link reset, the credit-limit copy can still load a value that it never
  held (Design review, Credit limit fix for release 1.2, L4). Interface's minimum lengths exclude the case.
- The flow repeats at a fixed thread count only nearly (run 18 mirrored one instance more than run 15 in a repair).
- `make release-check` was not run; it fails on the open items by design.

## Building and testing

Tools: the `signoff` command of this machine (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA, KLayout,
Verilator, Icarus Verilog, and rumur for the models, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: the extra bench against its patch; sign-off of lock (not applicable where no lock is found beside the checkout), design, bench, coverage and mutants, with the extra bench, beside `make head-order head-order-own-domain latency-phase edge-carry early-cases throughput run-start-head run-start-status throughput-late scan-window lane-pass`; the flow through placement; early sign-off on the placed database; the floorplan check with its utilization window, and its fault; the gated-flop share. `.ci/run` calls it (8 of 8 in 23 minutes on 498f086 and in 26 minutes on 455a4a8, with an empty HOME on a clean clone, the floorplan check's window passing at 53.5%; sign-off's mutants there passed as on 6c71f4e, 27 of 30 and 18 of 20 with the extra bench) |
| `make signoff` | every stage to GDS, `signoff run signoff/reconciler.toml --record`, the views and the own checks (`own-checks`). Fails on any miss. On a clean checkout of 498f086 (run 34) it reached the end of the slew stage after about 4 hours 35 minutes and was continued at later commits into the pin-spacing stage, which did not finish (runs/release24_run34.rst); on a clean checkout of 413e173 (run 33, release 2.4) it ended in SIGNOFF PASS, wrote the views, and failed `clock-report` and `outline-check` in 3 hours 37 minutes; on a clean checkout of 5897998 it passed in 2 hours 29 minutes (run 30) |
| `make place`, `cts`, `grt`, `route`, `eco`, `final` | the flow up to that stage into `build/reconciler/`, each stage redone only when its inputs' content changes |
| `make views` | abstract LEF, netlist, SPEF, SDC, GDS and a Liberty timing model at SS, TT and FF in `build/reconciler/views/` |
| `make release-check` | `signoff run signoff/reconciler.toml --release` on the database that `make signoff` built, into `build/signoff_release/` |
| `make own-checks` | `scan-flush`, `reset-xcheck`, `limit-crossing`, `head-order`, `head-order-own-domain`, `latency-phase`, `edge-carry`, `early-cases`, `throughput`, `run-start-head`, `run-start-status`, `throughput-late`, `scan-window`, `lane-pass`, `clock-report`, `enable-timing`, `outline-check`, `gated-share-final`; each layout and RTL check has a `-fault` target that shows it failing on a bad input (run 33's `make signoff` ran all of them at commit 413e173 but `run-start-status`, which came later and ran in the landing checks on 6c71f4e) |
| `make head-order`, `head-order-own-domain`, `latency-phase` | the patched bench's head-order cases A, B and F, and C to E (8 seeds each), and the latency at every grant offset and launch phase (16 seeds of 128 trials a row); `head-order-release12` and `latency-phase-release12` pass only if release 1.2 fails them, and `head-order-release20` only if release 2.0 fails cases C and D |
| `make early-cases`, `early-cases-mutant` | the three early-allowance cases of the models' traces (8 seeds), and each failing on its own lane mutant |
| `make throughput`, `throughput-late`, `throughput-release21`, `throughput-late-release22`, `throughput-late-release23` | the full-slot drain, the one-bank drain and 1,000 empty instants behind waiting heads, and the drains with a late first grant (also with the previous run's grant repeated, and with the first grant 8 to 333 cycles behind the feed in one bank and 40 to 284 in two), at DOMAINS 12 and 16 (8 seeds); the same passing only if release 2.1's, 2.2's or 2.3's RTL fails them |
| `make run-start-head`, `run-start-head-release22` | a run start under a waiting head with a new plan (PERIOD[0] 100, 50 and 20), every word behind the head on its edge (8 seeds, DOMAINS 12 and 16); the same passing only if release 2.2's RTL fails it |
| `make run-start-status`, `run-start-status-mutant` | STATUS read three times before and once after the release enters instant 0, following a run start after power-up, after a stop and after a core reset in a run (8 seeds, DOMAINS 12 and 16); the same test failing at DOMAINS 12, after the stop and after the core reset in every seed (`runs/run_start_status.rst`), when the calendar keeps the next instants' indices across a reset or run start |
| `make scan-window`, `scan-window-release23a` | every look-ahead read of 32 bench runs within the FIFO's unread, written entries, and every answer at or below the pair's grant less one and every unread header below its pointer; reads outside the window failing on the RTL of e561603 |
| `make lane-pass`, `lane-pass-mutants` | the look-ahead pass on one lane in three built cases and eight random runs, and each of its three mends undone failing its case |
| `make extra-bench`, `extra-bench-check` | writes `tests/reconciler_extra_tb.sv`, the sign-off extra bench cut from the patched bench without its probes of RTL names, and checks that the committed copy is current |
| `make throughput-mutant`, `head-order-lookahead-mutant` | the one-bank drain on sign-off's surviving mutant of the full allowance under a bound (fails since release 2.3, a listed miss), and head-order case F failing on the look-ahead with its FIFO reads ignored |
| `make latency-crossing` | the latency rows beyond three empty instants; fails (listed in `signoff/pending`) |
| `make latency-phase-mutant`, `edge-carry-mutant`, `limit-crossing-toggle-mutant` | the project's tests that kill three of sign-off's surviving mutants |
| `make floorplan-check`, `floorplan-check-fault` | the floorplan, macro and pin-side check on the placed database, and the same check failing on staging macros turned east |
| `make bench` | `signoff run signoff/reconciler.toml --only lock,design,bench,mutants` |
| `make model`, `model-faults`, `model-order-restart` | both Murphi models in four runs, two at a time on 6 threads each (6 minutes 43 seconds with builds on a shared machine), the 21 variants that must fail, and the late drop behind a restarted head that the specification lists; outside CI |
| `make lint` | Verilator lint of the RTL |

Open items of the sign-off stand in `signoff/pending`, a row each with its figure and reason.

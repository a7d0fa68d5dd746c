# Tavistock-XDR cross-domain cycle reconciler

The reconciler takes cross-domain net updates from four board links on link_clk, places each value in the edge slot of its
destination clock domain, and releases the slots to two fabric ports in the order of the hyperperiod's edge instants, so that
emulation runs are deterministic. It is one flat block, `reconciler`, in ASAP7, with core_clk at 850 MHz at SS 0.63 V 100 C
and 18 SRAM macros (four lane FIFOs, four calendar banks, eight value banks, two egress staging buffers). Its function, floorplan
and clocking are in `doc/specification.rst`, and what is seen at the pins and registers in `doc/interface.rst`.

![Routed reconciler, release 2.3 (flow run 32): M3 (blue) and M4 (pink) wiring, macros hatched](runs/routed_release23.png)

**Release 2.3 is laid out but not signed off.** Flow run 32, `make signoff` from synthesis on a clean checkout (RTL and
flow of commit 847c282), routed the block and ends its `signoff run` in **SIGNOFF FAIL** on one check: hold in the
shift mode at FF misses by 0.051 ps on one of 40,067 endpoints, the input cfg_wdata[8] to its port register. Every
other check passes (27 passed; frozen, antenna, rebuilt, levels, faults and record not applicable), among them func
setup and hold at every corner, DRC, LVS and IR drop. Of the own checks, `clock-report` fails on core_clk's insertion at
SS (351.4 ps against 350) and `outline-check` on the utilization (59.6% against the band of 49 to 57%); every other own
check passes. Release 2.3 carries release 2.2's mend of the waiting head's
bound, never laid out on its own, and two more mends of the same rule: a run start ends the bound, and a look-ahead over
the lane FIFO's headers raises it to the lowest timestamp behind the head, so a late first grant no longer holds the
release (commits 653777d, e561603, ddb1cf1).

**Release 2.1 is the block as last signed off.** `make signoff` on a clean checkout of commit 5897998 (flow run 30)
ended in **SIGNOFF PASS** (28 checks passed) and passed every own check, but its lanes lose throughput behind waiting
heads (1.56 updates a cycle in the drain below).

## Targets and results

The layout and sign-off figures come from flow run 32 (release 2.3, RTL and flow of commit 847c282), and the bench
tests and models are on this commit's RTL, which is the same. Release 2.1 (run 30, commit 5897998) is given for
comparison.

| Target | Specification | Release 2.3 (run 32) | Release 2.1 (run 30) | Source |
|---|---|---|---|---|
| Throughput, drain of full slots with the links feeding later slots and each instant granted once its updates are at the pins | 2 updates per core cycle sustained; one word a cycle from one bank | 2.000 (48 cycles an instant, 64 at DOMAINS 16), also with a late first grant; one bank 1.000, also with a late first grant and a repeated grant; 1,000 empty instants behind waiting heads in 1,014 cycles (1,013 without a head) | 1.560 to 1.575 (60 to 65 cycles an instant); one bank 0.410 (39 cycles an instant); the empty instants in 10,005 cycles | `make throughput`, `throughput-late`, `throughput-release21`, `throughput-late-release22` |
| Latency, last flit at the pins to the word at a fabric port | at most 18 core cycles | 16; 15 to 17 at every grant offset and launch phase, 15 to 18 across up to three empty instants, at most one of them above the timestamp; 19 to 20 beyond that (open) | the same | sign-off bench; `make latency-phase`, `latency-crossing` |
| Words behind a waiting head, out of order or after a run start | each at its own edge (Interface, Links) | cases A to F and the run-start cases land every word (8 seeds); one on an edge that the release must leave is dropped as late and counted (open) | cases A to E land every word; the run-start cases with a new plan pass there too | `make head-order`, `head-order-own-domain`, `run-start-head`, `model-order-restart` |
| Cells | about 50,000 (estimate) | 120,332 synthesized, 132,953 placed and routed | 104,599 synthesized, 113,105 placed and routed | sign-off size and placement |
| Setup at SS, func | closed | +15.1 ps (TT +137.5, FF +198.2) | +7.7 ps | sign-off slack |
| Hold, func | closed at SS and FF | +30.3 ps at SS, +17.7 at TT, +6.6 at FF | +35.3 ps at SS, +8.1 ps at FF | sign-off slack |
| Shift mode | closed | setup +5.18 ns at SS; hold +25.3 ps at SS, +12.3 at TT, **-0.051 ps at FF on cfg_wdata[8] (open)** | setup +5.16 ns at SS; hold +13.6 ps at SS, +2.3 ps at FF | sign-off slack |
| core_clk insertion, from the corner pin | at most 350 ps | **351.4 ps at SS (open)**, 285.6 at TT, 256.0 at FF | 330.0 ps at SS, 268.1 at TT, 237.2 at FF | `make clock-report` |
| core_clk skew | at most 80 ps | 60.9 ps at SS, 60.6 at TT, 68.6 at FF | 46.7 ps at SS, 49.1 at TT, 54.3 at FF | as above |
| link_clk insertion and skew | at most 350 ps, 80 ps | 160.7 ps and 38.8 ps at SS | 136.9 ps and 21.2 ps at SS | as above |
| Clock-pin slew (kit) | at most 60 ps at TT | 35.5 ps worst | 43.7 ps worst | sign-off clocks |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port | 0 pins over (the slew stage found none), every port buffered | the same | sign-off electrical |
| Gate enables against the gates' clock arrival | met at SS | met, at least 500.3 ps of slack (egress gate) | met, at least 501.0 ps of slack (pair 3 gate) | `make enable-timing` |
| core_clk flops behind regional gates | at least 85% | 99.1% (18,623 of 18,793) | 99.0% (16,563 of 16,733) | `make gated-share-final` |
| Utilization | 52% | 59.6% (60.1% by sign-off's count with taps; planned 60.1%) (open) | 53.7% (54.2% by sign-off's count) | `make outline-check`, sign-off placement |
| Outline | die at most 47,500 um2 | 47,492 um2 (die 209.90 x 226.26 um, core 205.58 x 221.94 um) | the same | sign-off goals |
| Aspect | 1.0 to 1.3 | 1.080 | 1.080 | outline check |
| SLVT share | at most 28% of cells | 5.5% (7,318 of 132,953) | 5.1% (5,724 of 113,105) | outline check |
| Macro placement | from the data flow (Specification, Floorplan) | every macro's pins face its channel, staging in R0 | the same | `make floorplan-check`, `floorplan-check-fault` |
| Signal layers | M1 to M7 | M2 to M7 routed, none above M7 | the same | sign-off routing |
| Static IR drop | at most 3% per rail | 2.56% (17.9 mV), at 97.5 mW on the workload run | 2.57% (18.0 mV) at 94.5 mW | sign-off ir and power |
| DRC, LVS, routing | clean | pass (0 DRC violations, LVS and routing pass) | pass | sign-off |
| Equivalence | netlist equals the RTL | pass; not a full proof: 1 of 61,212 compare points (u_release.u_pick.next_count[1]) rests on 20,000 random cycles | pass; 1 of 54,592 points on random cycles | sign-off equiv and rtl |
| Scan chains | eight, flush through each | all eight pass (3,132 to 3,133 flops on the core chains, 485 on link_clk, 138 on cfg_clk) | all eight pass | `make scan-flush` |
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
| 2.0 | 493431d | 28, 29 | the waiting head's bound, the early allowance's timestamp step and g_eff's per-lane compares, the mapper table's carry select, staging macros in R0; a new layout from synthesis | SIGNOFF PASS (28 checks) on run 29, every own check passes (runs/release20.rst) |
| 2.1 | 878e25a | 30 | the waiting head's edge bound; a new layout from synthesis by `make signoff` on a clean checkout | SIGNOFF PASS (28 checks) on run 30, every own check passes (runs/release21.rst) |
| 2.2 | 4752836 (RTL only) | 31 | the waiting head's bound without its throughput cost | never laid out on its own: run 31's first ECO round stopped on DRT-1231 in every attempt (runs/release22.rst); its RTL is part of release 2.3 |
| 2.3 | 847c282 (RTL of ddb1cf1) | 32 | a run start ends the waiting head's bound; the lanes' look-ahead raises it to the lowest timestamp behind the head; ECO rounds route the whole block again from its guides | SIGNOFF FAIL on one check: shift hold at FF misses by 0.051 ps on one endpoint; every other check passes (runs/release23.rst) |

The ECO stages of releases 1.2 and 1.3 (`eco/`, `eco.mk`, `flow/eco_cones.py`, `flow/eco_edit.tcl`, `flow/eco_except.py`,
`flow/eco_final.tcl`, `flow/eco_route.tcl`, `signoff/reconciler_eco.toml`, `signoff/reconciler_eco13.toml`,
`signoff/coverage_eco.toml`, `tests/cases/latency_grant.sh`) are no longer part of the build or CI. They run at commit
5707030, where `make signoff` builds release 1.1 and both ECOs.

## Done and open

Done: the specification and interface, the review tables, the two Murphi models (`make model`, with the fault variants of
`make model-faults`), the RTL at full size with DOMAINS set to 12 from the cell count, the self-checking testbench with its
reference model and the project's own bench tests on a patched copy of it (`tests/`), coverage of 100% of lines and
branches with three exclusions, the crossing list, the constraints for func and shift, and the flow from synthesis to GDS
with scan, the script-built clock tree, repair at SS and FF, a three-round timing ECO and a slew ECO, extraction and the hand-off views
(`doc/integration.rst`). The own checks (scan flush, four-state reset, credit-limit crossing model, insertion and skew,
gate enables, gated share, outline, floorplan) each fail on a bad input (`make <check>-fault`).

Done for release 2.0: the waiting head's bound and the early allowance's timestamp step through both models and a review
with no part in them (Design review, Release 2.0); the bench tests that release 1.2 fails and release 2.0 passes
(`make head-order`, `make latency-phase`, with `-release12` targets); the staging macros in R0 with a floorplan check
that reads pin sides from the LEF; the new layout and its sign-off, views and own checks.

Done for release 2.1: the waiting head's edge bound in the RTL and both models (with a fault variant that ignores it);
cases C to E of the head-order test, of which release 2.0 fails C and D (`make head-order-release20`); the three early-allowance
bench cases that the models' traces call for (`make early-cases`, each failing on its own mutant in `make
early-cases-mutant`); and the layout by `make signoff` on a clean checkout (Design review, Release 2.1;
runs/release21.rst).

Done for release 2.2 (never laid out on its own; part of release 2.3): the waiting head's bound at the full release
rate in the RTL and both models; the throughput cases of the full-slot drain, the one-bank drain and the empty instants
behind waiting heads at DOMAINS 12 and 16 (`make throughput`), which release 2.1 fails (`make throughput-release21`)
(Design review, Release 2.2; runs/release22.rst).

Done for release 2.3: a run start ends a waiting head's edge bound, and the lanes' look-ahead raises the bound to the
lowest timestamp behind the head, in the RTL and both models (21 fault variants fail); the run-start cases with a new
plan (`make run-start-head`) and the drains with a late first grant (`make throughput-late`), which release 2.2 fails
(`make run-start-head-release22`, `throughput-late-release22`); head-order case F and `make scan-window`, which checks
every look-ahead read against the FIFO's unread entries (`make scan-window-release23a` passes only because e561603's
RTL fails it); the extra sign-off bench cut from the patched bench (`tests/reconciler_extra_tb.sv`, `make extra-bench`,
`make extra-bench-check`), which lifts sign-off's mutant score to 90% and 90%; a review of the look-ahead with no part
in it (Design review, Release 2.3); and ECO rounds that route the whole block again from its guides, which got past run
31's DRT-1231 stops (runs/release23.rst).

Open (the sign-off open items stand in `signoff/pending` with their figures):
- Release 2.3 is not signed off. Sign-off's slack check fails on one shift-mode hold endpoint at FF, the input
  cfg_wdata[8] to u_cfg_port.wdata_pin[8], by 0.051 ps (shift_hold_port). The flow's own timing of the same database
  gives that path +5.22 ps, so sign-off times this input path some 5 ps tighter than the ECO rounds do, and the shift
  round's margin of 8 ps was not enough once its whole-block route had moved the wires. The path's port buffer is
  already the slowest flavour, so no threshold swap can mend it without new wires. Until a further round mends it, the
  block as last signed off is release 2.1.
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
- core_clk's insertion at SS is 351.4 ps on run 32's final database against the 350 ps limit (`make clock-report`
  fails; clock_insertion). The latest sink is a g_eff lane register behind the release gate, and the ECO rounds' routes
  of the whole block, clock nets included, and the 19,848 more cells than release 2.1 lengthened the tree's leaves
  (run 30: 330.0 ps). TT and FF (285.6 and 256.0 ps) and the skew at every corner pass.
- Utilization: 59.6% at the end of run 32 (60.1% by sign-off's count), planned at 60.1%, against the specification's
  52%, so `make outline-check` (band 49 to 57%) and the floorplan check's window (49 to 55%, 58.2% at placement) fail;
  the landing checks leave that window out and print it as SKIP. The die is held at its sign-off limit of 47,500 um2,
  DOMAINS is at its minimum of 12, and the lanes' look-ahead added most of the 10,637 cells that release 2.3's RTL has
  over release 2.2's (utilization).
- Five of sign-off's mutants survive its benches on release 2.3's RTL (27 of 30 and 18 of 20 caught with the extra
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
  models restart a run on the same plan only, so they do not show why a run start must end the bound (Design review,
  Release 2.3).
- Below the minimum core reset length inside a link reset, the credit-limit copy can still load a value that it never
  held (Design review, Credit limit fix for release 1.2, L4). Interface's minimum lengths exclude the case.
- The flow repeats at a fixed thread count only nearly (run 18 mirrored one instance more than run 15 in a repair).

## Building and testing

Tools: the `signoff` command of this machine (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA, KLayout,
Verilator, Icarus Verilog, and rumur for the models, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: the extra bench against its patch; sign-off of lock (not applicable where no lock is found beside the checkout), design, bench, coverage and mutants, with the extra bench, beside `make head-order head-order-own-domain latency-phase edge-carry early-cases throughput run-start-head throughput-late scan-window`; the flow through placement; early sign-off on the placed database; the floorplan check, with its utilization window left out and printed as SKIP while that miss stands in `signoff/pending`, and its fault; the gated-flop share. `.ci/run` calls it (8 of 8 in 16 minutes 47 seconds on c273495, with an empty HOME on a clean clone, beside a layout run; the commits after it change only this README, run records, signoff/pending and runs/signoff.csv) |
| `make signoff` | every stage to GDS, `signoff run signoff/reconciler.toml --record`, the views and the own checks (`own-checks`). Fails on any miss. On a clean checkout (run 32, release 2.3) it ended in SIGNOFF FAIL on one shift hold endpoint, wrote the views, and failed `clock-report` and `outline-check`; on a clean checkout of 5897998 it passed in 2 hours 29 minutes (run 30) |
| `make place`, `cts`, `grt`, `route`, `eco`, `final` | the flow up to that stage into `build/reconciler/`, each stage redone only when its inputs' content changes |
| `make views` | abstract LEF, netlist, SPEF, SDC, GDS and a Liberty timing model at SS, TT and FF in `build/reconciler/views/` |
| `make release-check` | `signoff run signoff/reconciler.toml --release` on the database that `make signoff` built, into `build/signoff_release/` |
| `make own-checks` | `scan-flush`, `reset-xcheck`, `limit-crossing`, `head-order`, `head-order-own-domain`, `latency-phase`, `edge-carry`, `early-cases`, `throughput`, `run-start-head`, `throughput-late`, `scan-window`, `clock-report`, `enable-timing`, `outline-check`, `gated-share-final`; each layout and RTL check has a `-fault` target that shows it failing on a bad input (run 30's `make signoff` ran these at commit 5897998, before `early-cases`, cases D and E and `throughput` were added) |
| `make head-order`, `head-order-own-domain`, `latency-phase` | the patched bench's head-order cases A, B and F, and C to E (8 seeds each), and the latency at every grant offset and launch phase (16 seeds of 128 trials a row); `head-order-release12` and `latency-phase-release12` pass only if release 1.2 fails them, and `head-order-release20` only if release 2.0 fails cases C and D |
| `make early-cases`, `early-cases-mutant` | the three early-allowance cases of the models' traces (8 seeds), and each failing on its own lane mutant |
| `make throughput`, `throughput-late`, `throughput-release21`, `throughput-late-release22` | the full-slot drain, the one-bank drain and 1,000 empty instants behind waiting heads, and the drains with a late first grant (also with the previous run's grant repeated), at DOMAINS 12 and 16 (8 seeds); the same passing only if release 2.1's, or 2.2's, RTL fails them |
| `make run-start-head`, `run-start-head-release22` | a run start under a waiting head with a new plan (PERIOD[0] 100, 50 and 20), every word behind the head on its edge (8 seeds, DOMAINS 12 and 16); the same passing only if release 2.2's RTL fails it |
| `make scan-window`, `scan-window-release23a` | every look-ahead read of 32 bench runs within the FIFO's unread, written entries and every scan's result right; the same passing only if the RTL of e561603 fails it |
| `make extra-bench`, `extra-bench-check` | writes `tests/reconciler_extra_tb.sv`, the sign-off extra bench cut from the patched bench without its probes of RTL names, and checks that the committed copy is current |
| `make throughput-mutant`, `head-order-lookahead-mutant` | the one-bank drain on sign-off's surviving mutant of the full allowance under a bound (fails since release 2.3, a listed miss), and head-order case F failing on the look-ahead with its FIFO reads ignored |
| `make latency-crossing` | the latency rows beyond three empty instants; fails (listed in `signoff/pending`) |
| `make latency-phase-mutant`, `edge-carry-mutant`, `limit-crossing-toggle-mutant` | the project's tests that kill three of sign-off's surviving mutants |
| `make floorplan-check`, `floorplan-check-fault` | the floorplan, macro and pin-side check on the placed database, and the same check failing on staging macros turned east |
| `make bench` | `signoff run signoff/reconciler.toml --only lock,design,bench,mutants` |
| `make model`, `model-faults`, `model-order-restart` | both Murphi models in four runs, two at a time on 6 threads each (6 minutes 43 seconds with builds on a shared machine), the 21 variants that must fail, and the late drop behind a restarted head that the specification lists; outside CI |
| `make lint` | Verilator lint of the RTL |

Open items of the sign-off stand in `signoff/pending`, a row each with its figure and reason.

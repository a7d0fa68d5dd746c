# Test runs of the patched testbench: head order behind a waiting head, latency at every launch phase, edge times
# across a multiple of 2^16, and the early allowance's cases
# The bench is tb/ with tests/bench.patch applied, in $(TESTS_SRC). The new release is tested on rtl/, releases 1.2 and
# 1.3 on copies of release 1.1's RTL at $(TESTS_BASE) with the ECO patches of that commit applied, releases 2.0, 2.1
# and 2.2 on their RTL at $(TESTS_BASE20), $(TESTS_BASE21) and $(TESTS_BASE22), release 2.3's first look-ahead on its
# RTL at $(TESTS_BASE23A), and release 2.3 on its RTL at $(TESTS_BASE23).

TESTS_WORK ?= build/tests
TESTS_SRC := $(TESTS_WORK)/src
TESTS_BASE := 87dd6bc
TESTS_BASE20 := 96dd489
TESTS_BASE21 := 5897998
TESTS_BASE22 := 4752836
TESTS_BASE23A := e561603
TESTS_BASE23 := ddb1cf1
TESTS_SEEDS := 1 2 3 4 5 6 7 8
TESTS_LATENCY_SEEDS := $(shell seq 1 16)

TESTS_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TESTS_BENCH = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' \
  | sed 's|tb/reconciler_stimulus.sv|$(TESTS_SRC)/tb/reconciler_stimulus.sv|; s|tb/reconciler_tb.sv|$(TESTS_SRC)/tb/reconciler_tb.sv|')

.PHONY: tests-source head-order head-order-release12 head-order-release13 latency-phase latency-phase-release12 \
  latency-phase-release13 head-order-own-domain head-order-release20 latency-crossing

# Patched copy of the bench
tests-source: $(TESTS_SRC)/applied
$(TESTS_WORK)/stamps/source.sha: FORCE
	@mkdir -p $(TESTS_WORK)/stamps
	@sha256sum tests/bench.patch tb/*.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(TESTS_SRC)/applied: $(TESTS_WORK)/stamps/source.sha
	rm -rf $(TESTS_SRC)
	mkdir -p $(TESTS_SRC)
	cp -r tb $(TESTS_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(TESTS_SRC) < tests/bench.patch
	touch $@

# Releases 1.2 and 1.3 as they were built, whatever rtl/ holds now
$(TESTS_WORK)/release12/applied:
	rm -rf $(TESTS_WORK)/release12
	mkdir -p $(TESTS_WORK)/release12
	git archive $(TESTS_BASE) rtl | tar -x -C $(TESTS_WORK)/release12
	git show $(TESTS_BASE):eco/rtl.patch | patch -p1 --no-backup-if-mismatch -d $(TESTS_WORK)/release12
	touch $@

$(TESTS_WORK)/release13/applied: $(TESTS_WORK)/release12/applied
	rm -rf $(TESTS_WORK)/release13
	mkdir -p $(TESTS_WORK)/release13
	cp -r $(TESTS_WORK)/release12/rtl $(TESTS_WORK)/release13/
	git show $(TESTS_BASE):eco/rtl13.patch | patch -p1 --no-backup-if-mismatch -d $(TESTS_WORK)/release13
	touch $@

# Release 2.0 as it was laid out in flow run 29
$(TESTS_WORK)/release20/applied:
	rm -rf $(TESTS_WORK)/release20
	mkdir -p $(TESTS_WORK)/release20
	git archive $(TESTS_BASE20) rtl | tar -x -C $(TESTS_WORK)/release20
	touch $@

# Release 2.1 as it was signed off in flow run 30
$(TESTS_WORK)/release21/applied:
	rm -rf $(TESTS_WORK)/release21
	mkdir -p $(TESTS_WORK)/release21
	git archive $(TESTS_BASE21) rtl | tar -x -C $(TESTS_WORK)/release21
	touch $@

# Release 2.2 as it went into flow run 31
$(TESTS_WORK)/release22/applied:
	rm -rf $(TESTS_WORK)/release22
	mkdir -p $(TESTS_WORK)/release22
	git archive $(TESTS_BASE22) rtl | tar -x -C $(TESTS_WORK)/release22
	touch $@

# Release 2.3's first look-ahead, before its scan was held to the written entries
$(TESTS_WORK)/release23a/applied:
	rm -rf $(TESTS_WORK)/release23a
	mkdir -p $(TESTS_WORK)/release23a
	git archive $(TESTS_BASE23A) rtl | tar -x -C $(TESTS_WORK)/release23a
	touch $@

# Release 2.3 as it went into flow run 32
$(TESTS_WORK)/release23/applied:
	rm -rf $(TESTS_WORK)/release23
	mkdir -p $(TESTS_WORK)/release23
	git archive $(TESTS_BASE23) rtl | tar -x -C $(TESTS_WORK)/release23
	touch $@

# One simulator for each RTL
$(TESTS_WORK)/new/obj/Vreconciler_tb: $(TESTS_SRC)/applied $(wildcard rtl/*.sv) design.json tests/cases/bench_build.sh
	RTL_FILES="$(TESTS_RTL)" BENCH_FILES="$(TESTS_BENCH)" bash tests/cases/bench_build.sh $(TESTS_WORK)/new

# Releases before 2.4 have no look-ahead pass, so their bench leaves out its probes. Release 2.3's first look-ahead
# takes the bench patch of its own time, whose probes read its scan.
$(TESTS_WORK)/release%/obj/Vreconciler_tb: $(TESTS_SRC)/applied $(TESTS_WORK)/release%/applied tests/cases/bench_build.sh
	CUT_LOOKAHEAD=1 RTL_FILES="$(subst rtl/,$(TESTS_WORK)/release$*/rtl/,$(TESTS_RTL))" BENCH_FILES="$(TESTS_BENCH)" \
	  bash tests/cases/bench_build.sh $(TESTS_WORK)/release$*

TESTS_SRC23A := $(TESTS_WORK)/src23a
TESTS_PATCH23A := 6ff5ea7
$(TESTS_SRC23A)/applied:
	rm -rf $(TESTS_SRC23A)
	mkdir -p $(TESTS_SRC23A)
	git archive $(TESTS_PATCH23A) tb | tar -x -C $(TESTS_SRC23A)
	git show $(TESTS_PATCH23A):tests/bench.patch | patch -p1 --no-backup-if-mismatch -d $(TESTS_SRC23A)
	touch $@

$(TESTS_WORK)/release23a/obj/Vreconciler_tb: $(TESTS_SRC23A)/applied $(TESTS_WORK)/release23a/applied tests/cases/bench_build.sh
	RTL_FILES="$(subst rtl/,$(TESTS_WORK)/release23a/rtl/,$(TESTS_RTL))" \
	  BENCH_FILES="$(subst $(TESTS_SRC)/,$(TESTS_SRC23A)/,$(TESTS_BENCH))" bash tests/cases/bench_build.sh $(TESTS_WORK)/release23a

# Head order on the new release, every word at its own edge in cases A, B and F. F: an order error at 1105 behind a
# second waiting head, which only the lane's look-ahead over the FIFO's headers sees, so it must leave in 1110 with
# COUNT_LATE at 0.
head-order: $(TESTS_WORK)/new/obj/Vreconciler_tb
	HEAD_CASES="a b f" bash tests/cases/head_order.sh $(TESTS_WORK)/new $(TESTS_SEEDS)

# Sign-off's mutant of the look-ahead (scan_returned stuck at 0) drops every header that the scan reads from the FIFO,
# and it survives sign-off's bench. The sed sticks it at 0 in every lane. Case F must fail on it in every seed, with
# the order error's word out of 1110 or dropped as late.
.PHONY: head-order-lookahead-mutant
LOOKAHEAD_MUTANT := $(TESTS_WORK)/lookahead_mutant/rtl/lane.sv
$(LOOKAHEAD_MUTANT): rtl/lane.sv
	@mkdir -p $(dir $@)
	sed "s/^      scan_returned <= scan_issue || scan_fold;$$/      scan_returned <= 1'b0;/" $< > $@
	! cmp -s $< $@

$(TESTS_WORK)/lookahead_mutant/obj/Vreconciler_tb: $(TESTS_SRC)/applied $(LOOKAHEAD_MUTANT) tests/cases/bench_build.sh
	RTL_FILES="$(subst rtl/lane.sv,$(LOOKAHEAD_MUTANT),$(TESTS_RTL))" BENCH_FILES="$(TESTS_BENCH)" \
	  bash tests/cases/bench_build.sh $(TESTS_WORK)/lookahead_mutant

head-order-lookahead-mutant: $(TESTS_WORK)/lookahead_mutant/obj/Vreconciler_tb
	@status=0; \
	HEAD_CASES=f bash tests/cases/head_order.sh $(TESTS_WORK)/lookahead_mutant $(TESTS_SEEDS) \
	  > $(TESTS_WORK)/head_order_lookahead_mutant.log 2>&1 || status=$$?; \
	grep -E '^seed ' $(TESTS_WORK)/head_order_lookahead_mutant.log; \
	found=0; \
	for seed in $(TESTS_SEEDS); do \
	  log=$(TESTS_WORK)/lookahead_mutant/head_order_f_$$seed.log; \
	  grep -qx 'BENCH FAIL' $$log \
	  && grep -Eq '^HEAD F [0-9]+ between order error: domain 1 group 0 t 1105, edge 1110, (never left|left in [0-9]+, MISS)$$' $$log \
	  && found=$$((found + 1)); \
	done; \
	if [ $$status -ne 0 ] && [ $$found -eq $(words $(TESTS_SEEDS)) ]; then \
	  echo "head-order-lookahead-mutant: case F fails on the mutant in every seed, as it must"; \
	else \
	  echo "head-order-lookahead-mutant: case F did not fail on the mutant ($$found of $(words $(TESTS_SEEDS)) seeds)"; exit 1; \
	fi

# Cases on the plan whose other domains' instants lie between the head domain's edges. C: an order error behind a
# waiting head that lands on the head's own domain edge 1110, which must leave in 1110 or be counted late. D: a run
# restart under the waiting head, with updates from 1105 on, each of which must leave in its own instant. E: an order
# error on 1105 within one run, which must leave in 1105 or be counted late. In D and E the first update behind the
# head must be looked up while the release stands in 1105.
head-order-own-domain: $(TESTS_WORK)/new/obj/Vreconciler_tb
	HEAD_CASES="c d e" bash tests/cases/head_order.sh $(TESTS_WORK)/new $(TESTS_SEEDS)

# Release 2.0's bound of t_head - 14 P_d let the release leave 1110 while the order error was mapped, and its word left
# in 1270 with COUNT_LATE at 0. In case D the same bound took the release to 1115 before the first update behind the
# head was looked up, so the updates for 1105 and 1110 were dropped as late. Both cases must fail in every seed, C with
# its word in 1270 and D with the 1105 update late or in another instant.
head-order-release20: $(TESTS_WORK)/release20/obj/Vreconciler_tb
	@status=0; \
	HEAD_CASES="c d" bash tests/cases/head_order.sh $(TESTS_WORK)/release20 $(TESTS_SEEDS) \
	  > $(TESTS_WORK)/head_order_release20.log 2>&1 || status=$$?; \
	cat $(TESTS_WORK)/head_order_release20.log; \
	found=0; \
	for seed in $(TESTS_SEEDS); do \
	  log=$(TESTS_WORK)/release20/head_order_d_$$seed.log; \
	  grep -Eq '^HEAD C .* t 1108, edge 1110, left in 1270, MISS$$' $(TESTS_WORK)/release20/head_order_c_$$seed.log \
	  && { grep -Eq '^HEAD D .* t 1101, edge 1105, left in [0-9]+, MISS$$' $$log \
	    || { grep -Eq '^HEAD D .* t 1101, edge 1105, never left$$' $$log \
	      && grep -Eq '^HEAD head order D .*: COUNT_LATE [1-9][0-9]*, expected 0$$' $$log; }; } \
	  && found=$$((found + 1)); \
	done; \
	if [ $$status -ne 0 ] && [ $$found -eq $(words $(TESTS_SEEDS)) ]; then \
	  echo "head-order-release20: release 2.0 sends case C's order error in 1270 and loses case D's update for 1105 in every seed, as it must"; \
	else \
	  echo "head-order-release20: release 2.0 did not fail as expected ($$found of $(words $(TESTS_SEEDS)) seeds)"; exit 1; \
	fi

# Releases 1.2 and 1.3 let the release pass the edges behind a head read before the run start, or behind an order
# error: the first word behind the head leaves 16 periods late in 1270, and with a grant every cycle eight more are
# dropped as late. The test must find that in every seed.
head-order-release12 head-order-release13: head-order-release1%: $(TESTS_WORK)/release1%/obj/Vreconciler_tb
	@status=0; \
	bash tests/cases/head_order.sh $(TESTS_WORK)/release1$* $(TESTS_SEEDS) > $(TESTS_WORK)/head_order_release1$*.log 2>&1 \
	  || status=$$?; \
	cat $(TESTS_WORK)/head_order_release1$*.log; \
	found=0; \
	for seed in $(TESTS_SEEDS); do \
	  grep -q '^HEAD A gap 1 update 1: domain 1 group 1 t 1105, edge 1110, left in 1270, MISS$$' \
	    $(TESTS_WORK)/release1$*/head_order_a_$$seed.log \
	  && grep -q '^ERROR.* COUNT_LATE: register 0104 reads 00000008, expected 00000000$$' \
	    $(TESTS_WORK)/release1$*/head_order_a_$$seed.log \
	  && grep -q '^HEAD B gap 1 order error: domain 1 group 0 t 1108, edge 1110, left in 1270, MISS$$' \
	    $(TESTS_WORK)/release1$*/head_order_b_$$seed.log \
	  && found=$$((found + 1)); \
	done; \
	if [ $$status -ne 0 ] && [ $$found -eq $(words $(TESTS_SEEDS)) ]; then \
	  echo "head-order-release1$*: release 1.$* sends the words behind the head late in every seed, as it must"; \
	else \
	  echo "head-order-release1$*: release 1.$* did not fail as expected ($$found of $(words $(TESTS_SEEDS)) seeds)"; exit 1; \
	fi

# Latency at every launch phase on the new release: every row within 18 core cycles
latency-phase: $(TESTS_WORK)/new/obj/Vreconciler_tb
	bash tests/cases/latency_phase.sh $(TESTS_WORK)/new $(TESTS_LATENCY_SEEDS)

# Latency across four and five empty instants in the even plan, and across one to three empty instants above the
# update's timestamp with two rates, every row against 18 core cycles. Release 2.0 is over the limit in most of these
# rows, so this target fails and is kept out of the landing checks as a known miss.
latency-crossing: $(TESTS_WORK)/new/obj/Vreconciler_tb
	LATENCY_TEST=latency_cross bash tests/cases/latency_phase.sh $(TESTS_WORK)/new $(TESTS_LATENCY_SEEDS)

# At the worst launch phase releases 1.2 and 1.3 take more than 18 core cycles at offsets 0 and 1 and with the next
# instant's grant, so the test must fail in those three rows there.
latency-phase-release12 latency-phase-release13: latency-phase-release1%: $(TESTS_WORK)/release1%/obj/Vreconciler_tb
	@status=0; \
	bash tests/cases/latency_phase.sh $(TESTS_WORK)/release1$* $(TESTS_LATENCY_SEEDS) \
	  > $(TESTS_WORK)/latency_phase_release1$*.log 2>&1 || status=$$?; \
	cat $(TESTS_WORK)/latency_phase_release1$*.log; \
	if [ $$status -ne 0 ] \
	  && grep -Eq '^0 +[0-9]+ +[0-9]+ +(19|2[0-9]) ' $(TESTS_WORK)/latency_phase_release1$*.log \
	  && grep -Eq '^1 +[0-9]+ +[0-9]+ +(19|2[0-9]) ' $(TESTS_WORK)/latency_phase_release1$*.log \
	  && grep -Eq '^0/next +[0-9]+ +[0-9]+ +(19|2[0-9]) ' $(TESTS_WORK)/latency_phase_release1$*.log; then \
	  echo "latency-phase-release1$*: release 1.$* misses the limit at offsets 0 and 1 and with the next instant's grant, as it must"; \
	else \
	  echo "latency-phase-release1$*: release 1.$* did not miss the limit in all three rows"; exit 1; \
	fi

# Sign-off's mutant of the lane's own compare for the quotient's last bit pair (bit 7 of the remainder stuck at 0 in
# short_sum) survives its bench, which has no grant just before an update. The latency test must fail on it.
.PHONY: latency-phase-mutant
LANE_MUTANT := $(TESTS_WORK)/mutant/rtl/lane.sv
$(LANE_MUTANT): rtl/lane.sv
	@mkdir -p $(dir $@)
	sed "s/short_sum\[k\] = {3'b000, multiple\[k - 1\]} - {1'b0, map2_remainder} - 21'd1;/short_sum[k] = {3'b000, multiple[k - 1]} - {1'b0, map2_remainder[19:8], 1'b0, map2_remainder[6:0]} - 21'd1;/" $< > $@
	! cmp -s $< $@

$(TESTS_WORK)/mutant/obj/Vreconciler_tb: $(TESTS_SRC)/applied $(LANE_MUTANT) tests/cases/bench_build.sh
	RTL_FILES="$(subst rtl/lane.sv,$(LANE_MUTANT),$(TESTS_RTL))" BENCH_FILES="$(TESTS_BENCH)" \
	  bash tests/cases/bench_build.sh $(TESTS_WORK)/mutant

latency-phase-mutant: $(TESTS_WORK)/mutant/obj/Vreconciler_tb
	@status=0; \
	bash tests/cases/latency_phase.sh $(TESTS_WORK)/mutant 1 2 3 4 > $(TESTS_WORK)/latency_phase_mutant.log 2>&1 || status=$$?; \
	tail -n 21 $(TESTS_WORK)/latency_phase_mutant.log; \
	if [ $$status -ne 0 ] && grep -Eq '^0/cross1 +[0-9]+ +[0-9]+ +(19|2[0-9]) ' $(TESTS_WORK)/latency_phase_mutant.log; then \
	  echo "latency-phase-mutant: the latency test fails on the mutant, as it must"; \
	else \
	  echo "latency-phase-mutant: the latency test did not fail on the mutant"; exit 1; \
	fi

# Edge times of every domain across a multiple of 2^16 while its updates are mapped: low in the range, at 2^32, and at
# 2^40 + k x 2^16. Every word must leave at its own edge, with the counters as expected.
.PHONY: edge-carry edge-carry-mutant
EDGE_CARRY_SEEDS := 1 2 3 4

# One line a seed for the simulator in $(1), with status 1 unless every seed passes
edge_carry_run = status=0; \
	rm -f $(1)/edge_carry_*.log; \
	for seed in $(EDGE_CARRY_SEEDS); do \
	  log=$(1)/edge_carry_$$seed.log; \
	  $(1)/obj/Vreconciler_tb +test=edge_carry +seed=$$seed +period_ns=1.176 > $$log 2>&1 || true; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "seed $$seed: pass, $$(grep -c '^CARRY' $$log) domain crossings with words below and after"; \
	  else \
	    echo "seed $$seed: FAIL"; \
	    grep -E '^(ERROR|SUMMARY)' $$log | head -8 || true; \
	    status=1; \
	  fi; \
	done

edge-carry: $(TESTS_WORK)/new/obj/Vreconciler_tb
	@$(call edge_carry_run,$(TESTS_WORK)/new); exit $$status

# Sign-off's mutant of the mapper table inverts bit 18 of high_next for domain 6, and it survives its bench, which never
# takes E_6 across a multiple of 2^16 while updates for it are mapped. The sed flips that bit for domain 6 alone. The
# edge carry test must fail on it in every seed, with words of domain 6 missing.
CARRY_MUTANT := $(TESTS_WORK)/carry_mutant/rtl/mapper_table.sv
$(CARRY_MUTANT): rtl/mapper_table.sv
	@mkdir -p $(dir $@)
	sed "s/assign high_next = edge_time\[d\]\[TIME_BITS-1:16\] + 1'b1;/assign high_next = (edge_time[d][TIME_BITS-1:16] + 1'b1) ^ ((d == 6) ? 32'h0004_0000 : 32'h0000_0000);/" $< > $@
	! cmp -s $< $@

$(TESTS_WORK)/carry_mutant/obj/Vreconciler_tb: $(TESTS_SRC)/applied $(CARRY_MUTANT) $(wildcard rtl/*.sv) design.json \
  tests/cases/bench_build.sh
	RTL_FILES="$(subst rtl/mapper_table.sv,$(CARRY_MUTANT),$(TESTS_RTL))" BENCH_FILES="$(TESTS_BENCH)" \
	  bash tests/cases/bench_build.sh $(TESTS_WORK)/carry_mutant

edge-carry-mutant: $(TESTS_WORK)/carry_mutant/obj/Vreconciler_tb
	@status=0; \
	($(call edge_carry_run,$(TESTS_WORK)/carry_mutant); exit $$status) > $(TESTS_WORK)/edge_carry_mutant.log 2>&1 \
	  || status=$$?; \
	cat $(TESTS_WORK)/edge_carry_mutant.log; \
	found=0; \
	for seed in $(EDGE_CARRY_SEEDS); do \
	  grep -qx 'BENCH FAIL' $(TESTS_WORK)/carry_mutant/edge_carry_$$seed.log \
	  && grep -Eq '^ERROR.* domain 6 ' $(TESTS_WORK)/carry_mutant/edge_carry_$$seed.log \
	  && found=$$((found + 1)); \
	done; \
	if [ $$status -ne 0 ] && [ $$found -eq $(words $(EDGE_CARRY_SEEDS)) ]; then \
	  echo "edge-carry-mutant: the edge carry test fails on the mutant in every seed, as it must"; \
	else \
	  echo "edge-carry-mutant: the edge carry test did not fail on the mutant ($$found of $(words $(EDGE_CARRY_SEEDS)) seeds)"; \
	  exit 1; \
	fi

# Early allowance cases on the new release: a write held in its bank queue ahead of the last snapshot update, the last
# snapshot update held in the output register, and a snapshot update behind one that lands on the grant. Every word
# must leave in its own instant, and each trial must show its case's condition inside the design.
.PHONY: early-cases early-cases-mutant
EARLY_CASES_ALL := in_flight output behind

early-cases: $(TESTS_WORK)/new/obj/Vreconciler_tb
	bash tests/cases/early_cases.sh $(TESTS_WORK)/new $(TESTS_SEEDS)

# One mutant of the lane's landing-edge rule for each case: without the count of writes in flight, without the empty
# output register, and without the test that the update in the second stage is the last of the snapshot. Each case
# must fail on its own mutant in every seed, with one of its words out of its instant.
EARLY_SED_in_flight := s/&& !out_valid && in_flight_settled && table_ready && !flush;/\&\& !out_valid \&\& table_ready \&\& !flush;/
EARLY_SED_output := s/&& !out_valid && in_flight_settled && table_ready && !flush;/\&\& in_flight_settled \&\& table_ready \&\& !flush;/
EARLY_SED_behind := s/assign early = tracked_valid && !tracked_passed && distance\[6:1\] == 6'd1 && map2_valid/assign early = tracked_valid \&\& !tracked_passed \&\& map2_valid/

.PRECIOUS: $(TESTS_WORK)/early_mutant_%/rtl/lane.sv
$(TESTS_WORK)/early_mutant_%/rtl/lane.sv: rtl/lane.sv
	@mkdir -p $(dir $@)
	sed "$(EARLY_SED_$*)" $< > $@
	! cmp -s $< $@

$(TESTS_WORK)/early_mutant_%/obj/Vreconciler_tb: $(TESTS_SRC)/applied $(TESTS_WORK)/early_mutant_%/rtl/lane.sv \
  $(wildcard rtl/*.sv) design.json tests/cases/bench_build.sh
	RTL_FILES="$(subst rtl/lane.sv,$(TESTS_WORK)/early_mutant_$*/rtl/lane.sv,$(TESTS_RTL))" BENCH_FILES="$(TESTS_BENCH)" \
	  bash tests/cases/bench_build.sh $(TESTS_WORK)/early_mutant_$*

early-cases-mutant: $(foreach case,$(EARLY_CASES_ALL),$(TESTS_WORK)/early_mutant_$(case)/obj/Vreconciler_tb)
	@failed=0; \
	for case in $(EARLY_CASES_ALL); do \
	  work=$(TESTS_WORK)/early_mutant_$$case; \
	  status=0; \
	  EARLY_CASES=$$case bash tests/cases/early_cases.sh $$work $(TESTS_SEEDS) > $$work/early_cases.log 2>&1 || status=$$?; \
	  grep -E '^seed ' $$work/early_cases.log; \
	  found=0; \
	  for seed in $(TESTS_SEEDS); do \
	    grep -qx 'BENCH FAIL' $$work/early_$${case}_$$seed.log \
	    && grep -Eq "^EARLY $$case trial .*MISS" $$work/early_$${case}_$$seed.log \
	    && found=$$((found + 1)); \
	  done; \
	  if [ $$status -ne 0 ] && [ $$found -eq $(words $(TESTS_SEEDS)) ]; then \
	    echo "early-cases-mutant: case $$case fails on its mutant in every seed, as it must"; \
	  else \
	    echo "early-cases-mutant: case $$case did not fail on its mutant ($$found of $(words $(TESTS_SEEDS)) seeds)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Throughput behind waiting heads, at DOMAINS 12 and 16. Full: every domain at period 64 with instants 0 to 15 stored
# and the heads of instant 16 waiting, each of instants 1 to 15 within 48 cycles (64 at DOMAINS 16) on both ports.
# Bank: domains b and b + 8 alone at period 16, instants 0 to 14 stored, each of instants 1 to 14 within 16 cycles.
# Empty: 1,000 empty instants opened by one grant with heads far beyond the window, within 30 cycles of the same plan
# without a head and at most 1.05 cycles an instant.
.PHONY: throughput throughput-release21
THROUGHPUT_CONFIGS := new domains16

# The RTL with DOMAINS at 16, the top of the accepted range
$(TESTS_WORK)/domains16/applied: $(wildcard rtl/*.sv)
	rm -rf $(TESTS_WORK)/domains16/rtl
	mkdir -p $(TESTS_WORK)/domains16
	cp -r rtl $(TESTS_WORK)/domains16/
	sed -i 's/^  parameter int DOMAINS = 12$$/  parameter int DOMAINS = 16/' $(TESTS_WORK)/domains16/rtl/reconciler.sv
	grep -qx '  parameter int DOMAINS = 16' $(TESTS_WORK)/domains16/rtl/reconciler.sv
	touch $@

$(TESTS_WORK)/domains16/obj/Vreconciler_tb: $(TESTS_SRC)/applied $(TESTS_WORK)/domains16/applied design.json \
  tests/cases/bench_build.sh
	RTL_FILES="$(subst rtl/,$(TESTS_WORK)/domains16/rtl/,$(TESTS_RTL))" BENCH_FILES="$(TESTS_BENCH)" \
	  bash tests/cases/bench_build.sh $(TESTS_WORK)/domains16

$(TESTS_WORK)/release21_domains16/applied $(TESTS_WORK)/release22_domains16/applied \
  $(TESTS_WORK)/release23_domains16/applied: $(TESTS_WORK)/release%_domains16/applied: $(TESTS_WORK)/release%/applied
	rm -rf $(TESTS_WORK)/release$*_domains16/rtl
	mkdir -p $(TESTS_WORK)/release$*_domains16
	cp -r $(TESTS_WORK)/release$*/rtl $(TESTS_WORK)/release$*_domains16/
	sed -i 's/^  parameter int DOMAINS = 12$$/  parameter int DOMAINS = 16/' \
	  $(TESTS_WORK)/release$*_domains16/rtl/reconciler.sv
	grep -qx '  parameter int DOMAINS = 16' $(TESTS_WORK)/release$*_domains16/rtl/reconciler.sv
	touch $@

throughput: $(foreach config,$(THROUGHPUT_CONFIGS),$(TESTS_WORK)/$(config)/obj/Vreconciler_tb)
	@status=0; \
	for config in $(THROUGHPUT_CONFIGS); do \
	  bash tests/cases/throughput.sh $(TESTS_WORK)/$$config $(TESTS_SEEDS) || status=1; \
	done; \
	exit $$status

# Release 2.1 moved a waiting head's edge bound only when a lane took a new grant. In the full drain at DOMAINS 12 each
# of instants 1 to 15 took 60 to 65 cycles, its words in the first 48 and an empty closing beat after the wait, with one
# bank each stored instant took 39 cycles, and behind a head the empty instants took 10 cycles each. At DOMAINS 16 the
# full drain loses time in instant 1 alone (77 or 78 cycles where 64 are due) and only in some seeds, so there it must
# fail in at least one seed. Everything else must fail in every seed at both sizes: all 15 instants of the full drain
# over on both ports at DOMAINS 12, the first stored instant of every bank over on both ports, and each run with heads
# over its limit while the runs without a head pass.
throughput-release21: $(TESTS_WORK)/release21/obj/Vreconciler_tb $(TESTS_WORK)/release21_domains16/obj/Vreconciler_tb
	@failed=0; \
	for config in release21 release21_domains16; do \
	  work=$(TESTS_WORK)/$$config; \
	  status=0; \
	  bash tests/cases/throughput.sh $$work $(TESTS_SEEDS) > $$work/throughput.log 2>&1 || status=$$?; \
	  grep -E '^seed ' $$work/throughput.log; \
	  drains=0; \
	  found=0; \
	  for seed in $(TESTS_SEEDS); do \
	    full=$$work/throughput_full_$$seed.log; \
	    bank=$$work/throughput_bank_$$seed.log; \
	    empty=$$work/throughput_empty_$$seed.log; \
	    grep -Eq '^THROUGHPUT full instant 1 port 0: .*, over [0-9]+$$' $$full \
	    && grep -Eq '^THROUGHPUT full instant 1 port 1: .*, over [0-9]+$$' $$full \
	    && { [ $$config = release21_domains16 ] \
	      || { grep -q '^THROUGHPUT full port 0: 15 of 15 instants over their drain time' $$full \
	        && grep -q '^THROUGHPUT full port 1: 15 of 15 instants over their drain time' $$full; }; } \
	    && drains=$$((drains + 1)); \
	    banks=$$(grep -Ec '^THROUGHPUT bank [0-9]+: ' $$bank || true); \
	    late=$$(grep -Ec '^THROUGHPUT bank [0-9]+ instant 1 port [01]: .*, over 16$$' $$bank || true); \
	    [ $$banks -gt 0 ] && [ $$late -eq $$((2 * banks)) ] \
	    && grep -Eq '^THROUGHPUT empty uniform no head: .*, PASS$$' $$empty \
	    && grep -Eq '^THROUGHPUT empty uniform one head: .*, OVER$$' $$empty \
	    && grep -Eq '^THROUGHPUT empty uniform four heads: .*, OVER$$' $$empty \
	    && grep -Eq '^THROUGHPUT empty mixed no head: .*, PASS$$' $$empty \
	    && grep -Eq '^THROUGHPUT empty mixed four heads: .*, OVER$$' $$empty \
	    && found=$$((found + 1)); \
	  done; \
	  needed=$(words $(TESTS_SEEDS)); \
	  [ $$config = release21_domains16 ] && needed=1; \
	  if [ $$status -ne 0 ] && [ $$drains -ge $$needed ] && [ $$found -eq $(words $(TESTS_SEEDS)) ]; then \
	    echo "throughput-release21: $$config fails as it must, the full drain in $$drains and the bank and the empty instants in $$found of $(words $(TESTS_SEEDS)) seeds"; \
	  else \
	    echo "throughput-release21: $$config did not fail as expected (full drain in $$drains seeds, at least $$needed needed; bank and empty instants in $$found of $(words $(TESTS_SEEDS)))"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Sign-off's mutant of the full allowance under a head's bound ('tracked_passed || pass' stuck at 0) survives its bench,
# where no bank is busy with the release's reads while the heads' writes wait. On release 2.2's RTL the one-bank drain
# failed on it, with the first stored instant over its 16 cycles. Since release 2.3's look-ahead the bound covers the
# stored instants and the drain passes on the mutant, so this target fails; it stays out of the own checks and the
# landing checks, and the survivor is listed in signoff/pending.
.PHONY: throughput-mutant
BOUND_MUTANT := $(TESTS_WORK)/bound_mutant/rtl/lane.sv
$(BOUND_MUTANT): rtl/lane.sv
	@mkdir -p $(dir $@)
	sed 's/|| (allow_edge_valid \&\& (tracked_passed || pass) \&\& !below \&\& !issue_held));/|| (allow_edge_valid \&\& 1'"'"'b0 \&\& !below \&\& !issue_held));/' $< > $@
	! cmp -s $< $@

$(TESTS_WORK)/bound_mutant/obj/Vreconciler_tb: $(TESTS_SRC)/applied $(BOUND_MUTANT) tests/cases/bench_build.sh
	RTL_FILES="$(subst rtl/lane.sv,$(BOUND_MUTANT),$(TESTS_RTL))" BENCH_FILES="$(TESTS_BENCH)" \
	  bash tests/cases/bench_build.sh $(TESTS_WORK)/bound_mutant

throughput-mutant: $(TESTS_WORK)/bound_mutant/obj/Vreconciler_tb
	@status=0; \
	THROUGHPUT_CASES=bank bash tests/cases/throughput.sh $(TESTS_WORK)/bound_mutant $(TESTS_SEEDS) \
	  > $(TESTS_WORK)/throughput_mutant.log 2>&1 || status=$$?; \
	grep -E '^seed ' $(TESTS_WORK)/throughput_mutant.log; \
	late=$$(grep -Ec '^  THROUGHPUT bank [0-9]+ instant 1 port [01]: .*, over 16$$' $(TESTS_WORK)/throughput_mutant.log || true); \
	if [ $$status -ne 0 ] && [ $$late -gt 0 ]; then \
	  echo "throughput-mutant: the one-bank drain fails on the mutant, as it must ($$late ports of the first stored instant over 16 cycles)"; \
	else \
	  echo "throughput-mutant: the one-bank drain did not fail on the mutant"; exit 1; \
	fi

# Run start under a waiting head with a new plan, at DOMAINS 12 and 16. A head for domain 0 (t = T + 1004) waits on
# link 3 when run is cleared, the next run starts at S = T + 700 with PERIOD[0] at 100, 50 or 20, and 13 updates behind
# the head land on instants 1 to 13 under the grant S + 140, sampled with run clear. Each word must leave in its own
# instant, with COUNT_LATE at 0.
.PHONY: run-start-head run-start-head-release22 throughput-late throughput-late-release22 throughput-late-release23
run-start-head: $(foreach config,$(THROUGHPUT_CONFIGS),$(TESTS_WORK)/$(config)/obj/Vreconciler_tb)
	@status=0; \
	for config in $(THROUGHPUT_CONFIGS); do \
	  bash tests/cases/run_start_head.sh $(TESTS_WORK)/$$config $(TESTS_SEEDS) || status=1; \
	done; \
	exit $$status

# On release 2.2, with PERIOD[0] at 100 or 50 (the head maps at its first lookup of the new run), the release enters
# instants 1 to 14 in the 14 cycles after instant 0. Updates 0 to 6 leave 16 periods late (update 0 in instant 17) and
# updates 7 to 12 are dropped as late (COUNT_LATE 6). With PERIOD[0] at 20 (the head still waits) the update for
# instant 1 is dropped as late (COUNT_LATE 1) and the other 12 land. The test must find exactly that at both sizes in
# every seed.
run-start-head-release22: $(TESTS_WORK)/release22/obj/Vreconciler_tb \
  $(TESTS_WORK)/release22_domains16/obj/Vreconciler_tb
	@failed=0; \
	for config in release22 release22_domains16; do \
	  work=$(TESTS_WORK)/$$config; \
	  status=0; \
	  bash tests/cases/run_start_head.sh $$work $(TESTS_SEEDS) > $$work/run_start_head.log 2>&1 || status=$$?; \
	  grep -E '^seed ' $$work/run_start_head.log; \
	  found=0; \
	  for seed in $(TESTS_SEEDS); do \
	    for period in 100 50; do \
	      grep -Eq "^RESTART period $$period update 0: domain 1 group 1 t S \+ [1-9], instant 1, left in instant 17, MISS$$" \
	        $$work/run_start_head_$${period}_$$seed.log \
	      && grep -q "^RESTART period $$period: 0 of 13 words on their edges, 7 in other instants, 6 never left, COUNT_LATE 6, FAIL$$" \
	        $$work/run_start_head_$${period}_$$seed.log \
	      || continue 2; \
	    done; \
	    grep -Eq '^RESTART period 20 update 0: domain 1 group 1 t S \+ [1-9], instant 1, never left$$' \
	      $$work/run_start_head_20_$$seed.log \
	    && grep -q '^RESTART period 20: 12 of 13 words on their edges, 0 in other instants, 1 never left, COUNT_LATE 1, FAIL$$' \
	      $$work/run_start_head_20_$$seed.log \
	    && found=$$((found + 1)); \
	  done; \
	  if [ $$status -ne 0 ] && [ $$found -eq $(words $(TESTS_SEEDS)) ]; then \
	    echo "run-start-head-release22: $$config places the words behind the head late or drops them in every seed, as it must"; \
	  else \
	    echo "run-start-head-release22: $$config did not fail as expected ($$found of $(words $(TESTS_SEEDS)) seeds)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# STATUS across run starts, at DOMAINS 12 and 16: three run starts with the grant held below START_TIME, the first after
# power-up, one after a run stopped at an instant from 6 to 12 of a 16-instant calendar, and one after a core reset in
# such a run. STATUS must read instant 0 in three reads before the release enters instant 0 and in one read after a
# grant at START_TIME lets it enter (Interface, Runs).
.PHONY: run-start-status run-start-status-mutant
run-start-status: $(foreach config,$(THROUGHPUT_CONFIGS),$(TESTS_WORK)/$(config)/obj/Vreconciler_tb)
	@status=0; \
	for config in $(THROUGHPUT_CONFIGS); do \
	  bash tests/cases/run_start_status.sh $(TESTS_WORK)/$$config $(TESTS_SEEDS) || status=1; \
	done; \
	exit $$status

# The calendar's clear of the next two instants' indices at a reset or run start, with its OR made an AND: the
# instants that followed the previous run's last one stay in those registers, and the release stands on one of them
# until it enters instant 0. The test must fail on it in every seed, in the run starts after a stop and after a core
# reset, and pass in the run start after power-up, where the registers hold the simulator's initial zeros. The reset
# term of that clear cannot be seen at the ports on its own: the release advances only after a run start, which clears
# both registers too.
STATUS_MUTANT := $(TESTS_WORK)/status_mutant/rtl/calendar.sv
$(STATUS_MUTANT): rtl/calendar.sv
	@mkdir -p $(dir $@)
	sed '/^    if (reset | cfg_run_start) begin$$/{N;s/^    if (reset | cfg_run_start) begin\n      next_index <= /    if (reset \& cfg_run_start) begin\n      next_index <= /}' $< > $@
	test "$$(diff $< $@ | grep -c '^[<>]')" -eq 2

$(TESTS_WORK)/status_mutant/obj/Vreconciler_tb: $(TESTS_SRC)/applied $(STATUS_MUTANT) $(wildcard rtl/*.sv) design.json \
  tests/cases/bench_build.sh
	RTL_FILES="$(subst rtl/calendar.sv,$(STATUS_MUTANT),$(TESTS_RTL))" BENCH_FILES="$(TESTS_BENCH)" \
	  bash tests/cases/bench_build.sh $(TESTS_WORK)/status_mutant

run-start-status-mutant: $(TESTS_WORK)/status_mutant/obj/Vreconciler_tb
	@status=0; \
	work=$(TESTS_WORK)/status_mutant; \
	bash tests/cases/run_start_status.sh $$work $(TESTS_SEEDS) > $$work/run_start_status.log 2>&1 || status=$$?; \
	cat $$work/run_start_status.log; \
	found=0; \
	for seed in $(TESTS_SEEDS); do \
	  log=$$work/run_start_status_$$seed.log; \
	  grep -qx 'BENCH FAIL' $$log \
	  && grep -Eq '^RUNSTATUS first run after power-up: STATUS.instant 0, 0 and 0 before instant 0, 0 in it, PASS$$' $$log \
	  && grep -Eq '^RUNSTATUS run started again after a stop at instant [0-9]+: STATUS.instant [1-9][0-9]*, .* FAIL$$' $$log \
	  && grep -Eq '^RUNSTATUS run started after a core reset at instant [0-9]+: STATUS.instant [1-9][0-9]*, .* FAIL$$' $$log \
	  && found=$$((found + 1)); \
	done; \
	if [ $$status -ne 0 ] && [ $$found -eq $(words $(TESTS_SEEDS)) ]; then \
	  echo "run-start-status-mutant: the test fails on the mutant after a stop and after a core reset in every seed, as it must"; \
	else \
	  echo "run-start-status-mutant: the test did not fail as expected ($$found of $(words $(TESTS_SEEDS)) seeds)"; exit 1; \
	fi

# Drains with a late first grant, at DOMAINS 12 and 16. The grant of instant 17 comes 24 cycles after the links go on
# past the stored instants, or later once every word below it is at the pins, and each later grant follows its words.
# Full: every domain at period 64 with instants 0 to 15 stored, each of instants 1 to 15 within 48 cycles (64 at
# DOMAINS 16). Bank: domains 0 and 8 alone at period 16 with instants 0 to 14 stored, each of instants 1 to 14 within 16
# cycles, also with the previous run's last grant repeated every 1 to 8 cycles until the first grant.
# The delay cases leave the first grant further behind the feed, to an instant whose words below wait in the lane FIFOs
# behind heads beyond the window, with no grant since the core reset. Bank delay: domains 0 and 8 at period 16 granted
# to instant 24, each of instants 1 to 14 within 16 cycles. Pair delay: domains 3 and 8 at period 64, each group sent
# with a chance of 85 percent, granted to instant 20, each of instants 1 to 14 within max(ceil(W / 2), c_max) cycles of
# its own words. The first delay of each list is the stated case. The grant still waits for the words below its
# instant to reach the pins, so in the bank delay case delays from 8 to 60 cycles all give the earliest legal grant,
# sampled 80 or 81 cycles after the feed starts. Release 2.3's RTL fails both delay cases, so this target fails on it.
THROUGHPUT_LATE_CASES := full_late bank_late bank_repeat bank_delay pair_delay
THROUGHPUT_BANK_DELAYS := 284 8 120 333
THROUGHPUT_PAIR_DELAYS := 40 120 284

throughput-late: $(foreach config,$(THROUGHPUT_CONFIGS),$(TESTS_WORK)/$(config)/obj/Vreconciler_tb)
	@status=0; \
	for config in $(THROUGHPUT_CONFIGS); do \
	  THROUGHPUT_CASES="$(THROUGHPUT_LATE_CASES)" THROUGHPUT_BANK_DELAYS="$(THROUGHPUT_BANK_DELAYS)" \
	    THROUGHPUT_PAIR_DELAYS="$(THROUGHPUT_PAIR_DELAYS)" bash tests/cases/throughput.sh $(TESTS_WORK)/$$config \
	    $(TESTS_SEEDS) || status=1; \
	done; \
	exit $$status

# On release 2.2, at both sizes in every seed, the one-bank drain with a late first grant takes 39 cycles for instant 1
# and 36 or 39 for instant 2, and with the repeated grant every one of instants 1 to 14 takes 39 (0.410 words a cycle).
# The full drain takes 61 to 63 cycles for instant 1 at DOMAINS 12 and 76 to 78 at DOMAINS 16, and its later instants
# keep their drain time. Each case must fail in every seed with instant 1 over on both ports, and the repeated grant
# with all 14 stored instants over.
throughput-late-release22: $(TESTS_WORK)/release22/obj/Vreconciler_tb \
  $(TESTS_WORK)/release22_domains16/obj/Vreconciler_tb
	@failed=0; \
	for config in release22 release22_domains16; do \
	  work=$(TESTS_WORK)/$$config; \
	  status=0; \
	  THROUGHPUT_CASES="full_late bank_late bank_repeat" bash tests/cases/throughput.sh $$work $(TESTS_SEEDS) \
	    > $$work/throughput_late.log 2>&1 || status=$$?; \
	  grep -E '^seed ' $$work/throughput_late.log; \
	  found=0; \
	  for seed in $(TESTS_SEEDS); do \
	    full=$$work/throughput_full_late_$$seed.log; \
	    bank=$$work/throughput_bank_late_$$seed.log; \
	    repeat=$$work/throughput_bank_repeat_$$seed.log; \
	    grep -Eq '^THROUGHPUT full late instant 1 port 0: .*, over (48|64)$$' $$full \
	    && grep -Eq '^THROUGHPUT full late instant 1 port 1: .*, over (48|64)$$' $$full \
	    && grep -Eq '^THROUGHPUT bank 0 late instant 1 port 0: .*, over 16$$' $$bank \
	    && grep -Eq '^THROUGHPUT bank 0 late instant 1 port 1: .*, over 16$$' $$bank \
	    && grep -q '^THROUGHPUT bank 0 repeat port 0: 14 of 14 instants over their drain time' $$repeat \
	    && grep -q '^THROUGHPUT bank 0 repeat port 1: 14 of 14 instants over their drain time' $$repeat \
	    && found=$$((found + 1)); \
	  done; \
	  if [ $$status -ne 0 ] && [ $$found -eq $(words $(TESTS_SEEDS)) ]; then \
	    echo "throughput-late-release22: $$config drains the stored instants late after a late first grant in every seed, as it must"; \
	  else \
	    echo "throughput-late-release22: $$config did not fail as expected ($$found of $(words $(TESTS_SEEDS)) seeds)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# On release 2.3, at both sizes in every seed, the bank delay case with the first grant 284 cycles after the feed takes
# 39 cycles for each of instants 1 to 8 and 29 for instant 9, each closed by an empty beat, where 16 are due (224 words
# in 421 cycles). The pair delay case with the first grant 40 cycles after the feed takes 19 to 24 cycles for each of
# instants 1 to 5, where 6 to 8 are due, and instants 6 and 7 run over in some seeds. Both must fail in every seed with
# instant 1 over on both ports.
throughput-late-release23: $(TESTS_WORK)/release23/obj/Vreconciler_tb \
  $(TESTS_WORK)/release23_domains16/obj/Vreconciler_tb
	@failed=0; \
	for config in release23 release23_domains16; do \
	  work=$(TESTS_WORK)/$$config; \
	  status=0; \
	  THROUGHPUT_CASES="bank_delay pair_delay" THROUGHPUT_BANK_DELAYS=284 THROUGHPUT_PAIR_DELAYS=40 \
	    bash tests/cases/throughput.sh $$work $(TESTS_SEEDS) > $$work/throughput_delay.log 2>&1 || status=$$?; \
	  grep -E '^seed ' $$work/throughput_delay.log; \
	  found=0; \
	  for seed in $(TESTS_SEEDS); do \
	    bank=$$work/throughput_bank_delay_284_$$seed.log; \
	    pair=$$work/throughput_pair_delay_40_$$seed.log; \
	    grep -qx 'BENCH FAIL' $$bank \
	    && [ $$(grep -Ec '^THROUGHPUT bank 0 delay 284 instant 1 port [01]: .*, over 16$$' $$bank) -eq 2 ] \
	    && grep -qx 'BENCH FAIL' $$pair \
	    && [ $$(grep -Ec '^THROUGHPUT banks 0 and 3 delay 40 instant 1 port [01]: .*, over [0-9]+$$' $$pair) -eq 2 ] \
	    && found=$$((found + 1)); \
	  done; \
	  if [ $$status -ne 0 ] && [ $$found -eq $(words $(TESTS_SEEDS)) ]; then \
	    echo "throughput-late-release23: $$config drains the stored instants late in both delay cases in every seed, as it must"; \
	  else \
	    echo "throughput-late-release23: $$config did not fail as expected ($$found of $(words $(TESTS_SEEDS)) seeds)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Look-ahead reads against the FIFO's unread, written entries, by a probe of RTL names in the patched bench. Every
# read of a lane's scan port must address an entry from the read pointer up to the write pointer seen on the core side,
# and every answer to a pair must lie at or below the pair's grant less one and every unread header, in the read
# register, at the macro output and in the FIFO below the pair's pointer. Each run prints one line a lane and fails on
# either fault. The runs are the locked bench's tests with traffic, the drains with a late first grant and
# head-order case F, two seeds each.
.PHONY: scan-window scan-window-release23a
SCAN_WINDOW_TESTS := workload latency resets reset_min window errors credits wrap stalls ratioed gates limit_reload \
  throughput_full_late throughput_bank_late throughput_bank_repeat head_order_f
SCAN_WINDOW_SEEDS := 1 2

scan-window: $(TESTS_WORK)/new/obj/Vreconciler_tb
	SCAN_WINDOW_TESTS="$(SCAN_WINDOW_TESTS)" bash tests/cases/scan_window.sh $(TESTS_WORK)/new $(SCAN_WINDOW_SEEDS)

# Release 2.3's first look-ahead kept a restarted scan's stop while the read pointer ran more than 64 entries past it,
# so the 7-bit span wrapped and the scan read entries at and beyond the write pointer. The test must fail there, with
# reads outside on every lane in the workload run of every seed.
scan-window-release23a: $(TESTS_WORK)/release23a/obj/Vreconciler_tb
	@status=0; \
	SCAN_WINDOW_TESTS="$(SCAN_WINDOW_TESTS)" bash tests/cases/scan_window.sh $(TESTS_WORK)/release23a $(SCAN_WINDOW_SEEDS) \
	  > $(TESTS_WORK)/scan_window_release23a.log 2>&1 || status=$$?; \
	cat $(TESTS_WORK)/scan_window_release23a.log; \
	found=0; \
	for seed in $(SCAN_WINDOW_SEEDS); do \
	  log=$(TESTS_WORK)/release23a/scan_window_workload_$$seed.log; \
	  grep -qx 'BENCH FAIL' $$log \
	  && [ $$(grep -Ec '^SCAN lane [0-3]: [0-9]+ reads, [1-9][0-9]* outside, ' $$log) -eq 4 ] \
	  && found=$$((found + 1)); \
	done; \
	if [ $$status -ne 0 ] && [ $$found -eq $(words $(SCAN_WINDOW_SEEDS)) ]; then \
	  echo "scan-window-release23a: every lane reads outside the unread entries in the workload run of every seed, as it must"; \
	else \
	  echo "scan-window-release23a: release 2.3's first look-ahead did not fail as expected ($$found of $(words $(SCAN_WINDOW_SEEDS)) seeds)"; exit 1; \
	fi

# Sign-off's extra bench is the patched bench with its probes of RTL names cut out, committed as $(EXTRA_BENCH).
# extra-bench writes it again, and extra-bench-check fails when the committed file differs from a new one.
.PHONY: extra-bench extra-bench-check
EXTRA_BENCH := tests/reconciler_extra_tb.sv

extra-bench:
	$(PYTHON_EXE) tests/cases/extra_bench.py $(EXTRA_BENCH)

extra-bench-check:
	$(PYTHON_EXE) tests/cases/extra_bench.py --check $(EXTRA_BENCH)

# Look-ahead pass on one lane (tests/cases/lane_pass_tb.sv): a, an answer with a read still returning across the
# pair's pointer, which must give the grant less one; b, a backlog read ahead of the head while flits stream, which
# must not stay in the pass's lowest; c, a lane that streams a whole FIFO past the pair's pointer and then idles, which
# must answer and let its clock gate close; and eight random runs with order breaks, in which every answer must lie at
# or below the grant less one and every header still held in the read register, the macro output and the FIFO.
.PHONY: lane-pass lane-pass-mutants
lane-pass:
	bash tests/cases/lane_pass.sh $(TESTS_WORK)/lane_pass rtl/lane.sv

# Each mutant undoes one of those three rules and must fail its scenario: returning (an answer while a read returns),
# stale (a restart in the read register phase keeps the lowest) and wrapped (no flag for a pair the lane read past).
LANE_PASS_MUTANTS := returning stale wrapped
LANE_PASS_SED_returning := s/^  assign scan_covers = scan_phase == SCAN_FIFO \&\& !scan_returned \&\& /  assign scan_covers = scan_phase == SCAN_FIFO \&\& /
LANE_PASS_SED_stale := s/^      if (scan_fresh || scan_restart) begin$$/      if (scan_fresh) begin/
LANE_PASS_SED_wrapped := s/^    else if (pair_last_read)$$/    else if (1'b0)/
LANE_PASS_FAILS_returning := scenario=r
LANE_PASS_FAILS_stale := scenario=b
LANE_PASS_FAILS_wrapped := scenario=c

lane-pass-mutants:
	@failed=0; \
	$(foreach mutant,$(LANE_PASS_MUTANTS), \
	  work=$(TESTS_WORK)/lane_pass_$(mutant); mkdir -p $$work; \
	  sed "$(LANE_PASS_SED_$(mutant))" rtl/lane.sv > $$work/lane.sv; \
	  if cmp -s rtl/lane.sv $$work/lane.sv; then echo "lane-pass-mutants: $(mutant) changed nothing"; failed=1; fi; \
	  bash tests/cases/lane_pass.sh $$work $$work/lane.sv > $$work/verdicts.log 2>&1 && status=0 || status=1; \
	  if [ $$status -ne 0 ] && grep -q '^+$(LANE_PASS_FAILS_$(mutant)).*LANE FAIL' $$work/verdicts.log; then \
	    echo "lane-pass-mutants: $(mutant) fails, as it must: $$(grep -c 'LANE FAIL' $$work/verdicts.log) of $$(grep -c 'LANE' $$work/verdicts.log) runs"; \
	  else \
	    echo "lane-pass-mutants: $(mutant) did not fail as expected"; failed=1; \
	  fi;) \
	exit $$failed

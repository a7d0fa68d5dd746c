# The project's own checks beside sign-off, each with a bad input on which it must fail

CHECK_WORK := build/own_checks
NETLIST ?= $(BUILD)/8_final.v
SCAN_CHAIN_REPORT ?= $(BUILD)/reports/scan_chains.txt
XCHECK_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: scan-flush scan-flush-fault reset-xcheck reset-xcheck-fault

# Scan flush of a netlist through all eight chains
scan-flush:
	NETLIST=$(NETLIST) CHAIN_REPORT=$(SCAN_CHAIN_REPORT) WORK=$(CHECK_WORK)/scan_flush $(PYTHON_EXE) scripts/scan_flush.py

scan-flush-fault:
	$(PYTHON_EXE) tests/cases/scan_chain_tied.py $(NETLIST) $(SCAN_CHAIN_REPORT) $(CHECK_WORK)/scan_flush_fault/tied.v
	@status=0; \
	NETLIST=$(CHECK_WORK)/scan_flush_fault/tied.v CHAIN_REPORT=$(SCAN_CHAIN_REPORT) WORK=$(CHECK_WORK)/scan_flush_fault \
	  $(PYTHON_EXE) scripts/scan_flush.py > $(CHECK_WORK)/scan_flush_fault.log 2>&1 || status=$$?; \
	cat $(CHECK_WORK)/scan_flush_fault.log; \
	if [ $$status -ne 0 ] \
	  && grep -qx 'chain 3: the stream does not come out at any length' $(CHECK_WORK)/scan_flush_fault.log \
	  && grep -qx 'scan-flush: FAIL (1 of 8 chains)' $(CHECK_WORK)/scan_flush_fault.log; then \
	  echo "scan-flush-fault: the check fails on chain 3 alone, as it must"; \
	else \
	  echo "scan-flush-fault: the check did not fail on chain 3 alone"; exit 1; \
	fi

# Four-state reset check of the RTL
reset-xcheck:
	RTL_FILES="$(XCHECK_RTL)" WORK=$(CHECK_WORK)/reset_xcheck bash scripts/reset_xcheck.sh

reset-xcheck-fault:
	bash tests/cases/egress_last_unreset.sh $(CHECK_WORK)/reset_xcheck_fault/egress_port.sv
	@status=0; \
	RTL_FILES="$(subst rtl/egress_port.sv,$(CHECK_WORK)/reset_xcheck_fault/egress_port.sv,$(XCHECK_RTL))" \
	  WORK=$(CHECK_WORK)/reset_xcheck_fault bash scripts/reset_xcheck.sh > $(CHECK_WORK)/reset_xcheck_fault.log 2>&1 || status=$$?; \
	cat $(CHECK_WORK)/reset_xcheck_fault.log; \
	if [ $$status -ne 0 ] \
	  && grep -qx 'reset-xcheck longest: FAIL (2 outputs unknown or unsampled: fab0_last fab1_last)' $(CHECK_WORK)/reset_xcheck_fault.log; then \
	  echo "reset-xcheck-fault: the check fails on fab0_last and fab1_last alone, as it must"; \
	else \
	  echo "reset-xcheck-fault: the check did not fail on fab0_last and fab1_last alone"; exit 1; \
	fi

# Credit-limit reload under the crossing model, on the RTL and the patched bench, and the same test failing on
# release 1.1's RTL (commit 87dd6bc) and on the link receiver of the frozen RTL (commit 8164c59), which reloaded
# the held limit after a core reset
.PHONY: limit-crossing limit-crossing-fault limit-crossing-release11 limit-crossing-toggle-mutant
RELEASE11_DIR := $(CHECK_WORK)/release11
RELEASE11_RTL = $(subst rtl/,$(RELEASE11_DIR)/rtl/,$(XCHECK_RTL))

# 4,800 limit reloads over 8 seeds, and the reset steps
limit-crossing: tests-source
	RTL_FILES="$(XCHECK_RTL)" BENCH_FILES="$(TESTS_BENCH)" \
	  bash tests/cases/limit_crossing.sh $(CHECK_WORK)/limit_crossing 1 2 3 4 5 6 7 8

$(RELEASE11_DIR)/applied:
	rm -rf $(RELEASE11_DIR)
	mkdir -p $(RELEASE11_DIR)
	git archive 87dd6bc rtl | tar -x -C $(RELEASE11_DIR)
	touch $@

# Release 1.1's RTL under the patched bench: the reset steps must find the mixed loads
limit-crossing-release11: tests-source $(RELEASE11_DIR)/applied
	@status=0; \
	RTL_FILES="$(RELEASE11_RTL)" BENCH_FILES="$(TESTS_BENCH)" \
	  bash tests/cases/limit_crossing.sh $(CHECK_WORK)/limit_crossing_release11 1 2 3 4 \
	  > $(CHECK_WORK)/limit_crossing_release11.log 2>&1 || status=$$?; \
	cat $(CHECK_WORK)/limit_crossing_release11.log; \
	if [ $$status -ne 0 ] && grep -Eq '^core_reset +2 .*FAIL$$' $(CHECK_WORK)/limit_crossing_release11.log; then \
	  echo "limit-crossing-release11: release 1.1 fails the reset steps, as it must"; \
	else \
	  echo "limit-crossing-release11: release 1.1 did not fail the reset steps"; exit 1; \
	fi

limit-crossing-fault: tests-source
	@mkdir -p $(CHECK_WORK)/limit_crossing_fault
	git show 8164c59:rtl/link_receiver.sv > $(CHECK_WORK)/limit_crossing_fault/link_receiver.sv
	@status=0; \
	RTL_FILES="$(subst rtl/link_receiver.sv,$(CHECK_WORK)/limit_crossing_fault/link_receiver.sv,$(XCHECK_RTL))" \
	  BENCH_FILES="$(TESTS_BENCH)" bash tests/cases/limit_crossing.sh $(CHECK_WORK)/limit_crossing_fault 1 2 3 4 > $(CHECK_WORK)/limit_crossing_fault.log 2>&1 || status=$$?; \
	cat $(CHECK_WORK)/limit_crossing_fault.log; \
	if [ $$status -ne 0 ] && grep -q 'more than the limit' $(CHECK_WORK)/limit_crossing_fault.log; then \
	  echo "limit-crossing-fault: the test fails on the old reload, as it must"; \
	else \
	  echo "limit-crossing-fault: the test did not fail on the old reload"; exit 1; \
	fi

# Sign-off's mutant toggle_seen stuck at 1 survives its zero-delay bench; the crossing model must catch it.
limit-crossing-toggle-mutant: tests-source
	@mkdir -p $(CHECK_WORK)/toggle_mutant
	sed 's/toggle_seen <= toggle_sample;/toggle_seen <= 1'"'"'b1;/' rtl/link_receiver.sv \
	  > $(CHECK_WORK)/toggle_mutant/link_receiver.sv
	! cmp -s rtl/link_receiver.sv $(CHECK_WORK)/toggle_mutant/link_receiver.sv
	@status=0; \
	RTL_FILES="$(subst rtl/link_receiver.sv,$(CHECK_WORK)/toggle_mutant/link_receiver.sv,$(XCHECK_RTL))" \
	  BENCH_FILES="$(TESTS_BENCH)" bash tests/cases/limit_crossing.sh $(CHECK_WORK)/toggle_mutant/run 1 2 3 4 \
	  > $(CHECK_WORK)/toggle_mutant.log 2>&1 || status=$$?; \
	tail -n 20 $(CHECK_WORK)/toggle_mutant.log; \
	if [ $$status -ne 0 ] && grep -q 'FAIL' $(CHECK_WORK)/toggle_mutant.log; then \
	  echo "limit-crossing-toggle-mutant: the crossing model fails on toggle_seen stuck at 1, so it kills the mutant"; \
	else \
	  echo "limit-crossing-toggle-mutant: the crossing model did not fail on toggle_seen stuck at 1"; exit 1; \
	fi

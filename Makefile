# Reconciler build: flow stages, protocol models, testbench and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build/reconciler
SIGNOFF_CONFIG := signoff/reconciler.toml

.PHONY: all ci bench early floorplan-check floorplan-check-fault model signoff release-check own-checks gated-share-final \
  lint clean

all: place

include flow.mk
include checks.mk
include tests/tests.mk
include layout_checks.mk
-include model/model.mk

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module reconciler scripts/lint.vlt \
	  rtl/reconciler_pkg.sv $(filter-out rtl/reconciler_pkg.sv,$(wildcard rtl/*.sv)) models/*.v

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.odb

floorplan-check: place
	CHECK_DB=$(BUILD)/5_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

# The floorplan check failing on the placed design with both staging macros mirrored, pins to the east
FLOORPLAN_FAULT := $(BUILD)/checks/staging_pins_east
floorplan-check-fault: place
	@mkdir -p $(FLOORPLAN_FAULT)
	ODB=$(BUILD)/5_place.odb FAULT_ODB=$(FLOORPLAN_FAULT)/5_place.odb openroad -exit -no_init tests/cases/staging_pins_east.tcl
	@status=0; \
	CHECK_DB=$(FLOORPLAN_FAULT)/5_place.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(FLOORPLAN_FAULT)/check.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|check_floorplan)' $(FLOORPLAN_FAULT)/check.log; \
	if [ $$status -ne 0 ] \
	  && [ $$(grep -cE '^FAIL  \S*u_staging\S* pins face east in MY \([0-9]+ pins\), egress channel to the west$$' $(FLOORPLAN_FAULT)/check.log) -eq 2 ]; then \
	  echo "floorplan-check-fault: the check fails on both staging macros facing east, as it must"; \
	else \
	  echo "floorplan-check-fault: the check did not fail on both staging macros facing east ($(FLOORPLAN_FAULT)/check.log)"; exit 1; \
	fi

ci:
	bash scripts/ci_checks.sh

# Every stage to GDS, the sign-off command in both modes at every corner, the hand-off views, then the
# project's own checks. Each step runs even when an earlier one fails.
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# The sign-off command with the release bars, on the final database that make signoff built; its
# reports go to a folder of their own, so that make signoff's stay.
release-check: final
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff_release/reconciler

own-checks: scan-flush reset-xcheck limit-crossing head-order head-order-own-domain latency-phase edge-carry early-cases throughput \
  run-start-head run-start-status throughput-late scan-window lane-pass \
  clock-report enable-timing outline-check gated-share-final

gated-share-final: final
	ODB=$(BUILD)/8_final.odb openroad -exit -no_init scripts/gated_share.tcl

clean:
	rm -rf build/reconciler build/signoff

# Share of core_clk flops behind the regional gates, and the same check failing on a design whose egress gate is bypassed
gated-share: place
	openroad -exit -no_init scripts/gated_share.tcl

gated-share-fault: place
	openroad -exit -no_init tests/cases/ungate_egress.tcl
	! ODB=build/checks/ungated_egress.odb openroad -exit -no_init scripts/gated_share.tcl

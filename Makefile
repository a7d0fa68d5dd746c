# Reconciler build: flow stages, protocol models, testbench and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build/reconciler
SIGNOFF_CONFIG := signoff/reconciler.toml

.PHONY: all ci bench early floorplan-check model signoff release-check eco-release-check eco13-release-check own-checks \
  gated-share-final lint clean

all: place

include flow.mk
include eco.mk
include checks.mk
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
	openroad -exit -no_init scripts/check_floorplan.tcl

ci:
	bash scripts/ci_checks.sh

# Every stage to GDS, the sign-off command in both modes at every corner, the hand-off views, then
# the project's own checks, for release 1.1 and then for the ECOs of releases 1.2 and 1.3. Each step
# runs even when an earlier one fails.
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) eco-final || status=1; \
	signoff run $(ECO_CONFIG) --record || status=1; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	$(MAKE) release13-eco-final || status=1; \
	signoff run signoff/reconciler_eco13.toml --record || status=1; \
	$(MAKE) release13-eco-views || status=1; \
	$(MAKE) -k release13-eco-own-checks || status=1; \
	exit $$status

# The sign-off command with the release bars, on the final database that make signoff built; its
# reports go to a folder of their own, so that make signoff's stay.
release-check: final
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff_release/reconciler

eco-release-check: eco-final
	signoff run $(ECO_CONFIG) --release --out $(ECO_RELEASE_OUT)

eco13-release-check: release13-eco-release-check

own-checks: scan-flush reset-xcheck clock-report enable-timing outline-check gated-share-final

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

# Functional ECOs on a routed database: release 1.2 on release 1.1's, and release 1.3 on release 1.2's
# The patched RTL and bench are copies in $(ECO) with the patches of eco/ applied. The ECO's stages
# start from $(ECO_START)/8_final.odb and write their own results folder, with the names that the
# finishing scripts expect. The variables below are release 1.2's; release 1.3 runs the same rules
# in a second make with its own (release13-% at the end).

ECO := build/eco
ECO_START := $(BUILD)
ECO_START_TARGET := final
ECO_SRC := $(ECO)/src
ECO_DESIGN := eco/design.json
ECO_CONFIG := signoff/reconciler_eco.toml
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_LIMIT := 200
ECO_PADDING := 0
ECO_RELEASE_OUT := build/signoff_release/reconciler-eco
ECO_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_BENCH = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
ECO_STAMPS := $(ECO)/stamps

.PHONY: eco-source eco-synth eco-edit eco-route eco-final eco-views eco-signoff eco-own-checks eco-bench

# Patched copies of the RTL and the bench
eco-source: $(ECO_SRC)/applied
$(ECO_STAMPS)/source.sha: FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(ECO_PATCHES) rtl/*.sv tb/*.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_SRC)/applied: $(ECO_STAMPS)/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL by release 1.1's synthesis script
eco-synth: $(ECO)/1_synth.v
$(ECO_STAMPS)/synth.sha: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_SRC)/rtl/*.sv $(FLOW)/synth.tcl $(FLOW)/settings/synth.tcl $(FLOW)/platform.tcl)

$(ECO)/1_synth.v: $(ECO_STAMPS)/synth.sha
	$(call run_eco_stage,1_synth,RTL_FILES="$(ECO_RTL)" yosys -c $(FLOW)/synth.tcl)

# Run one ECO tool with its log and elapsed time in the ECO's folder
define run_eco_stage
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@echo "== eco $(1)"
	@start=$$(date +%s); \
	RESULTS=$(ECO) START_RESULTS=$(ECO_START) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) $(2) > $(ECO)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO)/logs/$(1).time; cat $(ECO)/logs/$(1).time; \
	if [ $$status -ne 0 ]; then tail -n 30 $(ECO)/logs/$(1).log; exit $$status; fi
endef

# Own checks on the ECO's layout and patched RTL
ECO_CHECKS := build/own_checks/eco

.PHONY: eco-own-checks eco-scan-flush eco-reset-xcheck eco-clock-report eco-enable-timing eco-outline-check \
  eco-gated-share eco-trunk-compare eco-trunk-compare-fault

eco-own-checks: eco-scan-flush eco-reset-xcheck limit-crossing latency-grant latency-seed50 eco-clock-report eco-trunk-compare \
  eco-enable-timing eco-outline-check eco-gated-share

eco-scan-flush: eco-final
	NETLIST=$(ECO)/8_final.v CHAIN_REPORT=$(ECO)/reports/scan_chains.txt WORK=$(ECO_CHECKS)/scan_flush \
	  $(PYTHON_EXE) scripts/scan_flush.py

eco-reset-xcheck: eco-source
	RTL_FILES="$(ECO_RTL)" WORK=$(ECO_CHECKS)/reset_xcheck bash scripts/reset_xcheck.sh

eco-enable-timing: eco-final
	ODB=$(ECO)/8_final.odb SDC_FUNC=$(SDC_FUNC) openroad -exit -no_init scripts/enable_timing.tcl

eco-outline-check: eco-final
	ODB=$(ECO)/8_final.odb openroad -exit -no_init scripts/outline.tcl

eco-gated-share: eco-final
	ODB=$(ECO)/8_final.odb openroad -exit -no_init scripts/gated_share.tcl

# Insertion and skew at every corner, with the trunk report, on the ECO's layout and on its start
eco-clock-report: eco-final $(ECO_START_TARGET)
	@mkdir -p $(ECO_CHECKS)/clock
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CORNER=$$corner ODB=$(ECO)/8_final.odb REPORT_DIR=$(ECO)/reports SDC_FUNC=$(SDC_FUNC) \
	    openroad -exit -no_init scripts/clock_report.tcl > $(ECO_CHECKS)/clock/eco_$$corner.log 2>&1 || status=1; \
	  cat $(ECO_CHECKS)/clock/eco_$$corner.log; \
	done; \
	CORNER=SS ODB=$(ECO_START)/8_final.odb REPORT_DIR=$(ECO_CHECKS)/clock/start SDC_FUNC=$(SDC_FUNC) \
	  openroad -exit -no_init scripts/clock_report.tcl > $(ECO_CHECKS)/clock/start_SS.log 2>&1 || status=1; \
	exit $$status

# The ECO may move core_clk's latest insertion and its skew at SS by at most 2 ps from its start.
eco-trunk-compare: eco-clock-report
	$(PYTHON_EXE) scripts/trunk_compare.py $(ECO_CHECKS)/clock/start_SS.log $(ECO_CHECKS)/clock/eco_SS.log

eco-trunk-compare-fault: eco-clock-report
	$(PYTHON_EXE) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"(core_clk SS insertion latest )([0-9.]+)", lambda m: m.group(1) + "%.1f" % (float(m.group(2)) + 2.5), text), end="")' \
	  $(ECO_CHECKS)/clock/eco_SS.log > $(ECO_CHECKS)/clock/late_SS.log
	@status=0; \
	$(PYTHON_EXE) scripts/trunk_compare.py $(ECO_CHECKS)/clock/start_SS.log $(ECO_CHECKS)/clock/late_SS.log \
	  > $(ECO_CHECKS)/trunk_compare_fault.log 2>&1 || status=$$?; \
	cat $(ECO_CHECKS)/trunk_compare_fault.log; \
	if [ $$status -ne 0 ] && grep -q '^core_clk insertion .* FAIL$$' $(ECO_CHECKS)/trunk_compare_fault.log; then \
	  echo "eco-trunk-compare-fault: the check fails on an insertion 2.5 ps later, as it must"; \
	else \
	  echo "eco-trunk-compare-fault: the check did not fail on an insertion 2.5 ps later"; exit 1; \
	fi

# The changed registers' cones copied into the routed database, dead gates swept, new flops on their
# leaves and chains, new cells placed with every start cell locked
eco-edit: $(ECO)/eco_edit.odb
$(ECO_STAMPS)/edit.sha: $(ECO)/1_synth.v $(ECO_START)/8_final.odb FORCE
	$(call stamp,$(ECO)/1_synth.v $(ECO_START)/8_final.odb $(FLOW)/eco_cones.py $(FLOW)/eco_edit.tcl $(FLOW)/platform.tcl $(SDC_FUNC))

$(ECO)/eco_edit.odb: $(ECO_STAMPS)/edit.sha
	$(call run_eco_stage,2_edit,ECO_FROM=$(ECO_START)/8_final.odb ECO_LIMIT=$(ECO_LIMIT) ECO_PADDING=$(ECO_PADDING) openroad -exit -no_init -threads 4 $(FLOW)/eco_edit.tcl)

# Repair in both modes with every start cell in place, and a detailed route of the changed nets
eco-route: $(ECO)/eco_route.odb
$(ECO_STAMPS)/route.sha: $(ECO)/eco_edit.odb FORCE
	$(call stamp,$(ECO)/eco_edit.odb $(ECO_START)/8_final.odb $(FLOW)/eco_route.tcl $(FLOW)/settings/eco.tcl $(FLOW)/settings/route.tcl \
	  $(FLOW)/settings/cts.tcl $(FLOW)/settings/cts_repair.tcl $(FLOW)/settings/detail_place.tcl $(FLOW)/settings/floorplan.tcl \
	  $(FLOW)/platform.tcl $(SDC_FUNC) $(SDC_SHIFT))

$(ECO)/eco_route.odb: $(ECO_STAMPS)/route.sha
	$(call run_eco_stage,3_route,openroad -exit -no_init -threads 4 $(FLOW)/eco_route.tcl)

# Final database, extraction, slack in both modes, GDS and picture
eco-final: $(ECO)/8_final.gds
$(ECO_STAMPS)/final.sha: $(ECO)/eco_route.odb FORCE
	$(call stamp,$(ECO)/eco_route.odb $(FLOW)/eco_final.tcl $(FLOW)/gds.sh $(FLOW)/layout_image.py $(FLOW)/platform.tcl $(SDC_FUNC) $(SDC_SHIFT))

$(ECO)/8_final.gds: $(ECO_STAMPS)/final.sha
	$(call run_eco_stage,4_final,openroad -exit -no_init -threads 4 $(FLOW)/eco_final.tcl)
	$(call run_eco_stage,4_final_shift,ECO_SLACK_SHIFT=1 openroad -exit -no_init -threads 4 $(FLOW)/eco_final.tcl)
	$(call run_eco_stage,5_gds,bash $(FLOW)/gds.sh)
	$(call run_eco_stage,6_image,$(PYTHON_EXE) $(FLOW)/layout_image.py)

# Hand-off views of release 1.2, one session a corner
eco-views: $(ECO)/views/reconciler_FF.lib
$(ECO)/views/reconciler_FF.lib: $(ECO)/8_final.gds $(FLOW)/views.tcl
	$(call run_eco_stage,7_views_SS,VIEW_CORNER=SS openroad -exit -no_init -threads 4 $(FLOW)/views.tcl)
	$(call run_eco_stage,7_views_TT,VIEW_CORNER=TT openroad -exit -no_init -threads 4 $(FLOW)/views.tcl)
	$(call run_eco_stage,7_views_FF,VIEW_CORNER=FF openroad -exit -no_init -threads 4 $(FLOW)/views.tcl)
	cp $(SDC_FUNC) $(SDC_SHIFT) $(ECO)/8_final.gds $(ECO)/views/

# Release 1.3: the grant allowance ECO on release 1.2's routed database, stacked on release 1.2's
# patches, with its own folder, configuration and checks
ECO13_LIMIT := 800
ECO13_VARS := ECO=build/eco13 ECO_START=build/eco ECO_START_TARGET=eco-final-start ECO_DESIGN=eco/design13.json \
  ECO_CONFIG=signoff/reconciler_eco13.toml ECO_PATCHES="eco/rtl.patch eco/tb.patch eco/rtl13.patch eco/tb13.patch" \
  ECO_CHECKS=build/own_checks/eco13 CHECK_WORK=build/own_checks/eco13 ECO_LIMIT=$(ECO13_LIMIT) \
  ECO_RELEASE_OUT=build/signoff_release/reconciler-eco13

.PHONY: eco-final-start
eco-final-start:

# Targets that need only the patched sources, and those that need release 1.2's database
RELEASE13_SOURCE_TARGETS := eco-source eco-reset-xcheck latency-grant latency-seed50 latency-grant-release12 limit-crossing

$(addprefix release13-,$(RELEASE13_SOURCE_TARGETS)): eco-source
	$(MAKE) $(ECO13_VARS) $(patsubst release13-%,%,$@)

release13-%: eco-final
	$(MAKE) $(ECO13_VARS) $*

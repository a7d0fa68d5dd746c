# Flow stages from synthesis to GDS, each from the previous checkpoint in $(BUILD)
# A stage depends only on its stamp, which holds the checksums of its inputs and is rewritten
# only when they differ. Its date so moves with the content and never with a rewrite.

FLOW := flow
RTL_FILES ?= rtl/reconciler_pkg.sv $(filter-out rtl/reconciler_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC ?= constraints/reconciler_func.sdc
SDC_SHIFT ?= constraints/reconciler_shift.sdc
STAMPS := $(BUILD)/stamps
PYTHON_EXE ?= python3
LOGS := $(BUILD)/logs

SYNTH_INPUTS := $(RTL_FILES) $(FLOW)/synth.tcl $(FLOW)/settings/synth.tcl $(FLOW)/platform.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(FLOW)/floorplan.tcl $(FLOW)/settings/floorplan.tcl $(FLOW)/platform.tcl
PDN_INPUTS := $(BUILD)/2_floorplan.odb $(FLOW)/pdn.tcl $(FLOW)/settings/pdn.tcl $(FLOW)/platform.tcl
SCAN_INPUTS := $(BUILD)/3_pdn.odb $(FLOW)/scan.tcl $(FLOW)/settings/scan.tcl $(FLOW)/settings/floorplan.tcl $(FLOW)/platform.tcl
PLACE_INPUTS := $(BUILD)/4_scan.odb $(FLOW)/global_place.tcl $(FLOW)/detail_place.tcl $(FLOW)/settings/global_place.tcl \
  $(FLOW)/settings/detail_place.tcl $(FLOW)/settings/floorplan.tcl $(FLOW)/platform.tcl $(FLOW)/placement_image.py $(SDC_FUNC) $(SDC_SHIFT)
CTS_INPUTS := $(BUILD)/5_place.odb $(FLOW)/cts.tcl $(FLOW)/scan_reorder.tcl $(FLOW)/settings/scan.tcl $(FLOW)/cts_repair.tcl $(FLOW)/cts_shift.tcl $(FLOW)/settings/cts.tcl $(FLOW)/settings/cts_repair.tcl \
  $(FLOW)/settings/detail_place.tcl $(FLOW)/settings/floorplan.tcl $(FLOW)/platform.tcl $(SDC_FUNC) $(SDC_SHIFT)
GRT_INPUTS := $(BUILD)/6_cts.odb $(FLOW)/global_route.tcl $(FLOW)/settings/route.tcl $(FLOW)/settings/cts.tcl $(FLOW)/settings/cts_repair.tcl \
  $(FLOW)/settings/detail_place.tcl $(FLOW)/settings/floorplan.tcl $(FLOW)/platform.tcl $(SDC_FUNC)
ROUTE_INPUTS := $(BUILD)/7_1_grt.odb $(FLOW)/detail_route.tcl $(FLOW)/settings/route.tcl $(FLOW)/settings/cts.tcl $(FLOW)/settings/floorplan.tcl $(FLOW)/platform.tcl
ECO_INPUTS := $(BUILD)/7_2_route.odb $(FLOW)/eco.tcl $(FLOW)/settings/eco.tcl $(FLOW)/settings/route.tcl $(FLOW)/settings/cts.tcl $(FLOW)/settings/cts_repair.tcl \
  $(FLOW)/settings/detail_place.tcl $(FLOW)/settings/floorplan.tcl $(FLOW)/platform.tcl $(SDC_FUNC)
ECO_SHIFT_INPUTS := $(BUILD)/7_3_eco.odb $(FLOW)/eco.tcl $(FLOW)/settings/eco.tcl $(FLOW)/settings/route.tcl $(FLOW)/settings/cts.tcl \
  $(FLOW)/settings/cts_repair.tcl $(FLOW)/settings/detail_place.tcl $(FLOW)/settings/floorplan.tcl $(FLOW)/platform.tcl $(SDC_SHIFT) \
  $(SDC_FUNC)
ECO_SLEW_INPUTS := $(BUILD)/7_4_eco_shift.odb $(FLOW)/eco_slew.tcl $(FLOW)/settings/eco.tcl $(FLOW)/settings/route.tcl \
  $(FLOW)/settings/cts.tcl $(FLOW)/settings/cts_repair.tcl $(FLOW)/settings/detail_place.tcl $(FLOW)/settings/floorplan.tcl \
  $(FLOW)/platform.tcl $(SDC_FUNC)
ECO_PIN_INPUTS := $(BUILD)/7_5_eco_slew.odb $(FLOW)/eco_pin.tcl $(FLOW)/eco_pin_route.tcl $(FLOW)/settings/route.tcl $(FLOW)/settings/cts.tcl \
  $(FLOW)/settings/floorplan.tcl $(FLOW)/platform.tcl
FINAL_INPUTS := $(BUILD)/7_6_eco_pin.odb $(FLOW)/final.tcl $(FLOW)/gds.sh $(FLOW)/layout_image.py $(FLOW)/platform.tcl $(SDC_FUNC)

.PHONY: synth floorplan pdn scan place cts grt route eco final views FORCE
FORCE:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
grt: $(BUILD)/7_1_grt.odb
route: $(BUILD)/7_2_route.odb
eco: $(BUILD)/7_6_eco_pin.odb
final: $(BUILD)/8_final.gds
views: $(BUILD)/views/reconciler_FF.lib

# Stamp of the listed inputs: file names and contents
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Run one tool with its log and elapsed time; the stage fails with the tool.
define run_stage
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "== $(1)"
	@start=$$(date +%s); \
	RESULTS=$(BUILD) RTL_FILES="$(RTL_FILES)" SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) $(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(LOGS)/$(1).time; cat $(LOGS)/$(1).time; \
	if [ $$status -ne 0 ]; then tail -n 30 $(LOGS)/$(1).log; exit $$status; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(STAMPS)/pdn.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(PDN_INPUTS))
$(STAMPS)/scan.sha: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(SCAN_INPUTS))
$(STAMPS)/place.sha: $(BUILD)/4_scan.odb FORCE
	$(call stamp,$(PLACE_INPUTS))
$(STAMPS)/cts.sha: $(BUILD)/5_place.odb FORCE
	$(call stamp,$(CTS_INPUTS))
$(STAMPS)/grt.sha: $(BUILD)/6_cts.odb FORCE
	$(call stamp,$(GRT_INPUTS))
$(STAMPS)/route.sha: $(BUILD)/7_1_grt.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))
$(STAMPS)/eco.sha: $(BUILD)/7_2_route.odb FORCE
	$(call stamp,$(ECO_INPUTS))
$(STAMPS)/eco_shift.sha: $(BUILD)/7_3_eco.odb FORCE
	$(call stamp,$(ECO_SHIFT_INPUTS))
$(STAMPS)/eco_slew.sha: $(BUILD)/7_4_eco_shift.odb FORCE
	$(call stamp,$(ECO_SLEW_INPUTS))
$(STAMPS)/eco_pin.sha: $(BUILD)/7_5_eco_slew.odb FORCE
	$(call stamp,$(ECO_PIN_INPUTS))
$(STAMPS)/final.sha: $(BUILD)/7_6_eco_pin.odb FORCE
	$(call stamp,$(FINAL_INPUTS))

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	$(call run_stage,1_synth,yosys -c $(FLOW)/synth.tcl)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,2_floorplan,openroad -exit -no_init -threads 4 $(FLOW)/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call run_stage,3_pdn,openroad -exit -no_init -threads 4 $(FLOW)/pdn.tcl)

$(BUILD)/4_scan.odb: $(STAMPS)/scan.sha
	$(call run_stage,4_scan,openroad -exit -no_init -threads 4 $(FLOW)/scan.tcl)

$(BUILD)/5_place.odb: $(STAMPS)/place.sha
	$(call run_stage,5_1_global_place,openroad -exit -no_init -threads 4 $(FLOW)/global_place.tcl)
	$(call run_stage,5_2_detail_place,openroad -exit -no_init -threads 4 $(FLOW)/detail_place.tcl)
	$(call run_stage,5_3_image,$(PYTHON_EXE) $(FLOW)/placement_image.py)

$(BUILD)/6_cts.odb: $(STAMPS)/cts.sha
	$(call run_stage,6_1_cts,openroad -exit -no_init -threads 4 $(FLOW)/cts.tcl)
	$(call run_stage,6_2_cts_repair,openroad -exit -no_init -threads 4 $(FLOW)/cts_repair.tcl)
	$(call run_stage,6_3_cts_shift,openroad -exit -no_init -threads 4 $(FLOW)/cts_shift.tcl)

$(BUILD)/7_1_grt.odb: $(STAMPS)/grt.sha
	$(call run_stage,7_1_grt,openroad -exit -no_init -threads 4 $(FLOW)/global_route.tcl)

$(BUILD)/7_2_route.odb: $(STAMPS)/route.sha
	$(call run_stage,7_2_route,openroad -exit -no_init -threads 8 $(FLOW)/detail_route.tcl)

$(BUILD)/7_3_eco.odb: $(STAMPS)/eco.sha
	$(call run_stage,7_3_eco_1,ECO_ROUND=1 ECO_FROM=7_2_route ECO_TO=7_3_eco_1 openroad -exit -no_init -threads 8 $(FLOW)/eco.tcl)
	$(call run_stage,7_3_eco_2,ECO_ROUND=2 ECO_FROM=7_3_eco_1 ECO_TO=7_3_eco openroad -exit -no_init -threads 8 $(FLOW)/eco.tcl)

# A round on the shift constraints, since the func rounds do not time the paths that only shift makes
# synchronous, such as a crossing into a synchronizer. It routes the whole block again, which can move func
# hold by a few ps, so a last func round follows, and it passes the database through when func meets timing.
$(BUILD)/7_4_eco_shift.odb: $(STAMPS)/eco_shift.sha
	$(call run_stage,7_4_eco_shift,ECO_ROUND=3 ECO_FROM=7_3_eco ECO_TO=7_4_eco_3 SDC_FUNC=$(SDC_SHIFT) openroad -exit -no_init -threads 8 $(FLOW)/eco.tcl)
	$(call run_stage,7_4_eco_func,ECO_ROUND=4 ECO_FROM=7_4_eco_3 ECO_TO=7_4_eco_shift openroad -exit -no_init -threads 8 $(FLOW)/eco.tcl)

# Load pins that the extracted wires still leave over their slew limit get a buffer of their own.
$(BUILD)/7_5_eco_slew.odb: $(STAMPS)/eco_slew.sha
	$(call run_stage,7_5_eco_slew,openroad -exit -no_init -threads 8 $(FLOW)/eco_slew.tcl)

# An M1 spacing marker between two abutting cells' pins, which the routes above cannot clear, is cleared by
# moving one cell a site apart; only its nets are routed again. With no marker the database passes through.
$(BUILD)/7_6_eco_pin.odb: $(STAMPS)/eco_pin.sha
	$(call run_stage,7_6_eco_pin,openroad -exit -no_init -threads 8 $(FLOW)/eco_pin.tcl)

$(BUILD)/8_final.gds: $(STAMPS)/final.sha
	$(call run_stage,8_1_final,openroad -exit -no_init -threads 4 $(FLOW)/final.tcl)
	$(call run_stage,8_2_gds,bash $(FLOW)/gds.sh)
	$(call run_stage,8_3_image,$(PYTHON_EXE) $(FLOW)/layout_image.py)

# Hand-off views, one session a corner
$(BUILD)/views/reconciler_FF.lib: $(BUILD)/8_final.gds $(FLOW)/views.tcl
	$(call run_stage,9_views_SS,VIEW_CORNER=SS openroad -exit -no_init -threads 4 $(FLOW)/views.tcl)
	$(call run_stage,9_views_TT,VIEW_CORNER=TT openroad -exit -no_init -threads 4 $(FLOW)/views.tcl)
	$(call run_stage,9_views_FF,VIEW_CORNER=FF openroad -exit -no_init -threads 4 $(FLOW)/views.tcl)
	cp $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/8_final.gds $(BUILD)/views/

TOP = delphos_vca
THREADS = 8
BUILD = build
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
STAMPS = $(BUILD)/stamps
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FILES := $(wildcard constraints/*.sdc)
SDC = constraints/func.sdc

export TOP BUILD REPORTS PLATFORM_DIR SDC

YOSYS = yosys -q -c
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan gpl place reports gpl-reports FORCE
all: place

-include model/model.mk
-include flow/checks.mk
-include flow/backend.mk

# A stamp holds the sha256 of a stage's inputs, their content only, and is
# rewritten only when that changes, so a fresh checkout over an old build/
# redoes nothing that is current.
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@{ echo "$(THREADS)$(if $(2), $(2)) $(RTL_FILES)"; sha256sum $(1) | cut -c1-64; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a tool into its log; on failure show the end of the log
define run
	@echo "$(2)"
	@$(1) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }
endef

# synthesis
synth: $(BUILD)/1_synth.v

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl)

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call run,RTL_FILES="$(RTL_FILES)" OUT=$@.tmp $(YOSYS) flow/synth.tcl,1_synth)
	@mv $@.tmp $@

# floorplan: outline, macros, pins, taps, grid and scan flops
floorplan: $(BUILD)/2_floorplan.odb

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v flow/platform.tcl flow/floorplan.tcl flow/grid.tcl $(SDC_FILES))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	@rm -f $@
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

# global placement, scan chains, port buffers and a legalized copy
gpl: $(BUILD)/3_1_gpl.odb gpl-reports

$(STAMPS)/gpl: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb flow/platform.tcl flow/timing.tcl flow/estimates.tcl flow/global_place.tcl $(SDC_FILES))

$(BUILD)/3_1_gpl.odb $(BUILD)/3_1_gpl_legal.odb &: $(STAMPS)/gpl
	@rm -f $(BUILD)/3_1_gpl.odb $(BUILD)/3_1_gpl_legal.odb
	$(call run,$(OPENROAD) flow/global_place.tcl,3_1_gpl)

# placement: repair and detailed placement
place: $(BUILD)/3_place.odb reports

$(STAMPS)/place: $(BUILD)/3_1_gpl.odb FORCE
	$(call stamp,$(BUILD)/3_1_gpl.odb flow/platform.tcl flow/timing.tcl flow/estimates.tcl flow/record_area.tcl flow/padding.tcl flow/place.tcl $(SDC_FILES))

$(BUILD)/3_place.odb: $(STAMPS)/place
	@rm -f $@
	$(call run,$(OPENROAD) flow/place.tcl,3_place)

# timing at the slow corner with estimated parasitics, in each at-speed mode
reports: $(REPORTS)/3_place_func.txt $(REPORTS)/3_place_capture.txt
gpl-reports: $(REPORTS)/3_1_gpl_func.txt $(REPORTS)/3_1_gpl_capture.txt

$(STAMPS)/3_place_%: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb flow/platform.tcl flow/timing.tcl flow/estimates.tcl flow/report.tcl $(SDC_FILES))

$(REPORTS)/3_place_%.txt: $(STAMPS)/3_place_%
	$(call run,STAGE=3_place MODE=$* $(OPENROAD) flow/report.tcl,3_place_$*)
	@cat $@

$(STAMPS)/3_1_gpl_%: $(BUILD)/3_1_gpl.odb FORCE
	$(call stamp,$(BUILD)/3_1_gpl.odb flow/platform.tcl flow/timing.tcl flow/estimates.tcl flow/report.tcl $(SDC_FILES))

$(REPORTS)/3_1_gpl_%.txt: $(STAMPS)/3_1_gpl_%
	$(call run,STAGE=3_1_gpl MODE=$* $(OPENROAD) flow/report.tcl,3_1_gpl_$*)
	@cat $@

.PRECIOUS: $(STAMPS)/% $(STAMPS)/3_place_% $(STAMPS)/3_1_gpl_% $(STAMPS)/views_%

FORCE:

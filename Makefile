# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
# OUTLINE=reduced builds the outline less the south strip, by default in build/reduced.
OUTLINE ?= base
BUILD ?= $(if $(filter base,$(OUTLINE)),build/flow,build/$(OUTLINE))
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
SYNTH_RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/codling_bhd/base
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_INPUTS := flow/config.mk flow/codling_bhd_func.sdc flow/open_design.tcl flow/outline.tcl flow/layer_rc.tcl

export THREADS
export OUTLINE
export FLOW_HOME
export BUILD_DIR := $(CURDIR)/$(BUILD)
export PROJECT_DIR := $(CURDIR)

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS)
# Every stage runs in the ORFS environment, so the scripts see the same platform settings as synthesis.
STAGE = mkdir -p $(BUILD)/logs && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) $(2) 2>&1 | tee $(BUILD)/logs/$(notdir $(basename $(1)))$(3).log

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all flow synth floorplan macros pins scan grid place check-place check-floorplan check-faults early clean-flow
all: flow
flow: check-place check-floorplan

# SOURCE STAMPS
# Stages depend on the checksums of their sources, not on their dates. A stamp is rewritten only when a checksum
# differs. A missing stamp takes the date of its newest source, to avoid redoing a build made before the stamps.
# Every stamp recipe starts with + and also runs under make -n. A dry run would otherwise take each stamp as
# changed and list every stage.
# The temporary file is named for the shell's process, because parallel sessions can share one build.
STAMPS := $(BUILD)/stamps
STAMP = mkdir -p $(@D) && new=$@.$$$$ && sha256sum $(1) > $$new && \
	if [ ! -e $@ ]; then touch -r $$(ls -t $(1) | head -n 1) $$new && mv $$new $@; \
	elif cmp -s $$new $@; then rm $$new; \
	else mv $$new $@; fi

.PHONY: FORCE
FORCE:

# SRAM VIEWS
KIT_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
	$(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(BUILD)/lib/$(macro)_$(corner).lib))

$(BUILD)/lib/%.lib: $(KIT_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

# SYNTHESIS
synth: $(BUILD)/1_synth.odb

$(STAMPS)/synth.sha256: FORCE
	+@$(call STAMP,$(RTL) flow/config.mk flow/codling_bhd_func.sdc)

$(BUILD)/1_synth.odb: $(STAMPS)/synth.sha256 | $(SRAM_LIBS)
	mkdir -p $(BUILD)/logs
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(SYNTH_RESULTS)/1_synth.odb $@
	cp $(SYNTH_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_WORK)/reports/ihp-sg13g2/codling_bhd/base/synth_stat.txt $(BUILD)/synth_stat.txt

# FLOORPLAN
floorplan: $(BUILD)/2_1_floorplan.odb
macros: $(BUILD)/2_2_macros.odb
pins: $(BUILD)/2_3_pins.odb

$(STAMPS)/floorplan.sha256: FORCE
	+@$(call STAMP,flow/floorplan.tcl $(FLOW_INPUTS))

# The floorplan is redone when a build folder changes outline. A folder without a record was built as the base,
# so its record is dated to the epoch to avoid redoing it.
$(STAMPS)/outline: FORCE
	+@mkdir -p $(@D) && if [ ! -e $@ ]; then echo base > $@ && touch -d @0 $@; fi && \
	if [ "$$(cat $@)" != "$(OUTLINE)" ]; then echo $(OUTLINE) > $@; fi

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.odb $(STAMPS)/floorplan.sha256 $(STAMPS)/outline
	$(call STAGE,flow/floorplan.tcl)

$(STAMPS)/macro_place.sha256: FORCE
	+@$(call STAMP,flow/macro_place.tcl $(FLOW_INPUTS))

$(BUILD)/2_2_macros.odb: $(BUILD)/2_1_floorplan.odb $(STAMPS)/macro_place.sha256
	$(call STAGE,flow/macro_place.tcl)

$(STAMPS)/pins.sha256: FORCE
	+@$(call STAMP,flow/pins.tcl flow/pin_table.tcl $(FLOW_INPUTS))

$(BUILD)/2_3_pins.odb: $(BUILD)/2_2_macros.odb $(STAMPS)/pins.sha256
	$(call STAGE,flow/pins.tcl)

# SCAN AND POWER GRID
scan: $(BUILD)/2_4_scan.odb
grid: $(BUILD)/2_5_grid.odb

$(STAMPS)/scan_replace.sha256: FORCE
	+@$(call STAMP,flow/scan_replace.tcl $(FLOW_INPUTS))

$(BUILD)/2_4_scan.odb: $(BUILD)/2_3_pins.odb $(STAMPS)/scan_replace.sha256
	$(call STAGE,flow/scan_replace.tcl)

$(STAMPS)/power_grid.sha256: FORCE
	+@$(call STAMP,flow/power_grid.tcl $(FLOW_INPUTS))

$(BUILD)/2_5_grid.odb: $(BUILD)/2_4_scan.odb $(STAMPS)/power_grid.sha256
	$(call STAGE,flow/power_grid.tcl)

# PLACEMENT
place: $(BUILD)/3_place.odb

$(STAMPS)/global_place.sha256: FORCE
	+@$(call STAMP,flow/global_place.tcl $(FLOW_INPUTS))

$(BUILD)/3_place.odb: $(BUILD)/2_5_grid.odb $(STAMPS)/global_place.sha256
	$(call STAGE,flow/global_place.tcl)

# CHECKS
check-place: $(BUILD)/3_place.odb flow/check_placed.tcl flow/codling_bhd_shift.sdc
	$(call STAGE,flow/check_placed.tcl,CHECK_MODE=func,_func)
	$(call STAGE,flow/check_placed.tcl,CHECK_MODE=shift,_shift)

check-floorplan: $(BUILD)/2_4_scan.odb $(BUILD)/3_place.odb scripts/check_floorplan.tcl
	$(call STAGE,scripts/check_floorplan.tcl,CHECK_DATABASE=$(BUILD_DIR)/2_4_scan.odb,_scan)
	$(call STAGE,scripts/check_floorplan.tcl)

# Each planted fault must make its check fail. The logs keep the failing output.
FLOOR_FAULTS := pin_moved cell_in_notch wire_on_topmetal1
PLACE_FAULTS := macro_overlap supply_open capture_renamed

check-faults: $(BUILD)/3_place.odb flow/plant_fault.tcl scripts/check_floorplan.tcl flow/check_placed.tcl
	for fault in $(FLOOR_FAULTS) $(PLACE_FAULTS); do \
		$(call STAGE,flow/plant_fault.tcl,FAULT=$$fault,_$$fault) || exit 1; \
	done
	for fault in $(FLOOR_FAULTS); do \
		if $(call STAGE,scripts/check_floorplan.tcl,CHECK_DATABASE=$(BUILD_DIR)/faults/$$fault/3_place.odb,_$$fault); \
		then echo "check_floorplan missed $$fault"; exit 1; fi; \
	done
	for fault in $(PLACE_FAULTS); do \
		if $(call STAGE,flow/check_placed.tcl,CHECK_MODE=func CHECK_DATABASE=$(BUILD_DIR)/faults/$$fault/3_place.odb,_$$fault); \
		then echo "check_placed missed $$fault"; exit 1; fi; \
	done
	@echo "every planted fault was caught"

early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --early $(BUILD)/3_place.odb

clean-flow:
	rm -rf $(BUILD)

# WIRE PARASITICS
# flow/layer_rc.tcl is fitted to a routed database and its sign-off extraction, and is committed with its source
# named inside. Every stage from the floorplan on reads it.
PYTHON ?= $(or $(PYTHON_EXE),python3)
RC_DATABASE ?= build/signoff/codling_bhd-base/layout/final.odb
RC_SPEF ?= build/signoff/codling_bhd-base/parasitics/slow_1p08V_125C.spef
RC_SOURCE ?= the slow-corner extraction of the second routed database

.PHONY: layer-rc
layer-rc: | $(SRAM_LIBS)
	$(call STAGE,scripts/correlate_rc.tcl,RC_DATABASE=$(abspath $(RC_DATABASE)) RC_SPEF=$(abspath $(RC_SPEF)) \
		RC_TABLE=$(BUILD_DIR)/rc_table.csv)
	$(PYTHON) scripts/correlate_rc.py $(BUILD)/rc_table.csv flow/layer_rc.tcl --source "$(RC_SOURCE)"

# BACK END AND CHECKS
include flow/backend.mk
include flow/checks.mk
include flow/handoff.mk

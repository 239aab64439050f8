# HAND-OFF VIEWS
HANDOFF := $(BUILD)/handoff
HANDOFF_ODB ?= $(BUILD)/6_final.odb
HANDOFF_GDS ?= $(BUILD)/6_final.gds
# The views are written from the database that the ECO rounds leave. A database from elsewhere is named with
# HANDOFF_ODB, HANDOFF_GDS and HANDOFF_READY together.
HANDOFF_READY ?= $(HANDOFF_ODB) $(BUILD)/7_eco.odb
# Timing models and the SDC are timed with the extracted SPEF. Before routing, HANDOFF_PARASITICS=placement
# estimates the wires from placement instead, for an early look at the port timing.
HANDOFF_PARASITICS ?= spef
HANDOFF_SPEF = $(if $(filter spef,$(HANDOFF_PARASITICS)),$(HANDOFF)/codling_bhd_$(1).spef)

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/codling_bhd,.gds .lef .v _slow.spef _fast.spef _slow.lib _fast.lib \
	_func.sdc _shift.sdc)

# Each session logs under its own ORFS name, so that parallel sessions never share a log.
HANDOFF_STAGE = mkdir -p $(HANDOFF)/logs && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)$(3) \
	HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
	HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) $(2) 2>&1 | tee $(HANDOFF)/logs/$(1)$(3).log

.PHONY: handoff compare-pins check-pin-faults

handoff: $(HANDOFF_VIEWS)

# LAYOUT
$(HANDOFF)/codling_bhd.gds: $(HANDOFF_GDS) $(HANDOFF_READY)
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLIST
$(STAMPS)/8_1_abstract.sha256: FORCE
	+@$(call STAMP,flow/8_1_abstract.tcl)

$(HANDOFF)/codling_bhd.lef $(HANDOFF)/codling_bhd.v &: $(HANDOFF_READY) $(STAMPS)/8_1_abstract.sha256
	$(call HANDOFF_STAGE,8_1_abstract)

# PARASITICS
$(STAMPS)/8_2_parasitics.sha256: FORCE
	+@$(call STAMP,flow/8_2_parasitics.tcl)

$(HANDOFF)/codling_bhd_%.spef: $(HANDOFF_READY) $(STAMPS)/8_2_parasitics.sha256
	$(call HANDOFF_STAGE,8_2_parasitics,HANDOFF_CORNER=$*,_$*)

# TIMING MODELS
$(STAMPS)/8_3_timing_model.sha256: FORCE
	+@$(call STAMP,flow/8_3_timing_model.tcl flow/codling_bhd_func.sdc)

# One session for each corner, because a session with both corners loaded gives every model the slow corner's
# clock-to-output.
$(HANDOFF)/codling_bhd_%.lib: $(HANDOFF_READY) $(call HANDOFF_SPEF,%) $(STAMPS)/8_3_timing_model.sha256 \
		| $(SRAM_LIBS)
	$(call HANDOFF_STAGE,8_3_timing_model,HANDOFF_CORNER=$*,_$*)

# CONSTRAINTS
# A stamp from a pattern rule would otherwise be deleted after the run as an intermediate file.
.NOTINTERMEDIATE: $(STAMPS)/8_4_constraints_%.sha256

$(STAMPS)/8_4_constraints_%.sha256: FORCE
	+@$(call STAMP,flow/8_4_constraints.tcl flow/codling_bhd_$*.sdc flow/open_design.tcl)

$(HANDOFF)/codling_bhd_%.sdc: $(HANDOFF_READY) $(call HANDOFF_SPEF,slow) $(call HANDOFF_SPEF,fast) \
		$(STAMPS)/8_4_constraints_%.sha256 | $(SRAM_LIBS)
	$(call HANDOFF_STAGE,8_4_constraints,HANDOFF_MODE=$*,_$*)

# PIN COMPARISON
# STRIP_UM defaults to the reduced outline's strip in the outline script.
BASE_ODB ?= $(BUILD)/6_final.odb
PIN_TABLE ?= $(HANDOFF)/pin_comparison.txt
PIN_LOG ?= $(HANDOFF)/logs/compare_pins.log

compare-pins: scripts/compare_pins.tcl
	@test -n "$(REDUCED_ODB)" || { echo "compare-pins needs REDUCED_ODB, the reduced outline's database"; exit 1; }
	mkdir -p $(dir $(PIN_TABLE)) $(dir $(PIN_LOG))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/compare_pins.tcl RUN_LOG_NAME_STEM=compare_pins \
		CHECK_BASE=$(abspath $(BASE_ODB)) CHECK_REDUCED=$(abspath $(REDUCED_ODB)) \
		$(if $(STRIP_UM),CHECK_STRIP_UM=$(STRIP_UM)) CHECK_TABLE=$(abspath $(PIN_TABLE)) \
		2>&1 | tee $(PIN_LOG)

# A copy of the base with its south pins raised by the strip must pass. The same copy with one west pin moved by
# a track must fail. The logs and tables of both runs are kept.
PIN_FAULTS := $(BUILD)/faults/pins

check-pin-faults: $(BASE_ODB) flow/plant_pin_fault.tcl scripts/compare_pins.tcl
	$(call HANDOFF_STAGE,plant_pin_fault,FAULT=south_raised FAULT_SOURCE=$(abspath $(BASE_ODB)) \
		FAULT_OUTPUT=$(abspath $(PIN_FAULTS))/south_raised.odb,_south_raised)
	$(call HANDOFF_STAGE,plant_pin_fault,FAULT=west_moved FAULT_SOURCE=$(abspath $(PIN_FAULTS))/south_raised.odb \
		FAULT_OUTPUT=$(abspath $(PIN_FAULTS))/west_moved.odb,_west_moved)
	$(MAKE) --no-print-directory compare-pins REDUCED_ODB=$(PIN_FAULTS)/south_raised.odb \
		PIN_TABLE=$(PIN_FAULTS)/south_raised.txt PIN_LOG=$(HANDOFF)/logs/compare_pins_south_raised.log
	if $(MAKE) --no-print-directory compare-pins REDUCED_ODB=$(PIN_FAULTS)/west_moved.odb \
		PIN_TABLE=$(PIN_FAULTS)/west_moved.txt PIN_LOG=$(HANDOFF)/logs/compare_pins_west_moved.log; \
	then echo "compare_pins missed the moved west pin"; exit 1; fi
	@echo "the raised south pins pass and the moved west pin fails"

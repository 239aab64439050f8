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

# Functional models at every corner. The shift models are for the chip's scan timing, which is signed off at the
# slow and fast corners only.
HANDOFF_CORNERS := slow typ fast
HANDOFF_SHIFT_CORNERS := slow fast
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/codling_bhd,.gds .lef .v _func.sdc _shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) \
	$(foreach corner,$(HANDOFF_SHIFT_CORNERS),_shift_$(corner).lib))

# Each session logs under its own ORFS name, so that parallel sessions never share a log.
HANDOFF_STAGE = mkdir -p $(HANDOFF)/logs && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)$(3) \
	HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
	HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) $(2) 2>&1 | tee $(HANDOFF)/logs/$(1)$(3).log

.PHONY: handoff compare-pins check-pin-faults check-handoff read-handoff check-handoff-faults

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
	+@$(call STAMP,flow/8_3_timing_model.tcl flow/codling_bhd_func.sdc flow/codling_bhd_shift.sdc)

# One session for each corner and mode, because a session with several corners loaded gives every model the slow
# corner's clock-to-output. The shift rule has the shorter stem, so make prefers it for the shift models.
$(HANDOFF)/codling_bhd_%.lib: $(HANDOFF_READY) $(call HANDOFF_SPEF,%) $(STAMPS)/8_3_timing_model.sha256 \
		| $(SRAM_LIBS)
	$(call HANDOFF_STAGE,8_3_timing_model,HANDOFF_CORNER=$* HANDOFF_MODE=func,_$*)

$(HANDOFF)/codling_bhd_shift_%.lib: $(HANDOFF_READY) $(call HANDOFF_SPEF,%) $(STAMPS)/8_3_timing_model.sha256 \
		| $(SRAM_LIBS)
	$(call HANDOFF_STAGE,8_3_timing_model,HANDOFF_CORNER=$* HANDOFF_MODE=shift,_shift_$*)

# CONSTRAINTS
# A stamp from a pattern rule would otherwise be deleted after the run as an intermediate file.
.NOTINTERMEDIATE: $(STAMPS)/8_4_constraints_%.sha256

$(STAMPS)/8_4_constraints_%.sha256: FORCE
	+@$(call STAMP,flow/8_4_constraints.tcl flow/codling_bhd_$*.sdc flow/open_design.tcl)

$(HANDOFF)/codling_bhd_%.sdc: $(HANDOFF_READY) $(call HANDOFF_SPEF,slow) $(call HANDOFF_SPEF,fast) \
		$(STAMPS)/8_4_constraints_%.sha256 | $(SRAM_LIBS)
	$(call HANDOFF_STAGE,8_4_constraints,HANDOFF_MODE=$*,_$*)

# PIN COMPARISON
# Each outline is given as its database or as its LEF abstract, for example
#   make compare-pins BASE_VIEW=build/flow/handoff/codling_bhd.lef REDUCED_VIEW=build/reduced/handoff/codling_bhd.lef
# STRIP_UM defaults to the reduced outline's strip in the outline script.
BASE_ODB ?= $(BUILD)/6_final.odb
BASE_VIEW ?= $(BASE_ODB)
REDUCED_VIEW ?= $(REDUCED_ODB)
PIN_TABLE ?= $(HANDOFF)/pin_comparison.txt
PIN_LOG ?= $(HANDOFF)/logs/compare_pins.log

compare-pins: scripts/compare_pins.tcl
	@test -n "$(REDUCED_VIEW)" || { echo "compare-pins needs REDUCED_VIEW (or REDUCED_ODB), the reduced outline's database or abstract"; exit 1; }
	mkdir -p $(dir $(PIN_TABLE)) $(dir $(PIN_LOG))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/compare_pins.tcl RUN_LOG_NAME_STEM=compare_pins \
		CHECK_BASE=$(abspath $(BASE_VIEW)) CHECK_REDUCED=$(abspath $(REDUCED_VIEW)) \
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

# READBACK
# The views are read as the chip would read them: the abstract and each model in OpenROAD under a stub top level,
# the GDS in KLayout against the abstract's pins, and each model against the block's own netlist and extraction.
# Every step runs, and the target fails if any of them fails. HANDOFF_CHECKED names another folder of views.
HANDOFF_CHECKED ?= $(HANDOFF)
HANDOFF_REPORTS ?= $(HANDOFF)/checks
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),func:$(corner)) $(foreach corner,$(HANDOFF_SHIFT_CORNERS),shift:$(corner))
# The models' arcs and the block's own timing are the same paths in the same conditions, so they may differ only by
# rounding and the interpolation of the load table.
MODEL_LIMIT_NS ?= 0.005
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
PYTHON_KLAYOUT = $${PYTHON_EXE:?names no Python with the klayout module}

# The arguments are the mode, the corner, the folder of views and the folder of reports.
READ_HANDOFF = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/read_handoff.tcl RUN_LOG_NAME_STEM=read_handoff_$(1)_$(2) \
	OUTLINE=$(OUTLINE) CHECK_HANDOFF=$(abspath $(3)) CHECK_MODE=$(1) CHECK_CORNER=$(2) \
	CHECK_FIGURES=$(abspath $(4))/figures_$(1)_$(2).txt CHECK_PINS=$(abspath $(4))/abstract_pins.txt \
	2>&1 | tee $(4)/read_handoff_$(1)_$(2).log

READ_GDS = $(PYTHON_KLAYOUT) scripts/check_handoff_gds.py $(1)/codling_bhd.gds $(2)/abstract_pins.txt $(LAYER_MAP) \
	2>&1 | tee $(2)/read_gds.log

COMPARE_MODEL = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/compare_models.tcl RUN_LOG_NAME_STEM=compare_model_$(1)_$(2) \
	CHECK_HANDOFF=$(abspath $(3)) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIMIT_NS=$(MODEL_LIMIT_NS) \
	CHECK_FIGURES=$(abspath $(4))/figures_$(1)_$(2).txt 2>&1 | tee $(4)/compare_model_$(1)_$(2).log

check-handoff: $(HANDOFF_VIEWS) | $(SRAM_LIBS)
	$(MAKE) --no-print-directory read-handoff

# Reports of an earlier run are removed first, so that no step reads a stale pin table or figure.
read-handoff: | $(SRAM_LIBS)
	@rm -rf $(HANDOFF_REPORTS) && mkdir -p $(HANDOFF_REPORTS); passed=0; failed=0; \
	for model in $(HANDOFF_MODELS); do \
		mode=$${model%:*}; corner=$${model#*:}; \
		$(call STEP,read $$mode $$corner model and abstract,$(call READ_HANDOFF,$${mode},$${corner},$(HANDOFF_CHECKED),$(HANDOFF_REPORTS))); \
	done; \
	$(call STEP,read GDS against abstract,$(call READ_GDS,$(HANDOFF_CHECKED),$(HANDOFF_REPORTS))); \
	for model in $(HANDOFF_MODELS); do \
		mode=$${model%:*}; corner=$${model#*:}; \
		$(call STEP,compare $$mode $$corner model with block,$(call COMPARE_MODEL,$${mode},$${corner},$(HANDOFF_CHECKED),$(HANDOFF_REPORTS))); \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(HANDOFF_REPORTS)/summary.txt; \
	test $$failed -eq 0

# Each planted fault must fail its check, and on the fault itself: the log must name it. A readback that has to pass
# before the check under test (for the pin table or the figures) stops the target when it fails.
HANDOFF_FAULTS := $(BUILD)/faults/handoff
PLANT_HANDOFF = $(PYTHON_KLAYOUT) flow/plant_handoff_fault.py $(1) $(HANDOFF) $(HANDOFF_FAULTS)/$(1)
EXPECT_FAILURE = if ( set -o pipefail; $(2) ); then echo "MISSED $(1)"; exit 1; fi; \
	grep -q '$(4)' $(3) || { echo "$(1) failed on something other than the planted fault"; exit 1; }; \
	echo "CAUGHT $(1)"

# The pin faults are compared with the base abstract. In the reduced outline that is the base build's own, and the
# planted copies of the reduced abstract keep their south pins where the flow put them.
BASE_HANDOFF ?= $(if $(filter base,$(OUTLINE)),$(HANDOFF),build/flow/handoff)
BASE_ABSTRACT := $(BASE_HANDOFF)/codling_bhd.lef

check-handoff-faults: $(HANDOFF_VIEWS) flow/plant_handoff_fault.py scripts/read_handoff.tcl scripts/check_handoff_gds.py \
		scripts/compare_models.tcl scripts/compare_pins.tcl | $(SRAM_LIBS)
	@test -f $(BASE_ABSTRACT) || { echo "no base abstract $(BASE_ABSTRACT): run make handoff in the base outline, or name its folder with BASE_HANDOFF"; exit 1; }
	set -e; for fault in lef_pin_moved lef_south_raised lef_west_moved lib_arc_removed lib_truncated \
		lib_corner_swapped gds_topmetal2; do \
		$(call PLANT_HANDOFF,$$fault); mkdir -p $(HANDOFF_FAULTS)/$$fault/checks; \
	done
	$(call READ_HANDOFF,func,slow,$(HANDOFF_FAULTS)/lef_pin_moved,$(HANDOFF_FAULTS)/lef_pin_moved/checks)
	$(call EXPECT_FAILURE,abstract pin moved against the GDS,\
		$(call READ_GDS,$(HANDOFF_FAULTS)/lef_pin_moved,$(HANDOFF_FAULTS)/lef_pin_moved/checks),\
		$(HANDOFF_FAULTS)/lef_pin_moved/checks/read_gds.log,pin near_valid: no Metal3 pin shape)
	$(call READ_HANDOFF,func,slow,$(HANDOFF_FAULTS)/gds_topmetal2,$(HANDOFF_FAULTS)/gds_topmetal2/checks)
	$(call EXPECT_FAILURE,GDS shape on TopMetal2,\
		$(call READ_GDS,$(HANDOFF_FAULTS)/gds_topmetal2,$(HANDOFF_FAULTS)/gds_topmetal2/checks),\
		$(HANDOFF_FAULTS)/gds_topmetal2/checks/read_gds.log,shapes on TopMetal2)
	$(call EXPECT_FAILURE,setup arc removed from the slow model,\
		$(call READ_HANDOFF,func,slow,$(HANDOFF_FAULTS)/lib_arc_removed,$(HANDOFF_FAULTS)/lib_arc_removed/checks),\
		$(HANDOFF_FAULTS)/lib_arc_removed/checks/read_handoff_func_slow.log,far_data\[5\] has only a hold check)
	$(call EXPECT_FAILURE,typical model cut short,\
		$(call READ_HANDOFF,func,typ,$(HANDOFF_FAULTS)/lib_truncated,$(HANDOFF_FAULTS)/lib_truncated/checks),\
		$(HANDOFF_FAULTS)/lib_truncated/checks/read_handoff_func_typ.log,codling_bhd_typ.lib cannot be read)
	$(call READ_HANDOFF,func,fast,$(HANDOFF_FAULTS)/lib_corner_swapped,$(HANDOFF_FAULTS)/lib_corner_swapped/checks)
	$(call EXPECT_FAILURE,slow arcs in the fast model,\
		$(call COMPARE_MODEL,func,fast,$(HANDOFF_FAULTS)/lib_corner_swapped,$(HANDOFF_FAULTS)/lib_corner_swapped/checks),\
		$(HANDOFF_FAULTS)/lib_corner_swapped/checks/compare_model_func_fast.log,differs from the block by more than)
	$(MAKE) --no-print-directory compare-pins BASE_VIEW=$(BASE_ABSTRACT) \
		REDUCED_VIEW=$(HANDOFF_FAULTS)/lef_south_raised/codling_bhd.lef \
		PIN_TABLE=$(HANDOFF_FAULTS)/lef_south_raised/checks/pin_comparison.txt \
		PIN_LOG=$(HANDOFF_FAULTS)/lef_south_raised/checks/compare_pins.log
	$(call EXPECT_FAILURE,west pin moved in the reduced abstract,\
		$(MAKE) --no-print-directory compare-pins BASE_VIEW=$(BASE_ABSTRACT) \
		REDUCED_VIEW=$(HANDOFF_FAULTS)/lef_west_moved/codling_bhd.lef \
		PIN_TABLE=$(HANDOFF_FAULTS)/lef_west_moved/checks/pin_comparison.txt \
		PIN_LOG=$(HANDOFF_FAULTS)/lef_west_moved/checks/compare_pins.log,\
		$(HANDOFF_FAULTS)/lef_west_moved/checks/compare_pins.log,^near_valid .*FAIL)
	@echo "every planted hand-off fault was caught, and the raised south pins pass"

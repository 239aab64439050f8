# RELEASE 1.1 ECO
# The Makefile does not include this file. Its targets build the ECO form of release 1.1 at commit 59964a9, where
# the sources are release 1.0's. Release 1.0's RTL, scripts and databases stay as they are. The patch holds the RTL, model, testbench and case
# changes of release 1.1 and is applied to a copy of those sources. Each outline's ECO runs in a folder of its own,
# seeded with a copy of that outline's release 1.0 final views, so that the 1.0 database stays the frozen start.
ECO_PATCH := eco/release_1_1.patch
ECO_SOURCE := build/eco_source
ECO_BUILD := $(BUILD)_eco
ECO_LOGS := $(ECO_BUILD)/logs
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SIGNOFF_CONFIG := signoff/codling_bhd_eco.toml
ECO_SIGNOFF_VARS = -D outline=$(OUTLINE) -D build=$(BUILD) -D eco=$(ECO_BUILD)
ECO_SOURCE_FILES := $(RTL) $(wildcard model/*.py) $(wildcard tb/*.sv) $(shell find tests/cases -type f | sort) design.json

# Every ECO stage runs with the ECO folder as its build folder, and at its own thread count whatever THREADS is,
# because the detailed router's result depends on the count. At 5 threads the ECO reproduces its recorded figures.
ECO_THREADS := 5
ECO_STAGE = mkdir -p $(ECO_LOGS) && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=eco_$(1) BUILD_DIR=$(CURDIR)/$(ECO_BUILD) \
	WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs NUM_CORES=$(ECO_THREADS) THREADS=$(ECO_THREADS) $(2) 2>&1 | tee $(ECO_LOGS)/$(1)$(3).log

.PHONY: eco-source eco-synth eco-patch release-1.1 signoff-release-1.1 handoff-eco check-handoff-eco

# SIGNOFF OF BOTH RELEASES
# Release 1.0's steps run first and as they were signed off. Release 1.1 runs even when they fail, so that both
# verdicts are known.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-release-1.0 || status=1; \
	$(MAKE) --no-print-directory signoff-release-1.1 || status=1; \
	test $$status -eq 0

eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_BUILD)/1_synth.v
eco-patch: $(ECO_BUILD)/7_eco_routed.odb
release-1.1: $(ECO_BUILD)/release_1_1.done

# PATCHED SOURCES
$(STAMPS)/eco_source.sha256: FORCE
	+@$(call STAMP,$(ECO_PATCH) $(ECO_SOURCE_FILES) scripts/eco_design.py)

$(ECO_SOURCE)/design.json: $(STAMPS)/eco_source.sha256
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb tests design.json $(ECO_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCE)

# SYNTHESIS
# The patched RTL with the flow's own settings. Its netlist is what equivalence compares the ECO database with.
# The stamp reads the patched RTL at run time, because a clean checkout has no copy yet when make starts. A dry
# run writes no copy, so it writes no stamp either.
$(ECO_STAMPS)/eco_synth.sha256: $(ECO_SOURCE)/design.json FORCE
	+@if [ -d $(ECO_SOURCE)/rtl ]; then $(call STAMP,$(ECO_SOURCE)/rtl/*.sv flow/config.mk flow/codling_bhd_func.sdc); fi

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/eco_synth.sha256 | $(SRAM_LIBS)
	mkdir -p $(ECO_LOGS)
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs clean_synth
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs \
		VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')" synth 2>&1 | tee $(ECO_LOGS)/synth.log
	cp $(ECO_BUILD)/orfs/results/ihp-sg13g2/codling_bhd/base/1_2_yosys.v $@

# PATCH ON THE DATABASE
# The folder is seeded again whenever the patch stage runs, so a changed script never starts from its own result.
$(ECO_STAMPS)/eco_patch.sha256: FORCE
	+@$(call STAMP,flow/eco_patch.tcl flow/eco_guides.tcl flow/route_reserve.tcl $(BACKEND_INPUTS))

$(ECO_BUILD)/7_eco_routed.odb: $(FINAL_VIEWS) $(ECO_STAMPS)/eco_patch.sha256
	rm -f $(ECO_BUILD)/*.odb $(ECO_BUILD)/*.def $(ECO_BUILD)/6_final* $(ECO_BUILD)/release_1_1.done
	mkdir -p $(ECO_BUILD)/lib
	cp -p $(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/6_final.spef \
		$(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef $(BUILD)/scan_chains.txt $(ECO_BUILD)/
	cp -p $(BUILD)/lib/*.lib $(ECO_BUILD)/lib/
	$(call ECO_STAGE,eco_patch)

# ANTENNAS, FILL, FINAL STAGE AND TIMING ROUNDS
# The release 1.0 scripts serve unchanged. The timing rounds run only while the final stage's extraction shows a
# violation, in the order that the ECO rounds of release 1.0 use.
$(ECO_STAMPS)/eco_finish.sha256: FORCE
	+@$(call STAMP,flow/7_eco.tcl flow/7_eco_finish.tcl flow/7_eco_check.tcl flow/6_2_final.tcl flow/limit_pins.tcl \
		flow/clock_leaves.tcl flow/single_size.tcl $(BACKEND_INPUTS))

$(ECO_BUILD)/release_1_1.done: $(ECO_BUILD)/7_eco_routed.odb $(ECO_STAMPS)/eco_finish.sha256
	$(call ECO_STAGE,7_eco_finish)
	$(call ECO_STAGE,6_2_final,FINAL_SOURCE=7_eco)
	$(call ECO_STAGE,7_eco_check)
	cp $(ECO_LOGS)/6_2_final.log $(ECO_LOGS)/6_2_final_patch.log
	for round in $$(seq 0 $(ECO_ROUNDS)); do \
		if $(call ECO_CLEAN,$(ECO_LOGS)/6_2_final.log,$(ECO_LOGS)/7_eco_check.log); then break; fi; \
		if [ $$round -eq $(ECO_ROUNDS) ]; then echo "ECO rounds left violations"; exit 1; fi; \
		$(call ECO_STAGE,7_eco,ECO_SOURCE=6_final,_$$((round + 1))) && \
		$(call ECO_STAGE,7_eco_finish,,_$$((round + 1))) && \
		$(call ECO_STAGE,6_2_final,FINAL_SOURCE=7_eco) && \
		$(call ECO_STAGE,7_eco_check) || exit 1; \
		cp $(ECO_LOGS)/6_2_final.log $(ECO_LOGS)/6_2_final_round_$$((round + 1)).log; \
	done
	touch $@

# OWN CHECKS ON THE ECO DATABASE
ECO_CHECK_STAGE = mkdir -p $(ECO_CHECKS) && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) BUILD_DIR=$(CURDIR)/$(ECO_BUILD) $(2) 2>&1 | tee $(ECO_CHECKS)/$(3).log

ECO_SCAN_SHIFT = $(TCLSH) scripts/scan_shift.tcl $(ECO_BUILD)/6_final.v $(ECO_BUILD)/scan_chains.txt \
	$(ECO_CHECKS)/scan 2>&1 | tee $(ECO_CHECKS)/scan_shift.log
ECO_RESET_X = $(TCLSH) scripts/reset_x.tcl $(ECO_BUILD)/6_final.v $(ECO_CHECKS)/reset_x 2>&1 | tee $(ECO_CHECKS)/reset_x.log
ECO_PORT_CLOCKS = status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			$(call ECO_CHECK_STAGE,scripts/port_clocks.tcl,CHECK_MODE=$$mode CHECK_CORNER=$$corner,port_clocks_$${mode}_$$corner) \
				|| status=1; \
		done; \
	done; \
	test $$status -eq 0
ECO_TOPMETAL2 = $${PYTHON_EXE:?names no Python with the klayout module} scripts/topmetal2.py $(ECO_BUILD)/6_final.gds \
	2>&1 | tee $(ECO_CHECKS)/topmetal2.log
ECO_FLOORPLAN_FINAL = $(call ECO_CHECK_STAGE,scripts/check_floorplan.tcl,CHECK_DATABASE=$(CURDIR)/$(ECO_BUILD)/6_final.odb,\
	floorplan_final)
ECO_SIGNOFF = signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_VARS) -j $(THREADS) --record

# SIGNOFF OF RELEASE 1.1
signoff-release-1.1: $(ECO_BUILD)/release_1_1.done $(ECO_BUILD)/1_synth.v $(ECO_SOURCE)/design.json
	@mkdir -p $(ECO_CHECKS); passed=0; failed=0; \
	$(call STEP,signoff release 1.1,$(call ECO_VERDICT,$(ECO_SIGNOFF))); \
	$(call STEP,scan shift,$(ECO_SCAN_SHIFT)); \
	$(call STEP,reset X,$(ECO_RESET_X)); \
	$(call STEP,port clocks,$(ECO_PORT_CLOCKS)); \
	$(call STEP,TopMetal2,$(ECO_TOPMETAL2)); \
	$(call STEP,floorplan on the final database,$(ECO_FLOORPLAN_FINAL)); \
	echo "$$passed passed, $$failed failed" | tee $(ECO_CHECKS)/summary.txt; \
	test $$failed -eq 0

ECO_VERDICT = $(1) 2>&1 | tee $(ECO_CHECKS)/signoff.log && tail -n 1 $(ECO_CHECKS)/signoff.log | grep -Eq '^SIGNOFF (PASS|OPEN)( |$$)'

# HAND-OFF VIEWS OF RELEASE 1.1
ECO_HANDOFF = HANDOFF=$(ECO_BUILD)/handoff HANDOFF_ODB=$(ECO_BUILD)/6_final.odb HANDOFF_GDS=$(ECO_BUILD)/6_final.gds \
	HANDOFF_READY="$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/release_1_1.done"

handoff-eco: $(ECO_BUILD)/release_1_1.done
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)

check-handoff-eco: $(ECO_BUILD)/release_1_1.done
	$(MAKE) --no-print-directory check-handoff $(ECO_HANDOFF)

# PINS AGAINST RELEASE 1.0
# The ECO moves no pin, so its database is compared with the same outline's 1.0 database with no strip. The two
# ECO databases are compared as the two outlines are:
#   make compare-pins BASE_VIEW=build/flow_eco/6_final.odb REDUCED_VIEW=build/reduced_eco/6_final.odb
.PHONY: compare-pins-eco
compare-pins-eco: $(ECO_BUILD)/release_1_1.done
	$(MAKE) --no-print-directory compare-pins BASE_VIEW=$(BUILD)/6_final.odb REDUCED_VIEW=$(ECO_BUILD)/6_final.odb \
		STRIP_UM=0 PIN_TABLE=$(ECO_CHECKS)/pins_against_1_0.txt PIN_LOG=$(ECO_CHECKS)/compare_pins_1_0.log

# Planted faults in the ECO views. In the reduced outline the pin faults are compared with the base ECO abstract.
.PHONY: check-handoff-faults-eco
check-handoff-faults-eco: $(ECO_BUILD)/release_1_1.done
	$(MAKE) --no-print-directory check-handoff-faults $(ECO_HANDOFF) \
		BASE_HANDOFF=$(if $(filter base,$(OUTLINE)),$(ECO_BUILD)/handoff,build/flow_eco/handoff)

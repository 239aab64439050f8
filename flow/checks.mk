# OWN CHECKS
CHECKS := build/checks
SIGNOFF_CONFIG := signoff/codling_bhd.toml
# The configuration reads the outline and its build folder from these.
SIGNOFF_VARS = -D outline=$(OUTLINE) -D build=$(BUILD)
# The final views are those that the ECO rounds write (runs/eco_rounds.rst).
FINAL_VIEWS := $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/7_eco.odb
TCLSH := /usr/bin/tclsh

.PHONY: signoff ci check-scan check-reset-x check-port-clocks check-topmetal2 check-floorplan-final

# Runs a script in the ORFS environment, as the flow's stages do, with its log under build/checks.
CHECK_STAGE = mkdir -p $(CHECKS) && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) $(2) 2>&1 | tee $(CHECKS)/$(3).log

SCAN_SHIFT = $(TCLSH) scripts/scan_shift.tcl $(BUILD)/6_final.v $(BUILD)/scan_chains.txt $(CHECKS)/scan \
	2>&1 | tee $(CHECKS)/scan_shift.log

RESET_X = $(TCLSH) scripts/reset_x.tcl $(BUILD)/6_final.v $(CHECKS)/reset_x 2>&1 | tee $(CHECKS)/reset_x.log

# Every corner and mode is measured before the step fails.
PORT_CLOCKS = status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			$(call CHECK_STAGE,scripts/port_clocks.tcl,CHECK_MODE=$$mode CHECK_CORNER=$$corner,port_clocks_$${mode}_$$corner) \
				|| status=1; \
		done; \
	done; \
	test $$status -eq 0

TOPMETAL2 = $${PYTHON_EXE:?names no Python with the klayout module} scripts/topmetal2.py $(BUILD)/6_final.gds \
	2>&1 | tee $(CHECKS)/topmetal2.log

FLOORPLAN_FINAL = $(call CHECK_STAGE,scripts/check_floorplan.tcl,CHECK_DATABASE=$(BUILD_DIR)/6_final.odb,floorplan_final)

# A step's failure is counted, and the steps after it still run.
STEP = start=$$SECONDS; \
	if ( set -o pipefail; $(2) ); then \
		passed=$$((passed + 1)); echo "PASS $(1) ($$((SECONDS - start)) s)"; \
	else \
		failed=$$((failed + 1)); echo "FAIL $(1) ($$((SECONDS - start)) s)"; \
	fi

# PARTIAL also exits 0, so the verdict line is read as well as the exit code.
SIGNOFF_VERDICT = $(1) 2>&1 | tee $(CHECKS)/$(2).log && tail -n 1 $(CHECKS)/$(2).log | grep -Eq '^SIGNOFF ($(3))( |$$)'

# SINGLE CHECKS
check-scan: $(BUILD)/6_final.v
	$(SCAN_SHIFT)

check-reset-x: $(BUILD)/6_final.v
	$(RESET_X)

check-port-clocks: $(BUILD)/6_final.odb
	$(PORT_CLOCKS)

check-topmetal2: $(BUILD)/6_final.gds
	$(TOPMETAL2)

check-floorplan-final: $(BUILD)/6_final.odb
	$(FLOORPLAN_FINAL)

# SIGNOFF
# Rebuilds every view from the RTL, then runs the sign-off command and every own check before it fails.
signoff: $(FINAL_VIEWS)
	@mkdir -p $(CHECKS); passed=0; failed=0; \
	$(call STEP,signoff,$(call SIGNOFF_VERDICT,signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(THREADS) --record,signoff,PASS|OPEN)); \
	$(call STEP,scan shift,$(SCAN_SHIFT)); \
	$(call STEP,reset X,$(RESET_X)); \
	$(call STEP,port clocks,$(PORT_CLOCKS)); \
	$(call STEP,TopMetal2,$(TOPMETAL2)); \
	$(call STEP,floorplan on the final database,$(FLOORPLAN_FINAL)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# CI
# The reduced outline's own placement rules (channel data, read-gate return, held ties, released keep-outs) run in
# its outline only, so CI places it too.
CI_SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci
CI_EARLY = signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(THREADS) --early $(BUILD)/3_place.odb --out build/signoff/early

ci:
	@mkdir -p $(CHECKS); passed=0; failed=0; \
	$(call STEP,signoff lock design bench mutants coverage,$(call SIGNOFF_VERDICT,$(CI_SIGNOFF),ci_signoff,PASS|OPEN|PARTIAL)); \
	$(call STEP,flow through global placement,$(MAKE) --no-print-directory check-place); \
	$(call STEP,signoff early,$(call SIGNOFF_VERDICT,$(CI_EARLY),ci_early,PASS|OPEN|PARTIAL)); \
	$(call STEP,floorplan check,$(MAKE) --no-print-directory check-floorplan); \
	$(call STEP,reduced outline through global placement,$(MAKE) --no-print-directory OUTLINE=reduced check-place check-floorplan); \
	echo "$$passed passed, $$failed failed" | tee $(CHECKS)/ci_summary.txt; \
	test $$failed -eq 0

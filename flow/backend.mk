# BACK END
BACKEND_LOGS ?= build/backend/logs
BACKEND_INPUTS := $(FLOW_INPUTS) flow/backend_report.tcl flow/legalize.tcl

# Each stage writes its own ORFS log name, so that back-end runs never overwrite the front end's run.log.
BACKEND_STAGE = mkdir -p $(BACKEND_LOGS) && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1) $(2) 2>&1 | tee $(BACKEND_LOGS)/$(1).log

.PHONY: scan-stitch cts global-route detail-route fill final eco backend

backend: final

scan-stitch: $(BUILD)/4_1_scan.odb
cts: $(BUILD)/4_2_cts.odb
global-route: $(BUILD)/5_1_grt.odb
detail-route: $(BUILD)/5_2_route.odb
fill: $(BUILD)/6_1_fill.odb
final: $(BUILD)/6_final.gds
eco: $(BUILD)/7_eco.odb

# SCAN CHAINS
$(STAMPS)/4_1_scan_stitch.sha256: FORCE
	+@$(call STAMP,flow/4_1_scan_stitch.tcl $(BACKEND_INPUTS))

$(BUILD)/4_1_scan.odb $(BUILD)/scan_chains.txt &: $(BUILD)/3_place.odb $(STAMPS)/4_1_scan_stitch.sha256
	$(call BACKEND_STAGE,4_1_scan_stitch)

# CLOCK TREE
$(STAMPS)/4_2_cts.sha256: FORCE
	+@$(call STAMP,flow/4_2_cts.tcl flow/clock_leaves.tcl $(BACKEND_INPUTS))

$(BUILD)/4_2_cts.odb: $(BUILD)/4_1_scan.odb $(STAMPS)/4_2_cts.sha256
	$(call BACKEND_STAGE,4_2_cts)

# ROUTING
$(STAMPS)/5_1_global_route.sha256: FORCE
	+@$(call STAMP,flow/5_1_global_route.tcl flow/route_reserve.tcl flow/backend_images.tcl flow/single_size.tcl $(BACKEND_INPUTS))

$(BUILD)/5_1_grt.odb: $(BUILD)/4_2_cts.odb $(STAMPS)/5_1_global_route.sha256
	$(call BACKEND_STAGE,5_1_global_route)

$(STAMPS)/5_2_detail_route.sha256: FORCE
	+@$(call STAMP,flow/5_2_detail_route.tcl $(BACKEND_INPUTS))

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(STAMPS)/5_2_detail_route.sha256
	$(call BACKEND_STAGE,5_2_detail_route)

# FILL AND FINAL VIEWS
$(STAMPS)/6_1_fill.sha256: FORCE
	+@$(call STAMP,flow/6_1_fill.tcl $(BACKEND_INPUTS))

$(BUILD)/6_1_fill.odb: $(BUILD)/5_2_route.odb $(STAMPS)/6_1_fill.sha256
	$(call BACKEND_STAGE,6_1_fill)

$(STAMPS)/6_2_final.sha256: FORCE
	+@$(call STAMP,flow/6_2_final.tcl $(BACKEND_INPUTS))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds &: $(BUILD)/6_1_fill.odb \
		$(STAMPS)/6_2_final.sha256
	$(call BACKEND_STAGE,6_2_final)
	cp -p $(BUILD)/6_final.odb $(BUILD)/6_final_pre_eco.odb
	for corner in slow fast; do cp -p $(BUILD)/6_final_$$corner.spef $(BUILD)/6_final_pre_eco_$$corner.spef; done

# ECO
$(STAMPS)/7_eco.sha256: FORCE
	+@$(call STAMP,flow/7_eco.tcl flow/7_eco_finish.tcl flow/7_eco_check.tcl flow/route_reserve.tcl flow/limit_pins.tcl flow/clock_leaves.tcl \
		flow/single_size.tcl $(BACKEND_INPUTS))

# The final stage keeps its database and extraction as 6_final_pre_eco, and the first round starts from them.
# Each round writes the final views again in place, and the next round starts from those. The rounds stop once
# the final stage's extracted timing has no setup, hold, slew or capacitance violation, and the check after the
# round (7_eco_check.tcl) finds no limit pin that the final stage's violator list left out. Antenna repair runs in a
# session of its own. The round's database is touched last, so that the rewritten views do not make it look out
# of date.
ECO_ROUNDS ?= 4
ECO_CLEAN = grep -Eq '^6_final slow: setup WNS [0-9.]+ ns, TNS [0-9.]+ ns, hold WNS [0-9.]+ ns' $(1) && \
	grep -Eq '^6_final fast: setup WNS [0-9.]+ ns, TNS [0-9.]+ ns, hold WNS [0-9.]+ ns' $(1) && \
	grep -Eq '^6_final: slew violations 0, capacitance violations 0,' $(1) && \
	grep -Eq '^7_eco_check: worst limit pins violated 0$$' $(2)

$(BUILD)/7_eco.odb: $(BUILD)/6_final.gds $(STAMPS)/7_eco.sha256
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		source=$$([ $$round -eq 1 ] && echo 6_final_pre_eco || echo 6_final); \
		$(call BACKEND_STAGE,7_eco,ECO_SOURCE=$$source) && \
		$(call BACKEND_STAGE,7_eco_finish) && \
		$(call BACKEND_STAGE,6_2_final,FINAL_SOURCE=7_eco) && \
		$(call BACKEND_STAGE,7_eco_check) || exit 1; \
		cp $(BACKEND_LOGS)/6_2_final.log $(BACKEND_LOGS)/6_2_final_eco_$$round.log; \
		cp $(BACKEND_LOGS)/7_eco_check.log $(BACKEND_LOGS)/7_eco_check_$$round.log; \
		if $(call ECO_CLEAN,$(BACKEND_LOGS)/6_2_final.log,$(BACKEND_LOGS)/7_eco_check.log); then break; fi; \
		if [ $$round -eq $(ECO_ROUNDS) ]; then echo "ECO rounds left violations"; exit 1; fi; \
	done
	touch $@

# BACK END
BACKEND_LOGS ?= build/backend/logs
BACKEND_INPUTS := $(FLOW_INPUTS) flow/backend_report.tcl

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
	+@$(call STAMP,flow/5_1_global_route.tcl flow/backend_images.tcl $(BACKEND_INPUTS))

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

# ECO
$(STAMPS)/7_eco.sha256: FORCE
	+@$(call STAMP,flow/7_eco.tcl flow/7_eco_finish.tcl flow/clock_leaves.tcl $(BACKEND_INPUTS))

# The round starts from the final database and writes the final views again in place. Its antenna repair runs
# in a session of its own. Its database is touched last, so that the rewritten views do not make it look out of
# date.
$(BUILD)/7_eco.odb: $(BUILD)/6_final.gds $(STAMPS)/7_eco.sha256
	$(call BACKEND_STAGE,7_eco)
	$(call BACKEND_STAGE,7_eco_finish)
	$(call BACKEND_STAGE,6_2_final,FINAL_SOURCE=7_eco)
	touch $@

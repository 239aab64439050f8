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
$(BUILD)/4_1_scan.odb $(BUILD)/scan_chains.txt &: $(BUILD)/3_place.odb flow/4_1_scan_stitch.tcl $(BACKEND_INPUTS)
	$(call BACKEND_STAGE,4_1_scan_stitch)

# CLOCK TREE
$(BUILD)/4_2_cts.odb: $(BUILD)/4_1_scan.odb flow/4_2_cts.tcl $(BACKEND_INPUTS)
	$(call BACKEND_STAGE,4_2_cts)

# ROUTING
$(BUILD)/5_1_grt.odb: $(BUILD)/4_2_cts.odb flow/5_1_global_route.tcl flow/backend_images.tcl $(BACKEND_INPUTS)
	$(call BACKEND_STAGE,5_1_global_route)

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb flow/5_2_detail_route.tcl $(BACKEND_INPUTS)
	$(call BACKEND_STAGE,5_2_detail_route)

# FILL AND FINAL VIEWS
$(BUILD)/6_1_fill.odb: $(BUILD)/5_2_route.odb flow/6_1_fill.tcl $(BACKEND_INPUTS)
	$(call BACKEND_STAGE,6_1_fill)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds &: $(BUILD)/6_1_fill.odb \
		flow/6_2_final.tcl $(BACKEND_INPUTS)
	$(call BACKEND_STAGE,6_2_final)

# ECO
# The round starts from the final database and writes the final views again in place. Its own database is
# touched last, so that the rewritten views do not make it look out of date.
$(BUILD)/7_eco.odb: $(BUILD)/6_final.gds flow/7_eco.tcl $(BACKEND_INPUTS)
	$(call BACKEND_STAGE,7_eco)
	$(call BACKEND_STAGE,6_2_final,FINAL_SOURCE=7_eco)
	touch $@

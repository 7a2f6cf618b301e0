# ============================================================================
# eco.mk    Late change ECO on the routed top
# ============================================================================

# The ECO reads a copy of the routed base top and writes its own databases
# beside the base's. The base rules stay as they are, so make rebuilds the
# base first where it is missing or out of date.
ECO_LEVEL   := zone_scan
ECO_DIR     := $(BUILD)/zone_scan_eco
ECO_SCRIPT  := eco/zone_scan_eco.tcl
ECO_SDC     := constraints/zone_scan_eco.flow.sdc
ECO_SDC_FILES := $(ECO_SDC) constraints/zone_scan.late.sdc $(zone_scan_SDC_FILES)

# Share of a database's cells that the ECO may add, resize or move
ECO_CELL_LIMIT := 3

# ----------------------------------------------------------------------------
# ECO run
# ----------------------------------------------------------------------------

$(ECO_DIR)/final.sum: $(BUILD)/$(ECO_LEVEL)/final.odb $(ECO_SCRIPT) $(FLOW_FINISH) flow/$(ECO_LEVEL).tcl \
                      flow/$(ECO_LEVEL).finish.tcl $(ECO_SDC_FILES) $(zone_scan_LEFS) $(zone_scan_VIEWS) \
                      $(zone_scan_FAST_VIEWS) $(PNR_HOOKS) FORCE
	$(call update_sum,$@,$(filter-out FORCE,$^),$(ECO_LEVEL) eco)

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef &: $(ECO_DIR)/final.sum
	cp $(BUILD)/$(ECO_LEVEL)/final.odb $(ECO_DIR)/base.odb
	$(call pnr_run,$(ECO_SCRIPT),$(ECO_DIR)/eco.log,$(call stage_env,$(ECO_LEVEL)) \
	  RESULTS_DIR=$(ECO_DIR) SDC_FILE=$(ECO_SDC) ECO_BASE=$(ECO_DIR)/base.odb)
	@grep -h '^eco:' $(ECO_DIR)/eco.log

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

$(ECO_DIR)/final_gds.sum: $(ECO_DIR)/final.odb flow/gds.py $(zone_scan_LEFS) $(zone_scan_GDS_BLOCKS) FORCE
	$(call update_sum,$@,$(filter-out FORCE,$^),$(ECO_LEVEL) eco)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final_gds.sum
	$(call gds_run,$(ECO_LEVEL),$(ECO_DIR),$(ECO_DIR)/final_gds.log)

$(ECO_DIR)/final_picture.sum: $(ECO_DIR)/final.odb flow/picture.tcl flow/$(ECO_LEVEL).tcl FORCE
	$(call update_sum,$@,$(filter-out FORCE,$^),$(ECO_LEVEL) eco)

$(ECO_DIR)/final.png: $(ECO_DIR)/final_picture.sum
	$(call picture_run,flow/picture.tcl,$(ECO_DIR)/final_picture.log,$(call stage_env,$(ECO_LEVEL)) \
	  RESULTS_DIR=$(ECO_DIR) STAGE=final)

.PHONY: eco eco-gds
eco:     $(ECO_DIR)/final.odb $(ECO_DIR)/final.png
eco-gds: $(ECO_DIR)/final.gds eco

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

include tools/equiv_eco.mk

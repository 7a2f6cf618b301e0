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
                      $(zone_scan_FAST_VIEWS) $(PNR_HOOKS_FILE) FORCE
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
# Cells changed against the base
# ----------------------------------------------------------------------------

ECO_COUNT := $(CHECKS_PYTHON) scripts/eco_cell_count.py --limit $(ECO_CELL_LIMIT) \
             $(addprefix --lef ,$(zone_scan_LEFS))

.PHONY: eco-cell-count eco-cell-count-test
eco-cell-count: $(ECO_DIR)/final.def
	@echo "== checks: cells changed by the ECO, against $(ECO_CELL_LIMIT)% of the base"
	$(ECO_COUNT) $(ECO_LEVEL) $(BUILD)/$(ECO_LEVEL)/final.def $(ECO_DIR)/final.def

# Two bad layouts: the base with every twentieth cell one site to the east,
# 5% of its cells, and the base cut short, which cannot be counted
eco-cell-count-test:
	@echo "== checks: cell count against bad layouts"
	@mkdir -p $(CHECKS_BUILD)/eco_cell_count
	@test -s $(BUILD)/$(ECO_LEVEL)/final.def \
	  || { echo "eco-cell-count-test: $(BUILD)/$(ECO_LEVEL)/final.def is missing" >&2; exit 1; }
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	     inside && / PLACED \( / && $$3 !~ /^(FILLER|TAPCELL)/ && ++cells % 20 == 0 { \
	       for (i = 1; i <= NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; break } } { print }' \
	  $(BUILD)/$(ECO_LEVEL)/final.def > $(CHECKS_BUILD)/eco_cell_count/moved.def
	head -c 20000000 $(BUILD)/$(ECO_LEVEL)/final.def > $(CHECKS_BUILD)/eco_cell_count/truncated.def
	@for layout in moved truncated; do \
	  status=0; $(ECO_COUNT) $(ECO_LEVEL) $(BUILD)/$(ECO_LEVEL)/final.def $(CHECKS_BUILD)/eco_cell_count/$$layout.def \
	    > $(CHECKS_BUILD)/eco_cell_count/$$layout.txt 2>&1 || status=$$?; \
	  cat $(CHECKS_BUILD)/eco_cell_count/$$layout.txt; \
	  test $$status -eq 1 || { echo "eco-cell-count-test: $$layout gave exit $$status, not 1" >&2; exit 1; }; \
	  grep -q '^FAIL' $(CHECKS_BUILD)/eco_cell_count/$$layout.txt \
	    || { echo "eco-cell-count-test: no FAIL line for $$layout" >&2; exit 1; }; \
	done
	@echo "eco-cell-count-test: both bad layouts failed"

# ----------------------------------------------------------------------------
# Late change budgets and pin sites on the ECO databases
# ----------------------------------------------------------------------------

# The latest routed step of the ECO; ECO_LATE_STAGE=eco_3_route times an
# earlier one. The pins already stand at their late sites and are checked.
ECO_LATE_STAGES := eco_3_route eco_4_route eco_5_fill final
ECO_LATE_STAGE  ?= $(lastword final $(foreach s,$(ECO_LATE_STAGES),$(if $(wildcard $(ECO_DIR)/$(s).odb),$(s))))
ECO_LATE_DIR    := $(TIMING_BUILD)/late_eco_$(ECO_LATE_STAGE)

ECO_LATE_ENV = $(call stage_env,$(ECO_LEVEL)) RESULTS_DIR=$(ECO_DIR) \
               LATE_STAGE=$(ECO_LATE_STAGE) LATE_DIR=$(ECO_LATE_DIR) LATE_PINS=placed \
               LATE_BASE_SDC=constraints/zone_scan.func.sdc LATE_SDC=$(LATE_SDC) \
               LATE_PROPAGATED=1 LATE_ROUTED=1

.PHONY: late-change-timing-eco
late-change-timing-eco:
	@mkdir -p $(ECO_LATE_DIR)
	@echo "late-change-timing: zone_scan_eco $(ECO_LATE_STAGE), database" \
	  $$(sha256sum $(ECO_DIR)/$(ECO_LATE_STAGE).odb 2>/dev/null | cut -c1-16)
	@log=$(ECO_LATE_DIR)/late_change.log; status=0; \
	$(call timing_run,scripts/late_change_timing.tcl,$$log,$(ECO_LATE_ENV)) || status=1; \
	grep -h '^late_change:' $$log || tail -20 $$log; \
	grep -q '^late_change: PASS' $$log || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the ECO top
# ----------------------------------------------------------------------------

ECO_FLOOR_CHECK := $(FLOOR_CHECK) zone_scan_eco $(addprefix --lef ,$(zone_scan_LEFS)) \
                   --base $(BUILD)/$(ECO_LEVEL)/final.def

.PHONY: check-floorplan-eco check-floorplan-eco-test
check-floorplan-eco: $(ECO_DIR)/final.def
	@echo "== checks: floorplan and scan targets of the ECO top"
	$(ECO_FLOOR_CHECK) --def $(ECO_DIR)/final.def

# The base top, whose bitmap pins stand on the east edge, must fail the
# late change's pin rules
check-floorplan-eco-test:
	@echo "== checks: late change pin rules against the base top"
	@mkdir -p $(CHECKS_BUILD)/floorplan_eco
	@status=0; \
	$(ECO_FLOOR_CHECK) --def $(BUILD)/$(ECO_LEVEL)/final.def --pending /dev/null \
	  > $(CHECKS_BUILD)/floorplan_eco/base.txt || status=$$?; \
	grep '^FAIL' $(CHECKS_BUILD)/floorplan_eco/base.txt; \
	test $$status -eq 1 || { echo "check-floorplan-eco-test: the check exited $$status, not 1" >&2; exit 1; }; \
	for fault in 'pins/south .*bmp_' 'pins/bitmap_south' 'pins/bitmap_order'; do \
	  grep -q "^FAIL *$$fault" $(CHECKS_BUILD)/floorplan_eco/base.txt \
	    || { echo "check-floorplan-eco-test: no failure for $$fault" >&2; exit 1; }; \
	done; \
	echo "check-floorplan-eco-test: the base's east edge pins were found"

# ----------------------------------------------------------------------------
# Flat timing of the ECO top with the partitions
# ----------------------------------------------------------------------------

# The base's flat timing with the ECO top's netlist and parasitics (its own
# routed extraction, written by the ECO) and the late change's func
# constraints; the partitions are the base's
.PHONY: flat-timing-eco
flat-timing-eco: $(ECO_DIR)/final.v $(ECO_DIR)/final.spef
	$(MAKE) --no-print-directory flat-timing FLAT_NETLIST_zone_scan=$(ECO_DIR)/final.v \
	  FLAT_SPEF_zone_scan=$(ECO_DIR)/final.spef FLAT_SDC=constraints/zone_scan_eco.func.sdc \
	  FLAT_DIR=$(TIMING_BUILD)/flat_eco

# ----------------------------------------------------------------------------
# Scan shift and four-state on the ECO netlist
# ----------------------------------------------------------------------------

# The ECO top's netlist, written from its final database as for the base's
# levels, with the partitions' final netlists, which the ECO leaves alone.
# The chains are the base's: the ECO adds, resizes and moves cells off the
# chains and keeps their order.
$(eval $(call netlist_rules,zone_scan_eco,final))
ECO_NETLISTS := $(NETLIST_BUILD)/zone_scan_eco.final.v $(NETLIST_BUILD)/scan_lane.final.v \
                $(NETLIST_BUILD)/bitmap_merge.final.v

.PHONY: scan-shift-eco four-state-eco
scan-shift-eco: $(ECO_NETLISTS)
	@echo "== checks: scan shift through the chains of zone_scan_eco, final"
	$(CHECKS_ENV) scripts/scan_shift.sh $(zone_scan_SCAN_OPTIONS) $(CHECKS_BUILD)/scan_shift/zone_scan_eco \
	  zone_scan $(zone_scan_SCAN_CHAINS) $(ECO_NETLISTS)

four-state-eco: $(ECO_NETLISTS)
	@echo "== checks: four-state outputs after reset, zone_scan_eco final netlists"
	$(CHECKS_ENV) scripts/four_state.sh --netlist $(CHECKS_BUILD)/four_state/eco $(ECO_NETLISTS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

include tools/equiv_eco.mk

# ----------------------------------------------------------------------------
# Hand-off views of the late change
# ----------------------------------------------------------------------------

# The ECO top's LEF and its Liberty view at each corner, func mode with the
# late budgets, one session a corner as for the base top
ECO_VIEW_SDC := constraints/zone_scan_eco.func.sdc

# eco_view_rules: corner
define eco_view_rules

$(ECO_DIR)/abstract/zone_scan_$(1).sum: $(ECO_DIR)/final.odb flow/abstract.tcl $(FLOW_COMMON) flow/$(ECO_LEVEL).tcl \
                                        $(ECO_VIEW_SDC) constraints/zone_scan.late.sdc $(zone_scan_SDC_FILES) \
                                        constraints/zone_scan.func.sdc FORCE
	$$(call update_sum,$$@,$$(filter-out FORCE,$$^),$(ECO_LEVEL) eco $(1))

$(ECO_DIR)/abstract/zone_scan_$(1).lib: $(ECO_DIR)/abstract/zone_scan_$(1).sum
	$$(call pnr_run,flow/abstract.tcl,$(ECO_DIR)/abstract/zone_scan_$(1).log,$(call stage_env,$(ECO_LEVEL)) \
	  RESULTS_DIR=$(ECO_DIR) SDC_FILE=$(ECO_VIEW_SDC) CORNER=$(1) VIEW_STAGE=final)

endef

$(foreach c,$(CORNERS),$(eval $(call eco_view_rules,$(c))))
$(ECO_DIR)/abstract/zone_scan.lef: $(ECO_DIR)/abstract/zone_scan_slow.lib

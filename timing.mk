# ============================================================================
# timing.mk    Flat timing and late change timing of the top
# ============================================================================

include tools/timing.mk

TIMING_BUILD := $(BUILD)/timing_checks

# ----------------------------------------------------------------------------
# Flat timing across the levels
# ----------------------------------------------------------------------------

# The routed levels are timed from their netlists and extracted parasitics.
# FLAT_STAGE=3_2_place (or another stage before routing) times the levels'
# databases instead, on placement estimates, as a trial.
FLAT_STAGE  ?= final
FLAT_TOP    := zone_scan
FLAT_COPIES := u_lane0:scan_lane u_lane1:scan_lane u_lane2:scan_lane u_lane3:scan_lane \
               u_merge:bitmap_merge
FLAT_SDC    ?= constraints/zone_scan.func.sdc
FLAT_DIR    := $(TIMING_BUILD)/flat_$(FLAT_STAGE)
FLAT_VIEWS  := $(TIMING_BUILD)/views_$(FLAT_STAGE)

# Clocks stay ideal until the tree is built
FLAT_PROPAGATED := $(if $(filter 1_% 2_% 3_%,$(FLAT_STAGE)),0,1)

ifeq ($(FLAT_STAGE),final)
$(foreach l,$(LEVELS),$(eval FLAT_NETLIST_$(l) ?= $(BUILD)/$(l)/final.v))
$(foreach l,$(LEVELS),$(eval FLAT_SPEF_$(l) ?= $(BUILD)/$(l)/final.spef))
FLAT_INPUTS := $(foreach l,$(LEVELS),$(BUILD)/$(l)/final.spef)
else
$(foreach l,$(LEVELS),$(eval FLAT_NETLIST_$(l) ?= $(FLAT_VIEWS)/$(l).v))
$(foreach l,$(LEVELS),$(eval FLAT_SPEF_$(l) ?= $(FLAT_VIEWS)/$(l).spef))
FLAT_INPUTS := $(foreach l,$(LEVELS),$(FLAT_VIEWS)/$(l).spef)
endif

flat_copy_spefs = $(foreach c,$(FLAT_COPIES),$(word 1,$(subst :, ,$(c))) $(FLAT_SPEF_$(word 2,$(subst :, ,$(c)))))

FLAT_ENV = FLAT_TOP=$(FLAT_TOP) \
           FLAT_NETLISTS='$(foreach l,$(LEVELS),$(FLAT_NETLIST_$(l)))' \
           FLAT_PARASITICS='. $(FLAT_SPEF_$(FLAT_TOP)) $(flat_copy_spefs)' \
           FLAT_SDC=$(FLAT_SDC) FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_REPORTS=$(FLAT_DIR)/reports

# The flow's layouts are read here and never made: their hashes enter
# the stamps, but they are no prerequisites, so that no flow stage runs.

# flat_spef_rules: level; extraction of the routed layout
define flat_spef_rules

$(BUILD)/$(1)/final_spef.sum: scripts/flat_timing_spef.tcl flow/extract.tcl FORCE
	@test -f $(BUILD)/$(1)/final.def || { echo "flat-timing: no routed layout $(BUILD)/$(1)/final.def" >&2; false; }
	$$(call update_sum,$$@,$(BUILD)/$(1)/final.def scripts/flat_timing_spef.tcl flow/extract.tcl,$(1) spef)

$(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final_spef.sum
	$$(call timing_run,scripts/flat_timing_spef.tcl,$(BUILD)/$(1)/final_spef.log,$(call stage_env,$(1))) \
	  || { tail -20 $(BUILD)/$(1)/final_spef.log; false; }

endef

# flat_view_rules: level; netlist and estimated parasitics of a stage
define flat_view_rules

$(FLAT_VIEWS)/$(1).sum: scripts/flat_timing_views.tcl FORCE
	@test -f $(BUILD)/$(1)/$(FLAT_STAGE).odb || { echo "flat-timing: no database $(BUILD)/$(1)/$(FLAT_STAGE).odb" >&2; false; }
	$$(call update_sum,$$@,$(BUILD)/$(1)/$(FLAT_STAGE).odb scripts/flat_timing_views.tcl,$(1) $(FLAT_STAGE))

$(FLAT_VIEWS)/$(1).v $(FLAT_VIEWS)/$(1).spef &: $(FLAT_VIEWS)/$(1).sum
	$$(call timing_run,scripts/flat_timing_views.tcl,$(FLAT_VIEWS)/$(1).log,$(call stage_env,$(1)) \
	  VIEW_STAGE=$(FLAT_STAGE) VIEW_DIR=$(FLAT_VIEWS)) || { tail -20 $(FLAT_VIEWS)/$(1).log; false; }

endef

$(foreach l,$(LEVELS),$(eval $(call flat_spef_rules,$(l))))
ifneq ($(FLAT_STAGE),final)
$(foreach l,$(LEVELS),$(eval $(call flat_view_rules,$(l))))
endif

# Setup at the slow corner and hold at the fast one, each in a session of
# its own; a corner passes only on its own PASS line
.PHONY: flat-timing
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@echo "flat-timing: $(FLAT_STAGE), constraints $(FLAT_SDC)"
	@status=0; \
	for corner in slow fast; do \
	  log=$(FLAT_DIR)/$$corner.log; \
	  $(call timing_run,scripts/flat_timing.tcl,$$log,$(FLAT_ENV) FLAT_CORNER=$$corner) || status=1; \
	  grep -h '^flat_timing:' $$log || tail -20 $$log; \
	  grep -q "^flat_timing: PASS $$corner" $$log || status=1; \
	done; \
	grep -h '^flat_timing:' $(FLAT_DIR)/slow.log $(FLAT_DIR)/fast.log > $(FLAT_DIR)/summary.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Late change budgets and pin sites on the base top
# ----------------------------------------------------------------------------

# The latest stage of the top from the clock tree on; LATE_STAGE=3_2_place
# gives a trial on the placed top
LATE_STAGES := 4_1_cts 5_1_grt 5_2_route 5_3_fill final
LATE_STAGE  ?= $(lastword 4_1_cts $(foreach s,$(LATE_STAGES),$(if $(wildcard $(BUILD)/zone_scan/$(s).odb),$(s))))
LATE_DIR    := $(TIMING_BUILD)/late_$(LATE_STAGE)
LATE_SDC    ?= constraints/zone_scan.late.sdc

LATE_ENV = LATE_STAGE=$(LATE_STAGE) LATE_DIR=$(LATE_DIR) \
           LATE_BASE_SDC=constraints/zone_scan.func.sdc LATE_SDC=$(LATE_SDC) \
           LATE_PROPAGATED=$(if $(filter 1_% 2_% 3_%,$(LATE_STAGE)),0,1) \
           LATE_ROUTED=$(if $(filter 5_2_route 5_3_fill final,$(LATE_STAGE)),1,0)

.PHONY: late-change-timing
late-change-timing:
	@mkdir -p $(LATE_DIR)
	@echo "late-change-timing: zone_scan $(LATE_STAGE), database" \
	  $$(sha256sum $(BUILD)/zone_scan/$(LATE_STAGE).odb 2>/dev/null | cut -c1-16)
	@log=$(LATE_DIR)/late_change.log; status=0; \
	$(call timing_run,scripts/late_change_timing.tcl,$$log,$(call stage_env,zone_scan) $(LATE_ENV)) || status=1; \
	grep -h '^late_change:' $$log || tail -20 $$log; \
	grep -q '^late_change: PASS' $$log || status=1; \
	exit $$status

# ============================================================================
# Makefile    Synthesis and layout of every level
# ============================================================================

include tools/tools.mk

BUILD       := build
PARTITIONS  := scan_lane bitmap_merge
LEVELS      := $(PARTITIONS) zone_scan
CORNERS     := slow typical fast
KIT_LIB     := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Sources and constraints by level
# ----------------------------------------------------------------------------

scan_lane_RTL    := zone_scan_pkg clock_gate sram_64x256 page_buffer value_unpacker \
                    range_compare bitmap_packer lane_link scan_lane
bitmap_merge_RTL := zone_scan_pkg clock_gate regfile_128x64 bank_arbiter row_group_tracker \
                    bitmap_combine bitmap_merge
zone_scan_RTL    := zone_scan_pkg clock_gate synchronizer regfile_64x64 reset_control \
                    ahb_registers config_bridge header_fifo scan_scheduler page_spine \
                    bitmap_output zone_scan

scan_lane_VIEWS    := $(KIT_LIB)/fakeram7_64x256.lib
bitmap_merge_VIEWS := $(KIT_LIB)/fakeregfile_128x64.lib
zone_scan_VIEWS    := $(KIT_LIB)/fakeregfile_64x64.lib \
                      $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p)_slow.lib)
zone_scan_LEFS     := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lef)

# The flow reads each level's flow mode, which sources the level's budgets
scan_lane_SDC      ?= constraints/scan_lane.flow.sdc
bitmap_merge_SDC   ?= constraints/bitmap_merge.flow.sdc
zone_scan_SDC      ?= constraints/zone_scan.flow.sdc
zone_scan_SDC_FILES ?= $(zone_scan_SDC) constraints/zone_scan.sdc constraints/zone_scan.reference.sdc
$(foreach l,$(LEVELS),$(eval $(l)_SDC_FILES ?= $($(l)_SDC) constraints/$(l).sdc))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on a stamp that holds the hash of its inputs. The stamp
# is rewritten only when the hash changes, so a stage is redone when the
# content of an input changes and never for a date alone.
define update_sum
@mkdir -p $(dir $(1))
@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed inputs: $(1)"; fi
endef

stage_env = LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) BUILD_DIR=$(BUILD) SDC_FILE=$($(1)_SDC)

FLOW_COMMON = flow/common.tcl

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# level_rules: level
define level_rules

$(BUILD)/$(1)/1_synth.sum: $(patsubst %,rtl/%.sv,$($(1)_RTL)) tools/synth.tcl $($(1)_SDC_FILES) $($(1)_VIEWS) FORCE
	$$(call update_sum,$$@,$$(filter-out FORCE,$$^),$(1))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sum
	printf '%s\n' $(abspath $(patsubst %,rtl/%.sv,$($(1)_RTL))) > $(BUILD)/$(1)/1_synth.f
	$$(call synth_run,$(1),$(BUILD)/$(1),$($(1)_SDC),$(BUILD)/$(1)/1_synth.f,$($(1)_VIEWS))

$(BUILD)/$(1)/2_1_floorplan.sum: $(BUILD)/$(1)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) flow/$(1).tcl \
                                 $(wildcard flow/$(1).pins.tcl) $($(1)_SDC_FILES) $($(1)_LEFS) $($(1)_VIEWS) FORCE
	$$(call update_sum,$$@,$$(filter-out FORCE,$$^),$(1))

$(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/2_1_floorplan.sum
	$$(call pnr_run,flow/floorplan.tcl,$(BUILD)/$(1)/2_1_floorplan.log,$(call stage_env,$(1)))

$(BUILD)/$(1)/2_2_grid.sum: $(BUILD)/$(1)/2_1_floorplan.odb flow/grid.tcl $(FLOW_COMMON) flow/$(1).tcl FORCE
	$$(call update_sum,$$@,$$(filter-out FORCE,$$^),$(1))

$(BUILD)/$(1)/2_2_grid.odb: $(BUILD)/$(1)/2_2_grid.sum
	$$(call pnr_run,flow/grid.tcl,$(BUILD)/$(1)/2_2_grid.log,$(call stage_env,$(1)))

$(BUILD)/$(1)/2_3_scan.sum: $(BUILD)/$(1)/2_2_grid.odb flow/scan_swap.tcl $(FLOW_COMMON) flow/$(1).tcl FORCE
	$$(call update_sum,$$@,$$(filter-out FORCE,$$^),$(1))

$(BUILD)/$(1)/2_3_scan.odb: $(BUILD)/$(1)/2_3_scan.sum
	$$(call pnr_run,flow/scan_swap.tcl,$(BUILD)/$(1)/2_3_scan.log,$(call stage_env,$(1)))

$(BUILD)/$(1)/3_1_stitch.sum: $(BUILD)/$(1)/2_3_scan.odb flow/scan_stitch.tcl $(FLOW_COMMON) flow/$(1).tcl \
                              $($(1)_SDC_FILES) FORCE
	$$(call update_sum,$$@,$$(filter-out FORCE,$$^),$(1))

$(BUILD)/$(1)/3_1_stitch.odb: $(BUILD)/$(1)/3_1_stitch.sum
	$$(call pnr_run,flow/scan_stitch.tcl,$(BUILD)/$(1)/3_1_stitch.log,$(call stage_env,$(1)))

$(BUILD)/$(1)/3_2_place.sum: $(BUILD)/$(1)/3_1_stitch.odb flow/place.tcl $(FLOW_COMMON) flow/$(1).tcl \
                             $($(1)_SDC_FILES) $(PNR_HOOKS_FILE) FORCE
	$$(call update_sum,$$@,$$(filter-out FORCE,$$^),$(1))

$(BUILD)/$(1)/3_2_place.odb: $(BUILD)/$(1)/3_2_place.sum
	$$(call pnr_run,flow/place.tcl,$(BUILD)/$(1)/3_2_place.log,$(call stage_env,$(1)))

$(BUILD)/$(1)/3_2_place_picture.sum: $(BUILD)/$(1)/3_2_place.odb flow/picture.tcl flow/$(1).tcl FORCE
	$$(call update_sum,$$@,$$(filter-out FORCE,$$^),$(1))

$(BUILD)/$(1)/3_2_place.png: $(BUILD)/$(1)/3_2_place_picture.sum
	$$(call picture_run,flow/picture.tcl,$(BUILD)/$(1)/3_2_place_picture.log,$(call stage_env,$(1)) STAGE=3_2_place)

$(BUILD)/$(1)/3_3_spares.sum: $(BUILD)/$(1)/3_2_place.odb flow/spares.tcl $(FLOW_COMMON) flow/$(1).tcl \
                              $($(1)_SDC_FILES) FORCE
	$$(call update_sum,$$@,$$(filter-out FORCE,$$^),$(1))

$(BUILD)/$(1)/3_3_spares.odb: $(BUILD)/$(1)/3_3_spares.sum
	$$(call pnr_run,flow/spares.tcl,$(BUILD)/$(1)/3_3_spares.log,$(call stage_env,$(1)))

.PHONY: $(1)-synth $(1)-floorplan $(1)-grid $(1)-scan $(1)-stitch $(1)-place $(1)-spares
$(1)-synth:     $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_1_floorplan.odb
$(1)-grid:      $(BUILD)/$(1)/2_2_grid.odb
$(1)-scan:      $(BUILD)/$(1)/2_3_scan.odb
$(1)-stitch:    $(BUILD)/$(1)/3_1_stitch.odb
$(1)-place:     $(BUILD)/$(1)/3_2_place.odb $(BUILD)/$(1)/3_2_place.png
$(1)-spares:    $(BUILD)/$(1)/3_3_spares.odb

endef

# ----------------------------------------------------------------------------
# Stages from clock tree to GDS
# ----------------------------------------------------------------------------

FLOW_FINISH = $(FLOW_COMMON) flow/finish.tcl flow/extract.tcl

# The later stages time the fast corner beside the slow one
zone_scan_FAST_VIEWS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p)_fast.lib)
zone_scan_CTS_EXTRA  := flow/clock_trunk.tcl
zone_scan_GDS_BLOCKS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)

# finish_stage: level, stage, script, previous stage, other inputs
define finish_stage

$(BUILD)/$(1)/$(2).sum: $(BUILD)/$(1)/$(4).odb flow/$(3) $(FLOW_FINISH) flow/$(1).tcl flow/$(1).finish.tcl \
                        $($(1)_SDC_FILES) $($(1)_LEFS) $($(1)_VIEWS) $($(1)_FAST_VIEWS) $(PNR_HOOKS_FILE) $(5) FORCE
	$$(call update_sum,$$@,$$(filter-out FORCE,$$^),$(1))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	$$(call pnr_run,flow/$(3),$(BUILD)/$(1)/$(2).log,$(call stage_env,$(1)))

endef

# finish_rules: level
define finish_rules

$(BUILD)/$(1)/final_picture.sum: $(BUILD)/$(1)/final.odb flow/picture.tcl flow/$(1).tcl FORCE
	$$(call update_sum,$$@,$$(filter-out FORCE,$$^),$(1))

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final_picture.sum
	$$(call picture_run,flow/picture.tcl,$(BUILD)/$(1)/final_picture.log,$(call stage_env,$(1)) STAGE=final)

$(BUILD)/$(1)/final_gds.sum: $(BUILD)/$(1)/final.odb flow/gds.py $($(1)_LEFS) $($(1)_GDS_BLOCKS) FORCE
	$$(call update_sum,$$@,$$(filter-out FORCE,$$^),$(1))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final_gds.sum
	$$(call gds_run,$(1),$(BUILD)/$(1),$(BUILD)/$(1)/final_gds.log)

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-fill $(1)-final $(1)-gds
$(1)-cts:   $(BUILD)/$(1)/4_1_cts.odb
$(1)-grt:   $(BUILD)/$(1)/5_1_grt.odb
$(1)-route: $(BUILD)/$(1)/5_2_route.odb
$(1)-fill:  $(BUILD)/$(1)/5_3_fill.odb
$(1)-final: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.png
$(1)-gds:   $(BUILD)/$(1)/final.gds $(1)-final

endef

$(foreach l,$(LEVELS),$(eval $(call finish_stage,$(l),4_1_cts,cts.tcl,3_3_spares,$($(l)_CTS_EXTRA))))
$(foreach l,$(LEVELS),$(eval $(call finish_stage,$(l),5_1_grt,groute.tcl,4_1_cts)))
$(foreach l,$(LEVELS),$(eval $(call finish_stage,$(l),5_2_route,droute.tcl,5_1_grt)))
$(foreach l,$(LEVELS),$(eval $(call finish_stage,$(l),5_3_fill,fill.tcl,5_2_route)))
$(foreach l,$(LEVELS),$(eval $(call finish_stage,$(l),final,final.tcl,5_3_fill)))
$(foreach l,$(LEVELS),$(eval $(call finish_rules,$(l))))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# Each corner's view is written in a session of its own. The LEF comes with
# the slow view. The views come from the routed partition; VIEW_STAGE=3_2_place
# gives early views from placement, which let the top be placed first.
VIEW_STAGE ?= final

# The partitions' views serve the top's flow and are timed with the flow's
# constraints; the top's own views are hand-off views, timed in func mode.
$(foreach p,$(PARTITIONS),$(eval $(p)_VIEW_SDC ?= $($(p)_SDC)))
zone_scan_VIEW_SDC ?= constraints/zone_scan.func.sdc

# view_rules: partition, corner
define view_rules

$(BUILD)/$(1)/abstract/$(1)_$(2).sum: $(BUILD)/$(1)/$(VIEW_STAGE).odb flow/abstract.tcl flow/extract.tcl $(FLOW_COMMON) \
                                      flow/$(1).tcl $($(1)_SDC_FILES) \
                                      $(filter-out $($(1)_SDC_FILES),$($(1)_VIEW_SDC)) FORCE
	$$(call update_sum,$$@,$$(filter-out FORCE,$$^),$(1) $(2) $(VIEW_STAGE))

$(BUILD)/$(1)/abstract/$(1)_$(2).lib: $(BUILD)/$(1)/abstract/$(1)_$(2).sum
	$$(call pnr_run,flow/abstract.tcl,$(BUILD)/$(1)/abstract/$(1)_$(2).log,$(call stage_env,$(1)) SDC_FILE=$($(1)_VIEW_SDC) CORNER=$(2) VIEW_STAGE=$(VIEW_STAGE))

endef

define partition_rules
$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/abstract/$(1)_slow.lib

.PHONY: $(1)-abstract
$(1)-abstract: $(foreach c,$(CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(c).lib)
endef

$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))
$(foreach p,$(PARTITIONS),$(foreach c,$(CORNERS),$(eval $(call view_rules,$(p),$(c)))))
$(foreach p,$(PARTITIONS),$(eval $(call partition_rules,$(p))))
$(foreach c,$(CORNERS),$(eval $(call view_rules,zone_scan,$(c))))
$(BUILD)/zone_scan/abstract/zone_scan.lef: $(BUILD)/zone_scan/abstract/zone_scan_slow.lib

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# What chip integration receives, one folder for each revision with a list
# of its files and their hashes: the merged GDS, the top's LEF and its
# Liberty views at each corner (func mode), every level's routed netlist and
# extracted SPEF, and the constraints by mode with the files they read. The
# base revision is the routed top; the late change is the ECO's top beside
# the same partitions (eco.mk).
HANDOFF := $(BUILD)/handoff

base_HANDOFF_TOP := $(BUILD)/zone_scan
base_HANDOFF_SDC := $(foreach m,func capture shift,constraints/zone_scan.$(m).sdc) constraints/zone_scan.sdc
eco_HANDOFF_TOP  := $(BUILD)/zone_scan_eco
eco_HANDOFF_SDC  := $(foreach m,func capture shift,constraints/zone_scan_eco.$(m).sdc) \
                    constraints/zone_scan.late.sdc $(base_HANDOFF_SDC)
eco_HANDOFF_LATE := constraints/zone_scan.late.sdc

# The constraints find their reference pins with the sign-off command's
# helper, which a chip team does not have. Each corner's pins are taken
# from the helper here, in a session of their own, and the hand-off's
# zone_scan.reference.sdc reads them from a generated file instead.
HANDOFF_WORK    := $(BUILD)/handoff_pins
HANDOFF_PINS    := scripts/handoff_reference_pins.tcl
HANDOFF_TIMER   := openroad -no_init -no_splash -threads 1 -exit
HANDOFF_PIN_SDC := constraints/zone_scan.func.sdc constraints/zone_scan.sdc constraints/zone_scan.reference.sdc

# handoff_pin_rules: revision, corner
define handoff_pin_rules

$(HANDOFF_WORK)/$(1)_$(2).txt: $($(1)_HANDOFF_TOP)/final.odb $($(1)_HANDOFF_TOP)/final.def $($(1)_HANDOFF_TOP)/final.spef \
                               $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p)_$(2).lib) \
                               $(zone_scan_LEFS) $(HANDOFF_PINS) $(HANDOFF_PIN_SDC) $($(1)_HANDOFF_LATE)
	@mkdir -p $(HANDOFF_WORK)
	LEVEL=zone_scan RESULTS_DIR=$($(1)_HANDOFF_TOP) BUILD_DIR=$(BUILD) CORNER=$(2) HANDOFF_REVISION=$(1) \
	  HANDOFF_MODE_SDC=constraints/zone_scan.func.sdc HANDOFF_LATE_SDC=$($(1)_HANDOFF_LATE) HANDOFF_PINS=$$@.new \
	  timeout 30m $(HANDOFF_TIMER) $(HANDOFF_PINS) > $(HANDOFF_WORK)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2).log; false; }
	@grep -h '^handoff_reference_pins:' $(HANDOFF_WORK)/$(1)_$(2).log
	mv $$@.new $$@

endef

$(foreach revision,base eco,$(foreach c,$(CORNERS),$(eval $(call handoff_pin_rules,$(revision),$(c)))))

# handoff_rules: revision
define handoff_rules

.PHONY: handoff-$(1)
handoff-$(1): $($(1)_HANDOFF_TOP)/final.gds $($(1)_HANDOFF_TOP)/abstract/zone_scan.lef \
              $(foreach c,$(CORNERS),$($(1)_HANDOFF_TOP)/abstract/zone_scan_$(c).lib) \
              $($(1)_HANDOFF_TOP)/final.spef $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.spef) \
              $(foreach c,$(CORNERS),$(HANDOFF_WORK)/$(1)_$(c).txt) constraints/zone_scan.reference.handoff.sdc
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/constraints
	cp $($(1)_HANDOFF_TOP)/final.gds $(HANDOFF)/$(1)/zone_scan.gds
	cp $($(1)_HANDOFF_TOP)/abstract/zone_scan.lef $(HANDOFF)/$(1)/zone_scan.lef
	for c in $(CORNERS); do cp $($(1)_HANDOFF_TOP)/abstract/zone_scan_$$$$c.lib $(HANDOFF)/$(1)/zone_scan_$$$$c.lib; done
	cp $($(1)_HANDOFF_TOP)/final.v $(HANDOFF)/$(1)/zone_scan.v
	cp $($(1)_HANDOFF_TOP)/final.spef $(HANDOFF)/$(1)/zone_scan.spef
	for p in $(PARTITIONS); do \
	  cp $(BUILD)/$$$$p/final.v $(HANDOFF)/$(1)/$$$$p.v; cp $(BUILD)/$$$$p/final.spef $(HANDOFF)/$(1)/$$$$p.spef; done
	cp $($(1)_HANDOFF_SDC) $(HANDOFF)/$(1)/constraints/
	cp constraints/zone_scan.reference.handoff.sdc $(HANDOFF)/$(1)/constraints/zone_scan.reference.sdc
	tclsh scripts/handoff_pins_file.tcl $(1) $(HANDOFF)/$(1)/constraints/zone_scan.reference_pins.tcl \
	  $$$$(git rev-parse --short HEAD) $(notdir $($(1)_HANDOFF_TOP))/final.def \
	  $(foreach c,$(CORNERS),$(HANDOFF_WORK)/$(1)_$(c).txt)
	cd $(HANDOFF)/$(1) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "handoff-$(1): $$$$(wc -l < $(HANDOFF)/$(1)/MANIFEST) files in $(HANDOFF)/$(1), commit $$$$(git rev-parse --short HEAD)"

endef

$(foreach revision,base eco,$(eval $(call handoff_rules,$(revision))))

# The check reads each folder as a chip team would, after both are written
.PHONY: handoff
handoff: handoff-base handoff-eco
	$(MAKE) --no-print-directory handoff-check

# ----------------------------------------------------------------------------
# Targets over all levels
# ----------------------------------------------------------------------------

.PHONY: synth floorplan grid scan stitch place spares abstract cts grt route fill final gds clean FORCE
synth:     $(foreach l,$(LEVELS),$(l)-synth)
floorplan: $(foreach l,$(LEVELS),$(l)-floorplan)
grid:      $(foreach l,$(LEVELS),$(l)-grid)
scan:      $(foreach l,$(LEVELS),$(l)-scan)
stitch:    $(foreach l,$(LEVELS),$(l)-stitch)
place:     $(foreach l,$(LEVELS),$(l)-place) abstract
spares:    $(foreach l,$(LEVELS),$(l)-spares)
abstract:  $(foreach p,$(PARTITIONS),$(p)-abstract)
cts:       $(foreach l,$(LEVELS),$(l)-cts)
grt:       $(foreach l,$(LEVELS),$(l)-grt)
route:     $(foreach l,$(LEVELS),$(l)-route)
fill:      $(foreach l,$(LEVELS),$(l)-fill)
final:     $(foreach l,$(LEVELS),$(l)-final)
gds:       $(foreach l,$(LEVELS),$(l)-gds)

clean:
	rm -rf $(foreach l,$(LEVELS),$(BUILD)/$(l))

FORCE:

# ----------------------------------------------------------------------------
# Equivalence of the placed netlists
# ----------------------------------------------------------------------------

include tools/equiv.mk

# ----------------------------------------------------------------------------
# Checks, CI and models
# ----------------------------------------------------------------------------

include ci.mk
include checks.mk
include model/model.mk
include timing.mk
include eco.mk
include handoff.mk
include spares.mk

# ----------------------------------------------------------------------------
# Hold cells by cause
# ----------------------------------------------------------------------------

# Each routed level and the late change, counted by class for the record;
# the databases are read and never made
HOLD_DIR := $(BUILD)/hold_cells

# hold_cells_rules: name, level, results folder, flow constraints
define hold_cells_rules

.PHONY: hold-cells-$(1)
hold-cells-$(1):
	@test -f $(3)/final.odb || { echo "hold-cells: no routed database $(3)/final.odb" >&2; false; }
	@mkdir -p $(HOLD_DIR)/$(1)
	$$(call pnr_run,scripts/hold_classes.tcl,$(HOLD_DIR)/$(1).log,LEVEL=$(2) RESULTS_DIR=$(3) BUILD_DIR=$(BUILD) \
	  SDC_FILE=$(4) STAGE=final HOLD_REPORTS=$(HOLD_DIR)/$(1))
	@echo "hold-cells: $(1) $$$$(tail -1 $(HOLD_DIR)/$(1)/final_classes.txt)"

endef

$(foreach l,$(LEVELS),$(eval $(call hold_cells_rules,$(l),$(l),$(BUILD)/$(l),$($(l)_SDC))))
$(eval $(call hold_cells_rules,zone_scan_eco,$(ECO_LEVEL),$(ECO_DIR),$(ECO_SDC)))

.PHONY: hold-cells
hold-cells: $(foreach name,$(LEVELS) zone_scan_eco,hold-cells-$(name))

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# The floorplan and scan targets on the routed top, with the partitions at
# their placement, where the specification sets their utilization at start
.PHONY: check-floorplan-final
check-floorplan-final:
	@echo "== checks: floorplan and scan targets, partitions placed and top routed"
	$(FLOOR_CHECK) scan_lane --def $(BUILD)/scan_lane/3_2_place.def
	$(FLOOR_CHECK) bitmap_merge --def $(BUILD)/bitmap_merge/3_2_place.def
	$(FLOOR_CHECK) zone_scan $(addprefix --lef ,$(zone_scan_LEFS)) --def $(BUILD)/zone_scan/final.def

# Every level to GDS and the late change's ECO, then one whole sign-off run
# at a time (each takes most of the machine's memory), the partitions
# first, and the project's own checks on the final netlists and layouts. A
# failing level or check stops the target only after all have run (-k). make -n signoff
# runs the sign-off commands too, because the recipe calls $(MAKE): never
# use it as a dry run.
SIGNOFF_CORES ?= 4
ECO_CHECKS    := eco-cell-count late-change-timing-eco check-floorplan-eco equiv-eco scan-shift-eco four-state-eco \
                 flat-timing-eco

# Every level and the late change's ECO to GDS, each level and revision
# signed off in one whole recorded run, then the own checks
.PHONY: signoff
.NOTPARALLEL: signoff
signoff: gds abstract eco-gds
	@status=0; \
	for level in $(PARTITIONS); do \
	  signoff run signoff/$$level.toml -D level_dir=$(BUILD)/$$level -j $(SIGNOFF_CORES) --record \
	    --out $(BUILD)/signoff/$$level || status=1; \
	done; \
	for config in zone_scan zone_scan_eco; do \
	  signoff run signoff/$$config.toml -D build_dir=$(BUILD) -j $(SIGNOFF_CORES) --record \
	    --out $(BUILD)/signoff/$$config || status=1; \
	done; \
	$(MAKE) --no-print-directory -k CHECKS_STAGE=final checks flat-timing late-change-timing \
	  check-floorplan-final check-spares $(ECO_CHECKS) || status=1; \
	exit $$status

# ============================================================================
# metal.mk    Metal-only change of the lane on the release 1.3 base
# ============================================================================

# Release 1.4 only. The RTL and bench hold this change from release 1.5 on,
# every level is built from them, and the Makefile no longer includes this
# file; it runs at release 1.4 (tag v1.4, commit a2d29a2), with the patches,
# script and sign-off configuration that it names.
#
# The base's RTL, bench and scripts stay as they are, so make rebuilds the
# release 1.3 databases first. The change's RTL and bench are patches in
# eco/, applied to a copy in the change's folder; the change itself is a
# script on a copy of the routed base lane, which writes its databases into
# build/scan_lane_metal. The tops keep their release 1.3 layouts and are
# signed off with the changed lane in build/metal, a build folder of links
# with a merged stream and views of its own for each top.
METAL_DIR     := $(BUILD)/scan_lane_metal
METAL_SRC     := $(METAL_DIR)/src
METAL_SCRIPT  := eco/scan_lane_metal.tcl
METAL_PATCHES := eco/overlong_page_rtl.patch eco/overlong_page_tb.patch
METAL_BUILD   := $(BUILD)/metal
METAL_ENV      = $(call stage_env,scan_lane) RESULTS_DIR=$(METAL_DIR)

# ----------------------------------------------------------------------------
# Changed sources and their synthesis
# ----------------------------------------------------------------------------

$(METAL_SRC)/sources.sum: $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv) scripts/run_bench.sh $(METAL_PATCHES) FORCE
	$(call update_sum,$@,$(filter-out FORCE,$^),metal sources)

$(METAL_SRC)/patched: $(METAL_SRC)/sources.sum
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/scripts
	mkdir -p $(METAL_SRC)/scripts
	cp -r rtl tb $(METAL_SRC)/
	cp scripts/run_bench.sh $(METAL_SRC)/scripts/
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done
	touch $@

$(METAL_DIR)/1_synth.sum: $(METAL_SRC)/sources.sum tools/synth.tcl $(scan_lane_SDC_FILES) $(scan_lane_VIEWS) FORCE
	$(call update_sum,$@,$(filter-out FORCE,$^),scan_lane metal)

$(METAL_DIR)/1_synth.v: $(METAL_DIR)/1_synth.sum $(METAL_SRC)/patched
	printf '%s\n' $(abspath $(patsubst %,$(METAL_SRC)/rtl/%.sv,$(scan_lane_RTL))) > $(METAL_DIR)/1_synth.f
	$(call synth_run,scan_lane,$(METAL_DIR),$(scan_lane_SDC),$(METAL_DIR)/1_synth.f,$(scan_lane_VIEWS))

# ----------------------------------------------------------------------------
# The change on the routed base lane
# ----------------------------------------------------------------------------

$(METAL_DIR)/final.sum: $(BUILD)/scan_lane/final.odb $(METAL_SCRIPT) $(FLOW_FINISH) flow/scan_lane.tcl \
                        flow/scan_lane.finish.tcl $(scan_lane_SDC_FILES) $(scan_lane_VIEWS) \
                        $(PNR_HOOKS_FILE) $(METAL_HOOKS_FILE) FORCE
	$(call update_sum,$@,$(filter-out FORCE,$^),scan_lane metal)

$(METAL_DIR)/final.odb $(METAL_DIR)/final.def $(METAL_DIR)/final.v &: $(METAL_DIR)/final.sum
	cp $(BUILD)/scan_lane/final.odb $(METAL_DIR)/base.odb
	$(call metal_run,$(METAL_SCRIPT),$(METAL_DIR)/metal.log,$(METAL_ENV) METAL_BASE=$(METAL_DIR)/base.odb)
	@grep -h '^metal:' $(METAL_DIR)/metal.log

$(METAL_DIR)/final_gds.sum: $(METAL_DIR)/final.odb flow/gds.py FORCE
	$(call update_sum,$@,$(filter-out FORCE,$^),scan_lane metal)

$(METAL_DIR)/final.gds: $(METAL_DIR)/final_gds.sum
	$(call gds_run,scan_lane,$(METAL_DIR),$(METAL_DIR)/final_gds.log)

$(METAL_DIR)/final_spef.sum: $(METAL_DIR)/final.def scripts/flat_timing_spef.tcl flow/extract.tcl FORCE
	$(call update_sum,$@,$(filter-out FORCE,$^),scan_lane metal spef)

$(METAL_DIR)/final.spef: $(METAL_DIR)/final_spef.sum
	$(call timing_run,scripts/flat_timing_spef.tcl,$(METAL_DIR)/final_spef.log,$(METAL_ENV)) \
	  || { tail -20 $(METAL_DIR)/final_spef.log; false; }

$(METAL_DIR)/final_picture.sum: $(METAL_DIR)/final.odb flow/picture.tcl flow/scan_lane.tcl FORCE
	$(call update_sum,$@,$(filter-out FORCE,$^),scan_lane metal)

$(METAL_DIR)/final.png: $(METAL_DIR)/final_picture.sum
	$(call picture_run,flow/picture.tcl,$(METAL_DIR)/final_picture.log,$(METAL_ENV) STAGE=final)

# The changed lane's views, each corner in a session of its own
define metal_view_rules

$(METAL_DIR)/abstract/scan_lane_$(1).sum: $(METAL_DIR)/final.odb flow/abstract.tcl flow/extract.tcl $(FLOW_COMMON) \
                                          flow/scan_lane.tcl $(scan_lane_SDC_FILES) FORCE
	$$(call update_sum,$$@,$$(filter-out FORCE,$$^),scan_lane metal $(1))

$(METAL_DIR)/abstract/scan_lane_$(1).lib: $(METAL_DIR)/abstract/scan_lane_$(1).sum
	$$(call pnr_run,flow/abstract.tcl,$(METAL_DIR)/abstract/scan_lane_$(1).log,$(METAL_ENV) \
	  SDC_FILE=$(scan_lane_VIEW_SDC) CORNER=$(1) VIEW_STAGE=final)

endef

$(foreach c,$(CORNERS),$(eval $(call metal_view_rules,$(c))))
$(METAL_DIR)/abstract/scan_lane.lef: $(METAL_DIR)/abstract/scan_lane_slow.lib

.PHONY: metal metal-views
metal:       $(METAL_DIR)/1_synth.v $(METAL_DIR)/final.gds $(METAL_DIR)/final.spef $(METAL_DIR)/final.png
metal-views: $(foreach c,$(CORNERS),$(METAL_DIR)/abstract/scan_lane_$(c).lib)

# ----------------------------------------------------------------------------
# Build folder of the tops with the changed lane
# ----------------------------------------------------------------------------

# Links to the base's layouts and the changed lane; each top gets a stream
# merged with the changed lane's and its own hand-off views. Later targets
# run make on this folder with every layout marked old (-o), so that no
# stage of the base is made again there.
METAL_TOPS := zone_scan zone_scan_eco
METAL_TOP_FILES := 1_synth.v 3_2_place.def scan_chains.txt final.odb final.def final.v final.spef

.PHONY: metal-build
metal-build: metal metal-views $(foreach t,$(METAL_TOPS),$(BUILD)/$(t)/final.def $(BUILD)/$(t)/final.spef)
	mkdir -p $(METAL_BUILD)/signoff
	ln -sfn ../scan_lane_metal $(METAL_BUILD)/scan_lane
	ln -sfn ../scan_lane/3_2_place.def $(METAL_DIR)/3_2_place.def
	ln -sfn ../scan_lane/scan_chains.txt $(METAL_DIR)/scan_chains.txt
	ln -sfn ../bitmap_merge $(METAL_BUILD)/bitmap_merge
	ln -sfn ../../signoff/scan_lane_metal $(METAL_BUILD)/signoff/scan_lane
	ln -sfn ../../signoff/bitmap_merge $(METAL_BUILD)/signoff/bitmap_merge
	for top in $(METAL_TOPS); do \
	  mkdir -p $(METAL_BUILD)/$$top; \
	  for file in $(METAL_TOP_FILES); do \
	    test ! -e $(BUILD)/$$top/$$file || ln -sfn ../../$$top/$$file $(METAL_BUILD)/$$top/$$file; \
	  done; \
	done
	$(MAKE) --no-print-directory BUILD=$(METAL_BUILD) $(METAL_OLD) \
	  $(foreach t,$(METAL_TOPS),$(METAL_BUILD)/$(t)/final.gds) \
	  $(foreach c,$(CORNERS),$(METAL_BUILD)/zone_scan/abstract/zone_scan_$(c).lib)

# Layouts that make must take as they are in the folder of links
METAL_OLD = $(foreach f,final.odb final.def final.v 1_synth.v, \
              $(foreach l,scan_lane bitmap_merge zone_scan,-o $(METAL_BUILD)/$(l)/$(f))) \
            -o $(METAL_BUILD)/scan_lane/final.spef \
            -o $(METAL_BUILD)/zone_scan_eco/final.odb -o $(METAL_BUILD)/zone_scan_eco/final.def \
            -o $(METAL_BUILD)/zone_scan_eco/final.v -o $(METAL_BUILD)/zone_scan_eco/final.spef \
            -o $(METAL_BUILD)/bitmap_merge/final.gds -o $(METAL_BUILD)/scan_lane/final.gds \
            $(foreach p,scan_lane bitmap_merge,$(foreach c,$(CORNERS),-o $(METAL_BUILD)/$(p)/abstract/$(p)_$(c).lib) \
              -o $(METAL_BUILD)/$(p)/abstract/$(p).lef)

# ----------------------------------------------------------------------------
# Views of the base lane that the release commits
# ----------------------------------------------------------------------------

# Hashes of the routed base lane's netlist, DEF and timing views. Release
# 1.3 commits this file in views/release_1_3, and the
# change's sign-off compares them with the rebuilt base ([[rebuilt]]).
BASE_VIEW_FILES := final.v final.def $(foreach c,$(CORNERS),abstract/scan_lane_$(c).lib)

.PHONY: base-views
base-views: $(BUILD)/scan_lane/release_views.sha256

$(BUILD)/scan_lane/release_views.sha256: $(addprefix $(BUILD)/scan_lane/,$(BASE_VIEW_FILES))
	{ echo "# Routed lane of the base: SHA-256 of its netlist, DEF and timing views (make base-views)"; \
	  cd $(BUILD)/scan_lane && sha256sum $(BASE_VIEW_FILES); } > $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Own checks with the changed lane
# ----------------------------------------------------------------------------

# The checks of release 1.3, on the folder of links, with the changed RTL
# for the four-state run. The changed lane has five spares in use and one
# pin of its logic on a spare tie cell.
METAL_DESIGN      := designs/zone_scan_metal.json
METAL_RTL_SOURCES  = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_SOURCES))
METAL_SPARES_USED := 5
METAL_SPARES_TIED := 1
METAL_CHECK_LIST  ?= checks flat-timing late-change-timing check-floorplan-final check-spares $(ECO_CHECKS)

.PHONY: metal-checks
metal-checks: metal-build
	$(MAKE) --no-print-directory -k BUILD=$(METAL_BUILD) $(METAL_OLD) CHECKS_STAGE=final \
	  RTL_SOURCES='$(METAL_RTL_SOURCES)' SPARE_NAME_scan_lane=scan_lane_metal \
	  SPARE_ARGS_scan_lane='--used $(METAL_SPARES_USED) --tied $(METAL_SPARES_TIED)' \
	  $(METAL_CHECK_LIST)

# Hand-off of both revisions with the changed lane
.PHONY: metal-handoff
metal-handoff: metal-build
	$(MAKE) --no-print-directory BUILD=$(METAL_BUILD) $(METAL_OLD) handoff

# The script's own layer check against a layer that the touched nets use:
# with M3 and M4 taken as frozen it must stop before routing
.PHONY: metal-test
metal-test: $(BUILD)/scan_lane/final.odb
	@echo "== checks: the metal-only change's layer check against M3 and M4 taken as frozen"
	@mkdir -p $(CHECKS_BUILD)/metal_test
	cp $(BUILD)/scan_lane/final.odb $(CHECKS_BUILD)/metal_test/base.odb
	@status=0; $(call metal_run,$(METAL_SCRIPT),$(CHECKS_BUILD)/metal_test/metal.log,$(call stage_env,scan_lane) \
	  RESULTS_DIR=$(CHECKS_BUILD)/metal_test METAL_BASE=$(CHECKS_BUILD)/metal_test/base.odb \
	  METAL_FROZEN_LAYERS='M3 M4') > /dev/null 2>&1 || status=$$?; \
	grep -h 'has base wires on' $(CHECKS_BUILD)/metal_test/metal.log | head -1; \
	test $$status -ne 0 || { echo "metal-test: the script ran through" >&2; exit 1; }; \
	grep -q 'has base wires on' $(CHECKS_BUILD)/metal_test/metal.log \
	  || { echo "metal-test: the script stopped for another reason" >&2; exit 1; }; \
	echo "metal-test: the touched nets' wires on M3 and M4 were found"

# ----------------------------------------------------------------------------
# The change's bench run on both RTLs
# ----------------------------------------------------------------------------

# The overlong run passes on the changed RTL, and must fail on release 1.3's
# lane with the same bench
.PHONY: overlong-test overlong-test-base
overlong-test: $(METAL_SRC)/patched
	@echo "== checks: the overlong run on the changed RTL"
	cd $(METAL_SRC) && BENCH_JOBS=$(THREADS) scripts/run_bench.sh overlong

overlong-test-base: $(METAL_SRC)/patched
	@echo "== checks: the overlong run on release 1.3's RTL, which must fail"
	rm -rf $(CHECKS_BUILD)/overlong_base
	mkdir -p $(CHECKS_BUILD)/overlong_base/scripts
	cp -r rtl tb $(CHECKS_BUILD)/overlong_base/
	cp scripts/run_bench.sh $(CHECKS_BUILD)/overlong_base/scripts/
	patch -p1 -s -d $(CHECKS_BUILD)/overlong_base < eco/overlong_page_tb.patch
	@status=0; cd $(CHECKS_BUILD)/overlong_base && BENCH_JOBS=$(THREADS) scripts/run_bench.sh overlong \
	  > run.txt 2>&1 || status=$$?; \
	cat run.txt; grep -h 'ERROR\|BENCH FAIL' build/bench/logs/*.log | head -3; \
	test $$status -eq 1 || { echo "overlong-test-base: the bench exited $$status, not 1" >&2; exit 1; }; \
	echo "overlong-test-base: the overlong run fails on release 1.3's lane"

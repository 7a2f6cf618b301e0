# ============================================================================
# ci.mk    Checks run on every landing
# ============================================================================

CI_LEVELS     := scan_lane bitmap_merge zone_scan
CI_OUT        := build/ci
CI_CORES      := 4
CI_PYTHON     ?= python3
FLOOR_CHECK   := $(CI_PYTHON) scripts/check_floorplan.py

# Layouts that CI places, and what each level's early run reads
CI_BUILD      := build
CI_PLACED_DEF := $(CI_BUILD)/scan_lane/3_2_place.def
CI_MERGE_DEF  := $(CI_BUILD)/bitmap_merge/3_2_place.def
scan_lane_EARLY    := $(CI_PLACED_DEF)
bitmap_merge_EARLY := $(CI_MERGE_DEF)
zone_scan_EARLY    := $(CI_BUILD)/zone_scan/1_synth.v

.PHONY: ci ci-bench ci-place ci-early ci-floorplan check-floorplan check-floorplan-test equiv-lane \
        $(foreach l,$(CI_LEVELS),ci-bench-$(l) ci-early-$(l))

# ============================================================================
# Whole run
# ============================================================================

# Steps run one after another, in this order, even under make -j, since a
# sign-off run takes the machine's share of cores and memory.
.NOTPARALLEL: ci ci-bench ci-early equiv-lane

ci: ci-bench ci-place equiv-lane ci-early ci-floorplan check-floorplan-test
	@echo "ci: 6 passed, 0 failed"

# ============================================================================
# Testbench and design description
# ============================================================================

# The top's bench reaches every module, so coverage and mutants are judged
# there; the partitions are judged by the same bench where they stand.
CI_CHECKS           := lock,design,bench
CI_CHECKS_zone_scan := lock,design,bench,coverage,mutants

ci-bench: $(foreach l,$(CI_LEVELS),ci-bench-$(l))

$(foreach l,$(CI_LEVELS),ci-bench-$(l)): ci-bench-%:
	@echo "== ci: sign-off lock, design and bench of $*"
	@mkdir -p $(CI_OUT)
	signoff run signoff/$*.toml --only $(or $(CI_CHECKS_$*),$(CI_CHECKS)) -j $(CI_CORES) --out $(CI_OUT)/$*-bench

# ============================================================================
# Flow through global placement
# ============================================================================

# The lane is placed. The merge is placed too, because the top's synthesis
# reads both partitions' timing views.
ci-place:
	@echo "== ci: flow of scan_lane through global placement"
	$(MAKE) --no-print-directory scan_lane-place
	@test -s $(CI_PLACED_DEF) || { echo "ci: $(CI_PLACED_DEF) was not written" >&2; exit 1; }
	@echo "== ci: partition views and synthesis of the other levels"
	$(MAKE) --no-print-directory bitmap_merge-place scan_lane-abstract bitmap_merge-abstract zone_scan-synth

# ============================================================================
# Constraints before routing
# ============================================================================

# The early run fails on an unconstrained endpoint and on a constraint that
# matches nothing, in every mode.
ci-early: $(foreach l,$(CI_LEVELS),ci-early-$(l))

$(foreach l,$(CI_LEVELS),ci-early-$(l)): ci-early-%:
	@echo "== ci: early sign-off of $* on $($*_EARLY)"
	@test -s $($*_EARLY) || { echo "ci: $($*_EARLY) is missing; run ci-place first" >&2; exit 1; }
	@mkdir -p $(CI_OUT)
	signoff run signoff/$*.toml --early $($*_EARLY) -j $(CI_CORES) --out $(CI_OUT)/$*-early

# ============================================================================
# Floorplan and scan targets
# ============================================================================

# Illegal macros and unconnected supplies fail here, beside the floorplan's
# own targets. The top is not placed in CI, so only its settings are judged.
ci-floorplan check-floorplan:
	@echo "== ci: floorplan and scan targets"
	$(FLOOR_CHECK) scan_lane --def $(CI_PLACED_DEF)
	$(FLOOR_CHECK) bitmap_merge --def $(CI_MERGE_DEF)
	$(FLOOR_CHECK) zone_scan

# The check must fail on a placement that breaks the rules, and name each
# planted fault.
check-floorplan-test:
	@echo "== ci: floorplan check against a bad placement"
	@mkdir -p $(CI_OUT)
	@status=0; \
	$(FLOOR_CHECK) scan_lane --def tests/cases/floorplan_bad_lane.def --pending /dev/null \
	  > $(CI_OUT)/floorplan_bad_lane.txt || status=$$?; \
	cat $(CI_OUT)/floorplan_bad_lane.txt; \
	test $$status -eq 1 || { echo "check-floorplan-test: the check exited $$status, not 1" >&2; exit 1; }; \
	for fault in 'macro/orientation *u_east' 'pins/north .*page_data\[0\]' 'layers/pins .*link_valid' 'supplies .*u_spare'; do \
	  grep -q "^FAIL *$$fault" $(CI_OUT)/floorplan_bad_lane.txt \
	    || { echo "check-floorplan-test: no failure for $$fault" >&2; exit 1; }; \
	done; \
	echo "check-floorplan-test: 4 planted faults found"

# ============================================================================
# Equivalence of the placed lane
# ============================================================================

# The placed lane is proved equal to its RTL, and the proof must fail on a
# netlist with one gate changed.
equiv-lane:
	@echo "== ci: equivalence of the placed lane with its RTL"
	$(MAKE) --no-print-directory equiv-scan_lane equiv-test-scan_lane

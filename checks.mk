# ============================================================================
# checks.mk    Own checks: four-state, scan shift, SLVT, clock gating
# ============================================================================

# Included at the end of the Makefile, after tools/equiv.mk, whose netlist
# rules the simulations read.
ifndef NETLIST_BUILD
$(error checks.mk needs the netlist rules of tools/equiv.mk; include it after them)
endif

CHECKS_BUILD := $(BUILD)/checks
CHECKS_STAGE ?= 3_2_place
CHECKS_ENV   := SIMULATOR_CMD="$(SIMULATOR_CMD)"
CHECKS_PYTHON ?= python3

RTL_SOURCES  := $(addprefix rtl/,$(addsuffix .sv,zone_scan_pkg $(filter-out zone_scan_pkg, \
                  $(sort $(scan_lane_RTL) $(bitmap_merge_RTL) $(zone_scan_RTL)))))
STAGE_NETLISTS = $(foreach level,zone_scan scan_lane bitmap_merge,$(NETLIST_BUILD)/$(level).$(1).v)

.PHONY: checks checks-test four-state four-state-netlist four-state-test \
        scan-shift scan-shift-test slvt-share slvt-share-test \
        clock-gate-share clock-gate-share-test \
        $(foreach level,$(LEVELS),scan-shift-$(level))

checks:      four-state four-state-netlist scan-shift slvt-share clock-gate-share
checks-test: four-state-test scan-shift-test slvt-share-test clock-gate-share-test

# ============================================================================
# Four-state outputs after reset
# ============================================================================

four-state:
	@echo "== checks: four-state outputs after reset, RTL"
	$(CHECKS_ENV) scripts/four_state.sh $(CHECKS_BUILD)/four_state/rtl $(RTL_SOURCES)

four-state-netlist: $(call STAGE_NETLISTS,$(CHECKS_STAGE))
	@echo "== checks: four-state outputs after reset, $(CHECKS_STAGE) netlists"
	$(CHECKS_ENV) scripts/four_state.sh --netlist $(CHECKS_BUILD)/four_state/netlist $^

# The bad design leaves bmp_tlast out of the core reset
four-state-test:
	@echo "== checks: four-state check against a missing reset"
	@mkdir -p $(CHECKS_BUILD)/four_state/bad
	sed "/^ *bmp_tlast *<= 1'b0;/d" rtl/bitmap_output.sv > $(CHECKS_BUILD)/four_state/bad/bitmap_output.sv
	@! cmp -s rtl/bitmap_output.sv $(CHECKS_BUILD)/four_state/bad/bitmap_output.sv \
	  || { echo "four-state-test: the reset of bmp_tlast was not found" >&2; false; }
	@status=0; $(CHECKS_ENV) scripts/four_state.sh $(CHECKS_BUILD)/four_state/bad_run \
	  $(patsubst rtl/bitmap_output.sv,$(CHECKS_BUILD)/four_state/bad/bitmap_output.sv,$(RTL_SOURCES)) \
	  > $(CHECKS_BUILD)/four_state/bad_run.txt 2>&1 || status=$$?; \
	tail -4 $(CHECKS_BUILD)/four_state/bad_run.txt; \
	test $$status -eq 1 || { echo "four-state-test: the check exited $$status, not 1" >&2; exit 1; }; \
	grep -q 'ERROR.*bmp_tlast is x' $(CHECKS_BUILD)/four_state/bad_run.txt \
	  || { echo "four-state-test: bmp_tlast was not reported" >&2; exit 1; }; \
	echo "four-state-test: the missing reset was found"

# ============================================================================
# Scan shift through every chain
# ============================================================================

# Scan port bits of each level's chains at the top (Interface specification,
# section 2): 0 to 3 top, 4 to 7 u_merge, 8 + 4i to 11 + 4i u_lane i
LANE_CHAINS  := $(BUILD)/scan_lane/scan_chains.txt
MERGE_CHAINS := $(BUILD)/bitmap_merge/scan_chains.txt
TOP_CHAINS   := $(BUILD)/zone_scan/scan_chains.txt

scan_lane_SCAN_CHAINS    := $(LANE_CHAINS)@0
bitmap_merge_SCAN_CHAINS := $(MERGE_CHAINS)@0
zone_scan_SCAN_CHAINS    := $(TOP_CHAINS)@0,$(MERGE_CHAINS)@4,$(LANE_CHAINS)@8,$(LANE_CHAINS)@12,$(LANE_CHAINS)@16,$(LANE_CHAINS)@20

scan_lane_SCAN_NETLISTS    := $(NETLIST_BUILD)/scan_lane.$(CHECKS_STAGE).v
bitmap_merge_SCAN_NETLISTS := $(NETLIST_BUILD)/bitmap_merge.$(CHECKS_STAGE).v
zone_scan_SCAN_NETLISTS    := $(call STAGE_NETLISTS,$(CHECKS_STAGE))
zone_scan_SCAN_OPTIONS     := --top-ports

scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))

# scan_shift_rules: level
define scan_shift_rules
scan-shift-$(1): $($(1)_SCAN_NETLISTS)
	@echo "== checks: scan shift through the chains of $(1), $(CHECKS_STAGE)"
	$(CHECKS_ENV) scripts/scan_shift.sh $($(1)_SCAN_OPTIONS) $(CHECKS_BUILD)/scan_shift/$(1) $(1) \
	  $($(1)_SCAN_CHAINS) $($(1)_SCAN_NETLISTS)
endef

$(foreach level,$(LEVELS),$(eval $(call scan_shift_rules,$(level))))

# The bad netlist skips one flop in the middle of the lane's chain 0
scan-shift-test: $(scan_lane_SCAN_NETLISTS)
	@echo "== checks: scan shift against a chain that skips a flop"
	@mkdir -p $(CHECKS_BUILD)/scan_shift
	$(CHECKS_PYTHON) scripts/scan_shift_break.py $(scan_lane_SCAN_NETLISTS) $(LANE_CHAINS) 0 \
	  $(CHECKS_BUILD)/scan_shift/scan_lane_broken.v
	@status=0; $(CHECKS_ENV) scripts/scan_shift.sh $(CHECKS_BUILD)/scan_shift/broken scan_lane \
	  $(scan_lane_SCAN_CHAINS) $(CHECKS_BUILD)/scan_shift/scan_lane_broken.v \
	  > $(CHECKS_BUILD)/scan_shift/broken.txt 2>&1 || status=$$?; \
	grep 'SCAN-SHIFT\|scan_shift' $(CHECKS_BUILD)/scan_shift/broken.txt; \
	test $$status -eq 1 || { echo "scan-shift-test: the check exited $$status, not 1" >&2; exit 1; }; \
	grep -q 'SCAN-SHIFT chain  0 .* mismatches *[1-9]' $(CHECKS_BUILD)/scan_shift/broken.txt \
	  || { echo "scan-shift-test: chain 0 was not reported" >&2; exit 1; }; \
	echo "scan-shift-test: the skipped flop was found"

# ============================================================================
# SLVT share
# ============================================================================

# The specification's limit, in percent of standard cells
SLVT_LIMIT := 35
SLVT_DEFS  := $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(CHECKS_STAGE).def)

slvt-share: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(CHECKS_STAGE).odb)
	@echo "== checks: SLVT share of $(CHECKS_STAGE)"
	$(CHECKS_PYTHON) scripts/slvt_share.py --limit $(SLVT_LIMIT) $(SLVT_DEFS)

# One layout over the limit, and one cut short, which cannot be counted
slvt-share-test:
	@echo "== checks: SLVT share against bad layouts"
	@mkdir -p $(CHECKS_BUILD)/slvt_share
	@test -s $(BUILD)/scan_lane/$(CHECKS_STAGE).def \
	  || { echo "slvt-share-test: $(BUILD)/scan_lane/$(CHECKS_STAGE).def is missing" >&2; exit 1; }
	head -c 200000 $(BUILD)/scan_lane/$(CHECKS_STAGE).def > $(CHECKS_BUILD)/slvt_share/truncated.def
	@for layout in tests/cases/slvt_share_over.def $(CHECKS_BUILD)/slvt_share/truncated.def; do \
	  status=0; $(CHECKS_PYTHON) scripts/slvt_share.py --limit $(SLVT_LIMIT) $$layout || status=$$?; \
	  test $$status -eq 1 || { echo "slvt-share-test: $$layout gave exit $$status, not 1" >&2; exit 1; }; \
	done
	@echo "slvt-share-test: both bad layouts failed"

# ============================================================================
# Clock gate share
# ============================================================================

# Flip-flops whose clock pin is reached through a clock gate, per level and
# for the whole block. The specification sets no share, so only a netlist
# that cannot be read fails.
clock-gate-share: $(call STAGE_NETLISTS,$(CHECKS_STAGE))
	@echo "== checks: clock gate share of $(CHECKS_STAGE)"
	$(CHECKS_PYTHON) scripts/clock_gate_share.py $^

# One netlist cut short, and one with a flop on an undriven clock
clock-gate-share-test: $(NETLIST_BUILD)/bitmap_merge.$(CHECKS_STAGE).v
	@echo "== checks: clock gate share against bad netlists"
	@mkdir -p $(CHECKS_BUILD)/clock_gate_share
	head -c 200000 $< > $(CHECKS_BUILD)/clock_gate_share/truncated.v
	@for netlist in tests/cases/clock_gate_share_undriven.v $(CHECKS_BUILD)/clock_gate_share/truncated.v; do \
	  status=0; $(CHECKS_PYTHON) scripts/clock_gate_share.py $$netlist \
	    > $(CHECKS_BUILD)/clock_gate_share/run.txt 2>&1 || status=$$?; \
	  cat $(CHECKS_BUILD)/clock_gate_share/run.txt; \
	  test $$status -eq 1 || { echo "clock-gate-share-test: $$netlist gave exit $$status, not 1" >&2; exit 1; }; \
	  grep -q "^CLOCK-GATE-SHARE netlist $$netlist ERROR" $(CHECKS_BUILD)/clock_gate_share/run.txt \
	    || { echo "clock-gate-share-test: $$netlist was not reported" >&2; exit 1; }; \
	done
	@echo "clock-gate-share-test: both bad netlists failed"

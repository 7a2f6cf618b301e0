# ============================================================================
# spares.mk    Spare cells of every routed level
# ============================================================================

SPARE_CHECK := $(CHECKS_PYTHON) scripts/check_spares.py
SPARE_LEFS  := $(addprefix --lef ,$(zone_scan_LEFS))

# A lane with a metal-only change is checked with its spares in use
SPARE_NAME_scan_lane ?= scan_lane
SPARE_ARGS_scan_lane ?=

.PHONY: check-spares check-spares-test

check-spares: $(foreach l,$(LEVELS),$(BUILD)/$(l)/final.def) $(ECO_DIR)/final.def
	@echo "== checks: spare cells of every routed level"
	@status=0; \
	$(SPARE_CHECK) $(SPARE_NAME_scan_lane) $(SPARE_ARGS_scan_lane) --def $(BUILD)/scan_lane/final.def || status=1; \
	$(SPARE_CHECK) bitmap_merge --def $(BUILD)/bitmap_merge/final.def || status=1; \
	$(SPARE_CHECK) zone_scan $(SPARE_LEFS) --def $(BUILD)/zone_scan/final.def || status=1; \
	$(SPARE_CHECK) zone_scan_eco $(SPARE_LEFS) --def $(ECO_DIR)/final.def || status=1; \
	exit $$status

# The lane with its middle row of groups taken out leaves cells out of reach, and a spare
# input taken off its tie net is left open
check-spares-test: $(BUILD)/scan_lane/final.def
	@echo "== checks: spare cells against a lane with groups missing and an open spare input"
	@mkdir -p $(CHECKS_BUILD)/spares
	awk '/^COMPONENTS/ {in_c = 1} /^END COMPONENTS/ {in_c = 0} \
	     !(in_c && $$2 ~ /^spare_g0[4-7]_/)' $(BUILD)/scan_lane/final.def > $(CHECKS_BUILD)/spares/no_group.def
	sed '0,/ ( spare_g00_inv_0 A )/s///' \
	  $(CHECKS_BUILD)/spares/no_group.def > $(CHECKS_BUILD)/spares/bad.def
	@status=0; $(SPARE_CHECK) scan_lane --def $(CHECKS_BUILD)/spares/bad.def --pending /dev/null \
	  > $(CHECKS_BUILD)/spares/bad.txt || status=$$?; \
	grep '^FAIL' $(CHECKS_BUILD)/spares/bad.txt; \
	test $$status -eq 1 || { echo "check-spares-test: the check exited $$status, not 1" >&2; exit 1; }; \
	for fault in reach ties; do \
	  grep -q "^FAIL *$$fault" $(CHECKS_BUILD)/spares/bad.txt \
	    || { echo "check-spares-test: no failure for $$fault" >&2; exit 1; }; \
	done; \
	echo "check-spares-test: the missing groups and the open input were found"

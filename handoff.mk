# ============================================================================
# handoff.mk    Hand-off constraints read as a chip team reads them
# ============================================================================

# Each revision's folder is timed flat from its own netlists and SPEF files
# with the kit's and macros' Liberty, one sta session a mode and corner.
HANDOFF_CHECK_DIR   := $(BUILD)/handoff_check
HANDOFF_CHECK_TIMER := sta -no_init -no_splash -threads 1 -exit
HANDOFF_CHECK_JOBS  ?= 4

base_HANDOFF_MODES := func:zone_scan.func.sdc capture:zone_scan.capture.sdc shift:zone_scan.shift.sdc
eco_HANDOFF_MODES  := func:zone_scan_eco.func.sdc capture:zone_scan_eco.capture.sdc shift:zone_scan_eco.shift.sdc

# handoff_check_jobs: folder, revision's modes, output; one line a session
handoff_check_jobs = $(foreach m,$(2),$(foreach c,$(CORNERS),\
  $(1) $(word 2,$(subst :, ,$(m))) $(word 1,$(subst :, ,$(m))) $(c) $(3)\n))

.PHONY: handoff-check handoff-check-test

# Every session runs; the check fails if any of them does
handoff-check:
	@echo "== checks: hand-off constraints, $(HANDOFF)"
	@for revision in base eco; do \
	  test -f $(HANDOFF)/$$revision/MANIFEST || { echo "handoff-check: no $(HANDOFF)/$$revision" >&2; exit 1; }; \
	done
	@rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	printf '$(call handoff_check_jobs,$(HANDOFF)/base,$(base_HANDOFF_MODES),$(HANDOFF_CHECK_DIR)/base)$(call \
	  handoff_check_jobs,$(HANDOFF)/eco,$(eco_HANDOFF_MODES),$(HANDOFF_CHECK_DIR)/eco)' | sed '/^ *$$/d' \
	  | xargs -P $(HANDOFF_CHECK_JOBS) -L 1 sh -c 'scripts/handoff_check.sh "$$@" $(HANDOFF_CHECK_TIMER) \
	    > $(HANDOFF_CHECK_DIR)/$$(basename $$5)_$$3_$$4.txt 2>&1 || true' check || status=1; \
	for file in $(HANDOFF_CHECK_DIR)/*_*_*.txt; do cat $$file; done | tee $(HANDOFF_CHECK_DIR)/summary.txt; \
	count=$$(grep -c '^handoff_check: PASS' $(HANDOFF_CHECK_DIR)/summary.txt); \
	echo "handoff-check: $$count of 18 sessions pass"; \
	test $$count -eq 18 -a $$status -eq 0

# Two bad folders, each a copy of the base folder: the release's constraints,
# which still source the sign-off helper, and a reference pin that the
# netlist lacks. The test passes when the check fails on both.
HANDOFF_BAD         := $(HANDOFF_CHECK_DIR)_test
HANDOFF_BAD_RELEASE := 662807a

handoff-check-test:
	@echo "== checks: hand-off check against bad folders"
	@test -f $(HANDOFF)/base/MANIFEST || { echo "handoff-check-test: no $(HANDOFF)/base" >&2; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp -as $(abspath $(HANDOFF)/base) $(HANDOFF_BAD)/helper
	rm -f $(HANDOFF_BAD)/helper/constraints/*
	for file in zone_scan.func.sdc zone_scan.sdc; do \
	  git show $(HANDOFF_BAD_RELEASE):constraints/$$file > $(HANDOFF_BAD)/helper/constraints/$$file; done
	cp -as $(abspath $(HANDOFF)/base) $(HANDOFF_BAD)/pin
	rm $(HANDOFF_BAD)/pin/constraints/zone_scan.reference_pins.tcl
	sed '0,/\/CLK}/s//_missing\/CLK}/' $(HANDOFF)/base/constraints/zone_scan.reference_pins.tcl \
	  > $(HANDOFF_BAD)/pin/constraints/zone_scan.reference_pins.tcl
	! cmp -s $(HANDOFF)/base/constraints/zone_scan.reference_pins.tcl $(HANDOFF_BAD)/pin/constraints/zone_scan.reference_pins.tcl
	@status=0; \
	for bad in helper pin; do \
	  if scripts/handoff_check.sh $(HANDOFF_BAD)/$$bad zone_scan.func.sdc func slow $(HANDOFF_BAD)/$$bad.out \
	       $(HANDOFF_CHECK_TIMER); then \
	    echo "handoff-check-test: the check passed the bad folder $$bad"; status=1; \
	  else \
	    echo "handoff-check-test: the check failed the bad folder $$bad, as it must"; \
	  fi; \
	done; \
	exit $$status

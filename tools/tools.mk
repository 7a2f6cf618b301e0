# ============================================================================
# tools.mk    Tool commands and their command lines
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH          := gatesyn
PNR            := laypnr
SIMULATOR_CMD  := poppy sim
EQUIV          := eqcheck
LAYOUT_VIEWER  := openroad
EXTRACTOR      := openroad
GDS_PYTHON     ?= $(PYTHON_EXE)

THREADS        := 4
# The stamps name the hooks by their path in the checkout, so that a stage
# is not redone when the checkout moves; the tool gets the full path
PNR_HOOKS_FILE := tools/pnr_hooks.tcl
PNR_HOOKS      := $(CURDIR)/$(PNR_HOOKS_FILE)

# Routed parasitics come from the extraction that sign-off runs, in a
# session of its own that the layout scripts start
EXTRACT_CMD    := $(EXTRACTOR) -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Command lines
# ----------------------------------------------------------------------------

# synth_run: level, results folder, constraints, file list, timing views
define synth_run
$(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(2)/1_synth.log 2>&1 \
  || { tail -20 $(2)/1_synth.log; false; }
endef

# pnr_run: stage script, log, environment
define pnr_run
$(3) PNR_HOOKS=$(PNR_HOOKS) EXTRACT_CMD='$(EXTRACT_CMD)' $(PNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); false; }
endef

# picture_run: picture script, log, environment; the viewer draws off screen
define picture_run
$(3) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); false; }
endef

# gds_run: level, results folder, log; the stream is written from the
# results folder, since the DEF's library paths count from there
define gds_run
cd $(2) && $(GDS_PYTHON) $(CURDIR)/flow/gds.py --top $(1) --def final.def --out final.gds \
  --build $(CURDIR)/$(BUILD) > $(CURDIR)/$(3) 2>&1 || { tail -20 $(CURDIR)/$(3); false; }
endef

# ----------------------------------------------------------------------------
# Installed tools
# ----------------------------------------------------------------------------

.PHONY: tools-check
tools-check:
	@status=0; \
	for tool in $(SYNTH) $(PNR) $(firstword $(SIMULATOR_CMD)) $(EQUIV) $(LAYOUT_VIEWER) $(EXTRACTOR); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed" >&2; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# The lane's metal-only change reads the hooks with one of its own added
METAL_HOOKS_FILE := tools/metal_hooks.tcl
METAL_HOOKS      := $(CURDIR)/$(METAL_HOOKS_FILE)

# metal_run: script, log, environment
define metal_run
$(3) PNR_HOOKS=$(METAL_HOOKS) EXTRACT_CMD='$(EXTRACT_CMD)' $(PNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); false; }
endef

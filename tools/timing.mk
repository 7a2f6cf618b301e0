# ============================================================================
# timing.mk    Command line of the flat and late change timing
# ============================================================================

# A session that runs past the limit is stopped and fails its check
TIMING_LIMIT := 30m

# timing_run: script, log, environment
define timing_run
$(3) EXTRACT_CMD='$(EXTRACT_CMD)' timeout $(TIMING_LIMIT) $(PNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1
endef

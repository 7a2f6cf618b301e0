# ============================================================================
# model.mk    Build and run the protocol models
# ============================================================================

MODEL_DIR          := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD        ?= build/model
SLOT_PROTOCOL      ?= $(MODEL_DIR)/slot_protocol.m
SCHEDULER_PIPELINE ?= $(MODEL_DIR)/scheduler_pipeline.m
RUMUR              ?= rumur
MODEL_CC           ?= cc
MODEL_THREADS      ?= 4
MODEL_TIME_LIMIT   ?= 300

# Configurations as constant settings
SLOT_SLOTS_SET     :=
SLOT_PAGES_SET     := LANES=1 BUFFERS=2 QUERIES=2 ROW_GROUPS=2 PAGE_FAULTS=1
SLOT_RESETS_SET    := LANES=1 BUFFERS=2 QUERIES=2 ROW_GROUPS=2 CORE_RESETS=1
PIPELINE_SET       :=

# Run one configuration: source, name, settings, deadlock mode.
# The verifier must end with "No error found" within the time limit. A
# missing rumur, a setting that matches no constant, a failed compile or a
# time-out fails the target.
define run_model
	@set -e; \
	mkdir -p $(MODEL_BUILD); \
	command -v $(RUMUR) > /dev/null || { echo "model: $(2): rumur not found"; exit 1; }; \
	test -f $(1) || { echo "model: $(2): $(1) not found"; exit 1; }; \
	cp $(1) $(MODEL_BUILD)/$(2).m; \
	for setting in $(3); do \
	  name=$${setting%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *:\) [^;]*;/\1 $$value;/" $(MODEL_BUILD)/$(2).m; \
	  grep -q "^  $$name *: $$value;" $(MODEL_BUILD)/$(2).m \
	    || { echo "model: $(2): no constant $$name"; exit 1; }; \
	done; \
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(4) \
	  --output $(MODEL_BUILD)/$(2).c $(MODEL_BUILD)/$(2).m; \
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread; \
	status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(2).log; then \
	  grep -A2 "error trace for" $(MODEL_BUILD)/$(2).log || true; \
	  [ $$status -ne 124 ] || echo "model: $(2): time limit of $(MODEL_TIME_LIMIT) s reached"; \
	  echo "model: $(2): FAIL (exit $$status, log $(MODEL_BUILD)/$(2).log)"; \
	  exit 1; \
	fi; \
	echo "model: $(2): PASS, $$(grep -h 'states,' $(MODEL_BUILD)/$(2).log | sed 's/^[[:space:]]*//')"
endef

.PHONY: model model-slot-slots model-slot-pages model-slot-resets model-pipeline

model: model-slot-slots model-slot-pages model-slot-resets model-pipeline

model-slot-slots:
	$(call run_model,$(SLOT_PROTOCOL),slot_protocol_slots,$(SLOT_SLOTS_SET),stuck)

model-slot-pages:
	$(call run_model,$(SLOT_PROTOCOL),slot_protocol_pages,$(SLOT_PAGES_SET),stuck)

model-slot-resets:
	$(call run_model,$(SLOT_PROTOCOL),slot_protocol_resets,$(SLOT_RESETS_SET),stuck)

model-pipeline:
	$(call run_model,$(SCHEDULER_PIPELINE),scheduler_pipeline,$(PIPELINE_SET),stuttering)

# ============================================================================
# equiv.mk    Equivalence of each level's placed netlist with the RTL
# ============================================================================

# Included at the end of the Makefile, whose level lists, views and stage
# rules the targets below take.
ifndef scan_lane_RTL
$(error tools/equiv.mk needs the Makefile's level settings; include it after them)
endif

EQUIV_BUILD   := $(BUILD)/checks/equiv
EQUIV_STAGE   ?= 3_2_place
EQUIV_WALL    ?= 1800
EQUIV_LEVELS  := scan_lane bitmap_merge zone_scan

# Every threshold flavour at the slow corner, since repair may use any of them
EQUIV_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE INVBUF AO OA SEQ, \
                     $(firstword $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))

# The clock gate wrapper instantiates the kit's ICG, which the reference keeps
EQUIV_GATE_LIB  := $(firstword $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*)))

scan_lane_EQUIV_CLOCKS    := clk
bitmap_merge_EQUIV_CLOCKS := clk
zone_scan_EQUIV_CLOCKS    := clk hclk

# With two clocks the pulse guard is off, so glitches and crossings are left
# to the crossing check of sign-off. The top is compared from both resets,
# held for the core's minimum of 16 cycles, because without them a changed
# gate ended undecided (exit 2) after 12 minutes.
zone_scan_EQUIV_EXTRA     := control_rule: off\nreset: {rst_n: 0, hresetn: 0}\nreset_cycles: 16

empty :=
space := $(empty) $(empty)
comma := ,
equiv_quote = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

# ----------------------------------------------------------------------------
# Check of one level
# ----------------------------------------------------------------------------

# equiv_rules: level
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder of run/, with its inputs in run/in/.
define equiv_rules

.PHONY: equiv-$(1) equiv-test-$(1)
equiv-$(1): $(BUILD)/$(1)/$(EQUIV_STAGE).odb
	@echo "== equiv: $(1), $(EQUIV_STAGE) against the RTL"
	rm -rf $(EQUIV_BUILD)/$(1)
	mkdir -p $(EQUIV_BUILD)/$(1)/synth $(EQUIV_BUILD)/$(1)/run/in/views
	printf '%s\n' $(abspath $(patsubst %,rtl/%.sv,$($(1)_RTL))) > $(EQUIV_BUILD)/$(1)/sources.f
	cp $($(1)_VIEWS) $(EQUIV_BUILD)/$(1)/run/in/views/

	$(SYNTH) tools/equiv_synth.tcl $(EQUIV_BUILD)/$(1)/run/in/stages $(1) $(EQUIV_BUILD)/$(1)/synth \
	  $($(1)_SDC) $(EQUIV_BUILD)/$(1)/sources.f $($(1)_VIEWS) > $(EQUIV_BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_BUILD)/$(1)/synth.log; false; }
	@cmp -s $(EQUIV_BUILD)/$(1)/synth/1_synth.v $(BUILD)/$(1)/1_synth.v \
	  || { echo "equiv-$(1): synthesis with stages differs from $(BUILD)/$(1)/1_synth.v; rebuild the level" >&2; false; }

	$(SYNTH) ref --top $(1) --lib $(EQUIV_GATE_LIB) $(addprefix --lib ,$($(1)_VIEWS)) \
	  --remove-port scan_out --findings $(EQUIV_BUILD)/$(1)/ref.findings \
	  -o $(EQUIV_BUILD)/$(1)/run/in/ref.v $$$$(cat $(EQUIV_BUILD)/$(1)/sources.f) \
	  > $(EQUIV_BUILD)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_BUILD)/$(1)/ref.log; false; }
	@! grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' $(EQUIV_BUILD)/$(1)/ref.findings \
	  || echo "equiv-$(1): the job keeps golden_x: free, so the netlist must match every value of these x"

	DATABASE=$(BUILD)/$(1)/$(EQUIV_STAGE).odb NETLIST=$(EQUIV_BUILD)/$(1)/$(EQUIV_STAGE).v \
	  EQUIV_NETLIST=$(EQUIV_BUILD)/$(1)/run/in/net.v \
	  $(PNR) -no_init -no_splash -threads $(THREADS) -exit tools/equiv_netlist.tcl \
	  > $(EQUIV_BUILD)/$(1)/netlist.log 2>&1 || { tail -20 $(EQUIV_BUILD)/$(1)/netlist.log; false; }

	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBERTY@|$$(call equiv_quote,$(EQUIV_CELL_LIBS) $(addprefix in/views/,$(notdir $($(1)_VIEWS))))|" \
	    -e "s|@CLOCKS@|$$(call equiv_quote,$($(1)_EQUIV_CLOCKS))|" \
	    -e "s|@EXTRA@|$($(1)_EQUIV_EXTRA)|" \
	    -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/equiv_job.yaml > $(EQUIV_BUILD)/$(1)/run/job.yaml
	cd $$$$(realpath $(EQUIV_BUILD)/$(1)/run) && $(EQUIV) --config job.yaml > verdict.txt 2>&1; \
	  status=$$$$?; grep -E 'Verdict|Found difference|diagnosis' verdict.txt | cut -c1-400; \
	  test $$$$status -eq 0 || { echo "equiv-$(1): exit $$$$status, not equivalent or undecided" >&2; false; }
	@echo "equiv-$(1): PASS"

# A gate of the checked netlist changes function (AND2 to OR2), and the
# checker must answer not equivalent (exit 1)
equiv-test-$(1): equiv-$(1)
	@echo "== equiv: $(1) with one gate changed"
	rm -rf $(EQUIV_BUILD)/$(1)/mutant
	mkdir -p $(EQUIV_BUILD)/$(1)/mutant/in
	cp -r $(EQUIV_BUILD)/$(1)/run/in/ref.v $(EQUIV_BUILD)/$(1)/run/in/ref.v.boxes \
	  $(EQUIV_BUILD)/$(1)/run/in/stages $(EQUIV_BUILD)/$(1)/run/in/views $(EQUIV_BUILD)/$(1)/mutant/in/
	cp $(EQUIV_BUILD)/$(1)/run/job.yaml $(EQUIV_BUILD)/$(1)/mutant/
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(EQUIV_BUILD)/$(1)/run/in/net.v \
	  > $(EQUIV_BUILD)/$(1)/mutant/in/net.v
	@! cmp -s $(EQUIV_BUILD)/$(1)/run/in/net.v $(EQUIV_BUILD)/$(1)/mutant/in/net.v \
	  || { echo "equiv-test-$(1): no AND2x2 cell to change" >&2; false; }
	cd $$$$(realpath $(EQUIV_BUILD)/$(1)/mutant) && $(EQUIV) --config job.yaml > verdict.txt 2>&1; \
	  status=$$$$?; grep -E 'Verdict|Found difference' verdict.txt | cut -c1-400; \
	  test $$$$status -eq 1 || { echo "equiv-test-$(1): exit $$$$status on the changed netlist, not 1" >&2; false; }
	@echo "equiv-test-$(1): PASS, the changed gate was found"

endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_rules,$(level))))

# ----------------------------------------------------------------------------
# Netlists of the layout stages
# ----------------------------------------------------------------------------

# For the own simulations, as build/checks/netlist/LEVEL.STAGE.v
NETLIST_BUILD  := $(BUILD)/checks/netlist
NETLIST_STAGES := 3_1_stitch 3_2_place 4_1_cts 5_1_grt 5_2_route 5_3_fill final

# netlist_rules: level, stage
define netlist_rules
$(NETLIST_BUILD)/$(1).$(2).v: $(BUILD)/$(1)/$(2).odb tools/equiv_netlist.tcl
	@mkdir -p $(NETLIST_BUILD)
	DATABASE=$(BUILD)/$(1)/$(2).odb NETLIST=$$@ \
	  $(PNR) -no_init -no_splash -threads $(THREADS) -exit tools/equiv_netlist.tcl \
	  > $(NETLIST_BUILD)/$(1).$(2).log 2>&1 || { tail -20 $(NETLIST_BUILD)/$(1).$(2).log; false; }
endef

$(foreach level,$(EQUIV_LEVELS),$(foreach stage,$(NETLIST_STAGES),$(eval $(call netlist_rules,$(level),$(stage)))))

.PHONY: equiv
equiv: $(foreach level,$(EQUIV_LEVELS),equiv-$(level))

# ============================================================================
# equiv_eco.mk    Equivalence of the ECO top with the RTL and the base
# ============================================================================

# Included from eco.mk, after tools/equiv.mk, whose settings it takes.
ifndef EQUIV_CELL_LIBS
$(error tools/equiv_eco.mk needs the settings of tools/equiv.mk; include it after them)
endif

ECO_EQUIV_BUILD := $(EQUIV_BUILD)/zone_scan_eco
ECO_EQUIV_LIBS  := $(EQUIV_CELL_LIBS) $(addprefix in/views/,$(notdir $(zone_scan_VIEWS)))

.PHONY: equiv-eco equiv-eco-rtl equiv-eco-base
equiv-eco: equiv-eco-rtl equiv-eco-base

# ----------------------------------------------------------------------------
# ECO netlist against the unchanged RTL
# ----------------------------------------------------------------------------

# The same job as the base top's (tools/equiv.mk), on the ECO's database
equiv-eco-rtl: $(ECO_DIR)/final.odb
	@echo "== equiv: zone_scan ECO against the RTL"
	rm -rf $(ECO_EQUIV_BUILD)/rtl
	mkdir -p $(ECO_EQUIV_BUILD)/rtl/synth $(ECO_EQUIV_BUILD)/rtl/run/in/views
	printf '%s\n' $(abspath $(patsubst %,rtl/%.sv,$(zone_scan_RTL))) > $(ECO_EQUIV_BUILD)/rtl/sources.f
	cp $(zone_scan_VIEWS) $(ECO_EQUIV_BUILD)/rtl/run/in/views/

	$(SYNTH) tools/equiv_synth.tcl $(ECO_EQUIV_BUILD)/rtl/run/in/stages zone_scan $(ECO_EQUIV_BUILD)/rtl/synth \
	  $(zone_scan_SDC) $(ECO_EQUIV_BUILD)/rtl/sources.f $(zone_scan_VIEWS) > $(ECO_EQUIV_BUILD)/rtl/synth.log 2>&1 \
	  || { tail -20 $(ECO_EQUIV_BUILD)/rtl/synth.log; false; }
	@cmp -s $(ECO_EQUIV_BUILD)/rtl/synth/1_synth.v $(BUILD)/zone_scan/1_synth.v \
	  || { echo "equiv-eco-rtl: synthesis with stages differs from $(BUILD)/zone_scan/1_synth.v" >&2; false; }

	$(SYNTH) ref --top zone_scan --lib $(EQUIV_GATE_LIB) $(addprefix --lib ,$(zone_scan_VIEWS)) \
	  --remove-port scan_out --findings $(ECO_EQUIV_BUILD)/rtl/ref.findings \
	  -o $(ECO_EQUIV_BUILD)/rtl/run/in/ref.v $$(cat $(ECO_EQUIV_BUILD)/rtl/sources.f) \
	  > $(ECO_EQUIV_BUILD)/rtl/ref.log 2>&1 || { tail -20 $(ECO_EQUIV_BUILD)/rtl/ref.log; false; }

	DATABASE=$(ECO_DIR)/final.odb NETLIST=$(ECO_EQUIV_BUILD)/rtl/final.v \
	  EQUIV_NETLIST=$(ECO_EQUIV_BUILD)/rtl/run/in/net.v \
	  $(PNR) -no_init -no_splash -threads $(THREADS) -exit tools/equiv_netlist.tcl \
	  > $(ECO_EQUIV_BUILD)/rtl/netlist.log 2>&1 || { tail -20 $(ECO_EQUIV_BUILD)/rtl/netlist.log; false; }

	sed -e "s|@TOP@|zone_scan|" \
	    -e "s|@LIBERTY@|$(call equiv_quote,$(ECO_EQUIV_LIBS))|" \
	    -e "s|@CLOCKS@|$(call equiv_quote,$(zone_scan_EQUIV_CLOCKS))|" \
	    -e "s|@EXTRA@|$(zone_scan_EQUIV_EXTRA)|" \
	    -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/equiv_job.yaml > $(ECO_EQUIV_BUILD)/rtl/run/job.yaml
	cd $$(realpath $(ECO_EQUIV_BUILD)/rtl/run) && $(EQUIV) --config job.yaml > verdict.txt 2>&1; \
	  status=$$?; grep -E 'Verdict|Found difference|diagnosis' verdict.txt | cut -c1-400; \
	  test $$status -eq 0 || { echo "equiv-eco-rtl: exit $$status, not equivalent or undecided" >&2; false; }
	@echo "equiv-eco-rtl: PASS"

# ----------------------------------------------------------------------------
# ECO netlist against the base netlist
# ----------------------------------------------------------------------------

# Both netlists keep their registers' names, so they are compared register
# by register, scan muxes and all, with no input held
equiv-eco-base: $(BUILD)/zone_scan/final.odb $(ECO_DIR)/final.odb
	@echo "== equiv: zone_scan ECO against the base netlist"
	rm -rf $(ECO_EQUIV_BUILD)/base
	mkdir -p $(ECO_EQUIV_BUILD)/base/run/in/views
	cp $(zone_scan_VIEWS) $(ECO_EQUIV_BUILD)/base/run/in/views/
	DATABASE=$(BUILD)/zone_scan/final.odb NETLIST=$(ECO_EQUIV_BUILD)/base/base_final.v \
	  EQUIV_NETLIST=$(ECO_EQUIV_BUILD)/base/run/in/base.v \
	  $(PNR) -no_init -no_splash -threads $(THREADS) -exit tools/equiv_netlist.tcl \
	  > $(ECO_EQUIV_BUILD)/base/base_netlist.log 2>&1 || { tail -20 $(ECO_EQUIV_BUILD)/base/base_netlist.log; false; }
	DATABASE=$(ECO_DIR)/final.odb NETLIST=$(ECO_EQUIV_BUILD)/base/eco_final.v \
	  EQUIV_NETLIST=$(ECO_EQUIV_BUILD)/base/run/in/net.v \
	  $(PNR) -no_init -no_splash -threads $(THREADS) -exit tools/equiv_netlist.tcl \
	  > $(ECO_EQUIV_BUILD)/base/eco_netlist.log 2>&1 || { tail -20 $(ECO_EQUIV_BUILD)/base/eco_netlist.log; false; }
	sed -e "s|@LIBERTY@|$(call equiv_quote,$(ECO_EQUIV_LIBS))|" \
	    -e "s|@CLOCKS@|$(call equiv_quote,$(zone_scan_EQUIV_CLOCKS))|" \
	    -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/equiv_eco_job.yaml > $(ECO_EQUIV_BUILD)/base/run/job.yaml
	cd $$(realpath $(ECO_EQUIV_BUILD)/base/run) && $(EQUIV) --config job.yaml > verdict.txt 2>&1; \
	  status=$$?; grep -E 'Verdict|Found difference|diagnosis' verdict.txt | cut -c1-400; \
	  test $$status -eq 0 || { echo "equiv-eco-base: exit $$status, not equivalent or undecided" >&2; false; }
	@echo "equiv-eco-base: PASS"

# A gate of the ECO netlist changes function (AND2 to OR2), and the
# checker must answer not equivalent (exit 1)
.PHONY: equiv-eco-base-test
equiv-eco-base-test: equiv-eco-base
	@echo "== equiv: zone_scan ECO with one gate changed against the base"
	rm -rf $(ECO_EQUIV_BUILD)/mutant
	mkdir -p $(ECO_EQUIV_BUILD)/mutant/in
	cp -r $(ECO_EQUIV_BUILD)/base/run/in/base.v $(ECO_EQUIV_BUILD)/base/run/in/views $(ECO_EQUIV_BUILD)/mutant/in/
	cp $(ECO_EQUIV_BUILD)/base/run/job.yaml $(ECO_EQUIV_BUILD)/mutant/
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(ECO_EQUIV_BUILD)/base/run/in/net.v \
	  > $(ECO_EQUIV_BUILD)/mutant/in/net.v
	@! cmp -s $(ECO_EQUIV_BUILD)/base/run/in/net.v $(ECO_EQUIV_BUILD)/mutant/in/net.v \
	  || { echo "equiv-eco-base-test: no AND2x2 cell to change" >&2; false; }
	cd $$(realpath $(ECO_EQUIV_BUILD)/mutant) && $(EQUIV) --config job.yaml > verdict.txt 2>&1; \
	  status=$$?; grep -E 'Verdict|Found difference' verdict.txt | cut -c1-400; \
	  test $$status -eq 1 || { echo "equiv-eco-base-test: exit $$status on the changed netlist, not 1" >&2; false; }
	@echo "equiv-eco-base-test: PASS, the changed gate was found"

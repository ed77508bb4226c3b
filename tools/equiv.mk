# Equivalence of the layout netlists with the RTL, by eqcheck, in functional mode, as a chain of three proofs:
# the RTL against gatesyn's netlist (equiv_synth, with the synthesis stages as hints), gatesyn's netlist against
# the netlist of the polarity step, whose registers may store their complement (equiv_polarity, registers free),
# and that netlist against a layout netlist, register by register (equiv, equiv_final, equiv-eco). The scan
# outputs, which the layout stitches, are left out of both sides.
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the build folder's
# real path with its inputs one folder below. Only exit 0 passes; the summary counts the compare points that
# its report gives as proved and as anything else.

EQCHECK ?= eqcheck
comma := ,
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
             $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
EQUIV_BOXES := fakeram_256x128 fakeram_256x64 fakeregfile_64x64
EQUIV_SYNTH_DIR := $(FLOW_DIR)/equiv_synth
EQUIV_POLARITY_DIR := $(FLOW_DIR)/equiv_polarity
EQUIV_DIR := $(FLOW_DIR)/equiv
EQUIV_FINAL_DIR := $(FLOW_DIR)/equiv_final
EQUIV_ECO_DIR := $(ECO_DIR)/equiv
EQUIV_SOURCES := scripts/drop_output.py scripts/equiv_summary.py tools/equiv.mk

# $(1) the working folder, $(2) what the job claims, beyond inputs, libraries and clocks
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'jam_lane'"; \
	  echo "verilog_design2_top: 'jam_lane'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  for line in $(2); do echo "$$$$line" | tr '~' ' '; done; \
	  echo "clock: ['clk_core', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(1)/job.yaml
	status=0; (cd $$$$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1) || status=$$$$?; \
	    tail -2 $(1)/run.log; \
	    $(PYTHON) scripts/equiv_summary.py --report $(1)/report.json --status $$$$status > $(1)/summary.txt \
	        || status=1; \
	    cat $(1)/summary.txt; \
	    if [ $$$$status -ne 0 ]; then echo "equivalence not proved ($(1))"; exit 1; fi
endef

# A layout's clock gates are not the synthesized netlist's: the clock tree pools, resizes and clones them. The
# layout jobs therefore read each gate as the enable of its flip-flops (clock_gates: as_enables) and still
# pair the flip-flops one to one; with the gates as registers, eqcheck found no partner for the 406 gates that
# the tree merged (INCONCLUSIVE). check-equiv-gate-case holds one gate's enable on in a copy of the final
# netlist, which the job must find.

# the RTL's black-box list, which every job reads beside its netlists
$(EQUIV_SYNTH_DIR)/ref.v: $(RTL_FILES) tools/equiv.mk
	@mkdir -p $(@D)
	$(GATESYN) ref --top jam_lane $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES)) \
	    --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1

define synthesis_equiv_rules
$(EQUIV_SYNTH_DIR)/equiv.ok: $(EQUIV_SYNTH_DIR)/ref.v $(SYNTH_MAPPED) $(EQUIV_SOURCES)
	rm -rf $(EQUIV_SYNTH_DIR)/in $(EQUIV_SYNTH_DIR)/job.yaml $(EQUIV_SYNTH_DIR)/report.json $$@
	mkdir -p $(EQUIV_SYNTH_DIR)/in
	cp $(EQUIV_SYNTH_DIR)/ref.v $(EQUIV_SYNTH_DIR)/in/golden.v
	cp $(EQUIV_SYNTH_DIR)/ref.v.boxes $(EQUIV_SYNTH_DIR)/in/ref.v.boxes
	$(PYTHON) scripts/drop_output.py --top jam_lane --port scan_out $(SYNTH_MAPPED) $(EQUIV_SYNTH_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_SYNTH_DIR)/in/stages
	$(call equiv_job,$(EQUIV_SYNTH_DIR),mode:~replace golden_x:~free coarse_cells:~true "hints:~['in/stages']")
	@touch $$@

$(EQUIV_POLARITY_DIR)/equiv.ok: $(EQUIV_SYNTH_DIR)/ref.v $(SYNTH_MAPPED) $(SYNTH_NETLIST) $(EQUIV_SOURCES)
	rm -rf $(EQUIV_POLARITY_DIR)/in $(EQUIV_POLARITY_DIR)/job.yaml $(EQUIV_POLARITY_DIR)/report.json $$@
	mkdir -p $(EQUIV_POLARITY_DIR)/in
	cp $(EQUIV_SYNTH_DIR)/ref.v.boxes $(EQUIV_POLARITY_DIR)/in/ref.v.boxes
	$(PYTHON) scripts/drop_output.py --top jam_lane --port scan_out $(SYNTH_MAPPED) $(EQUIV_POLARITY_DIR)/in/golden.v
	$(PYTHON) scripts/drop_output.py --top jam_lane --port scan_out $(SYNTH_NETLIST) $(EQUIV_POLARITY_DIR)/in/net.v
	$(call equiv_job,$(EQUIV_POLARITY_DIR),mode:~replace)
	@touch $$@
endef

$(eval $(call synthesis_equiv_rules))

# $(1) the working folder, $(2) the layout netlist
define equiv_rules
$(1)/equiv.ok: $(2) $(EQUIV_SYNTH_DIR)/equiv.ok $(EQUIV_POLARITY_DIR)/equiv.ok $(EQUIV_SOURCES)
	rm -rf $(1)/in $(1)/job.yaml $(1)/report.json $(1)/equiv.ok && mkdir -p $(1)/in
	cp $(EQUIV_SYNTH_DIR)/ref.v.boxes $(1)/in/ref.v.boxes
	$(PYTHON) scripts/drop_output.py --top jam_lane --port scan_out $(SYNTH_NETLIST) $(1)/in/golden.v
	$(PYTHON) scripts/drop_output.py --top jam_lane --port scan_out $(2) $(1)/in/net.v
	$(call equiv_job,$(1),registers:~paired clock_gates:~as_enables)
	@cat $(EQUIV_SYNTH_DIR)/summary.txt $(EQUIV_POLARITY_DIR)/summary.txt | grep -h "^compare points"
	@echo "proved from the RTL through synthesis and the polarity step to $(2)"
	@touch $$@
endef

$(EQUIV_DIR)/layout.v: $(PLACE_DB) flow/write_netlist.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$(PLACE_DB) NETLIST=$@ THREADS=$(THREADS) \
	    $(LAYPNR) -exit -log $(EQUIV_DIR)/write_netlist.log flow/write_netlist.tcl > /dev/null

$(eval $(call equiv_rules,$(EQUIV_DIR),$(EQUIV_DIR)/layout.v))
$(eval $(call equiv_rules,$(EQUIV_FINAL_DIR),$(FINAL_NETLIST)))
$(eval $(call equiv_rules,$(EQUIV_ECO_DIR),$(ECO_NETLIST)))

.PHONY: equiv equiv-final equiv-eco check-equiv-cases
equiv: $(EQUIV_DIR)/equiv.ok

equiv-final: $(EQUIV_FINAL_DIR)/equiv.ok

equiv-eco: $(EQUIV_ECO_DIR)/equiv.ok

.PHONY: check-equiv-gate-case
check-equiv-gate-case: $(EQUIV_FINAL_DIR)/equiv.ok
	rm -rf $(FLOW_DIR)/cases/equiv_gate && mkdir -p $(FLOW_DIR)/cases/equiv_gate/in
	cp $(EQUIV_FINAL_DIR)/in/golden.v $(EQUIV_FINAL_DIR)/in/ref.v.boxes $(FLOW_DIR)/cases/equiv_gate/in/
	sed -E '0,/(ICGx[0-9]+_ASAP7_75t_[A-Z]+ \\rule\[7\]\.u_rule\.clockgate\$$_[0-9]+ +\(\.ENA\()[^)]*\)/s//\11'"'"'b1)/' \
	    $(EQUIV_FINAL_DIR)/in/net.v > $(FLOW_DIR)/cases/equiv_gate/in/net.v
	if cmp -s $(EQUIV_FINAL_DIR)/in/net.v $(FLOW_DIR)/cases/equiv_gate/in/net.v; then \
	    echo "FAIL  the planted gate enable changes nothing"; exit 1; fi
	sed -e 's/^threads: .*/threads: $(THREADS)/' $(EQUIV_FINAL_DIR)/job.yaml > $(FLOW_DIR)/cases/equiv_gate/job.yaml
	status=0; (cd $$(realpath $(FLOW_DIR)/cases/equiv_gate) && $(EQCHECK) --config job.yaml > run.log 2>&1) || status=$$?; \
	    if [ $$status -eq 1 ]; then echo "pass  equivalence fails on a clock gate held open"; \
	    else echo "FAIL  equivalence gives exit $$status on a clock gate held open"; exit 1; fi

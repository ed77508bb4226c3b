# Equivalence of the placed netlist with the RTL, by eqcheck, in functional mode: the scan outputs, which
# the layout stitches, are left out of both sides.
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the build folder's
# real path with its inputs one folder below.

EQCHECK ?= eqcheck
comma := ,
EQUIV_DIR := $(FLOW_DIR)/equiv
EQUIV_REAL = $(realpath $(FLOW_DIR))/equiv
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
             $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
EQUIV_BOXES := fakeram_256x128 fakeram_256x64 fakeregfile_64x64

.PHONY: equiv
equiv: $(EQUIV_DIR)/equiv.ok

$(EQUIV_DIR)/equiv.ok: $(PLACE_DB) $(SYNTH_NETLIST) flow/write_netlist.tcl scripts/drop_output.py tools/equiv.mk
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	LAYOUT_DB=$(PLACE_DB) NETLIST=$(EQUIV_DIR)/layout.v THREADS=$(THREADS) \
	    $(LAYPNR) -exit -log $(EQUIV_DIR)/write_netlist.log flow/write_netlist.tcl > /dev/null
	$(PYTHON) scripts/drop_output.py --top jam_lane --port scan_out $(EQUIV_DIR)/layout.v $(EQUIV_DIR)/in/net.v
	$(GATESYN) ref --top jam_lane $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES)) \
	    --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'jam_lane'"; \
	  echo "verilog_design2_top: 'jam_lane'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_REAL) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -5 $(EQUIV_REAL)/run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence not proved (exit $$status)"; exit 1; fi
	@touch $@

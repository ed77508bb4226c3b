# laypnr writes the netlists, Verilator shifts the chains, and poppy runs the reset from X through
# simulate_netlist.sh.

DFT_DIR := build/dft
DFT_THREADS := 4
DFT_SIMULATE := tools/simulate_netlist.sh
DFT_DB_place ?= $(PLACE_DB)
DFT_DB_route ?= $(ROUTE_DB)
DFT_DEFINITION ?= $(PLACE_DIR)/scan_chains.tsv

SCAN_SHIFT_SOURCES := scripts/scan_shift.py scripts/scan_shift_netlist.py tests/scan/scan_shift_tb.v tests/scan/scan_cells.v
RESET_X_SOURCES := scripts/reset_x.py scripts/scan_shift_netlist.py tests/reset_x/reset_x_tb.sv $(DFT_SIMULATE)

# netlists
$(PLACE_DIR)/scan_chains.tsv: $(PLACE_DB)

$(DFT_DIR)/place/jam_lane.v: $(DFT_DB_place) flow/write_netlist.tcl
$(DFT_DIR)/route/jam_lane.v: $(DFT_DB_route) flow/write_netlist.tcl
$(DFT_DIR)/%/jam_lane.v:
	@mkdir -p $(@D)
	LAYOUT_DB=$(DFT_DB_$*) NETLIST=$@.new THREADS=$(DFT_THREADS) \
	    $(LAYPNR) -exit -log $(@D)/write_netlist.log flow/write_netlist.tcl > /dev/null || { tail -20 $(@D)/write_netlist.log; exit 1; }
	@mv $@.new $@

# scan shift
$(DFT_DIR)/%/scan_shift.ok: $(DFT_DIR)/%/jam_lane.v $(DFT_DEFINITION) $(SCAN_SHIFT_SOURCES)
	@rm -f $@
	$(PYTHON) scripts/scan_shift.py --netlist $< --definition $(DFT_DEFINITION) --work $(@D)/scan \
	    --threads $(DFT_THREADS) --report $(@D)/scan_shift.rpt
	@touch $@

# reset from X
$(DFT_DIR)/%/reset_x.ok: $(DFT_DIR)/%/jam_lane.v $(RESET_X_SOURCES)
	@rm -f $@
	$(PYTHON) scripts/reset_x.py --netlist $< --work $(@D)/reset_x --simulator $(DFT_SIMULATE) \
	    --report $(@D)/reset_x.rpt
	@touch $@

# Each planted fault must fail its check on a copy of the placed netlist.
SCAN_CASES := $(shell awk 'NR > 1 {print $$1}' tests/cases/scan_faults.tsv)
RESET_X_CASES := $(basename $(notdir $(wildcard tests/cases/reset_x_*.sed)))

$(DFT_DIR)/cases/%.scan.ok: $(DFT_DIR)/place/jam_lane.v $(DFT_DEFINITION) tests/cases/scan_faults.tsv \
                            scripts/scan_shift_fault.py $(SCAN_SHIFT_SOURCES)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/scan_shift_fault.py --netlist $< --cases tests/cases/scan_faults.tsv --case $* --out $(@D)/$*.v
	@if $(PYTHON) scripts/scan_shift.py --netlist $(@D)/$*.v --definition $(DFT_DEFINITION) --work $(@D)/$* \
	        --threads $(DFT_THREADS) > $(@D)/$*.rpt 2>&1; \
	then echo "FAIL  scan shift passes $*"; exit 1; \
	else echo "pass  scan shift fails $*"; grep -m 3 "^error" $(@D)/$*.rpt; fi
	@touch $@

$(DFT_DIR)/cases/%.reset.ok: tests/cases/%.sed $(DFT_DIR)/place/jam_lane.v $(RESET_X_SOURCES)
	@mkdir -p $(@D)
	@sed -f $< $(DFT_DIR)/place/jam_lane.v > $(@D)/$*.v
	@if cmp -s $(DFT_DIR)/place/jam_lane.v $(@D)/$*.v; then echo "FAIL  $* changes nothing"; exit 1; fi
	@if $(PYTHON) scripts/reset_x.py --netlist $(@D)/$*.v --work $(@D)/$* --simulator $(DFT_SIMULATE) \
	        > $(@D)/$*.rpt 2>&1; \
	then echo "FAIL  reset run passes $*"; exit 1; \
	else echo "pass  reset run fails $*"; grep -m 2 "^ERROR" $(@D)/$*.rpt; fi
	@touch $@

SCAN_SHIFT_RESULTS := $(DFT_DIR)/place/scan_shift.ok $(DFT_DIR)/route/scan_shift.ok \
                      $(foreach case,$(SCAN_CASES),$(DFT_DIR)/cases/$(case).scan.ok)
RESET_X_RESULTS := $(DFT_DIR)/place/reset_x.ok $(DFT_DIR)/route/reset_x.ok \
                   $(foreach case,$(RESET_X_CASES),$(DFT_DIR)/cases/$(case).reset.ok)

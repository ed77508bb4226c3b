# Synthesis runs in gatesyn, floorplan, placement, clock tree and routing in laypnr, pictures in OpenROAD and the
# GDS merge in KLayout. Each stage keeps a stamp of the content of its inputs and reruns only when that content
# changes.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

FLOW_DIR := build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
FLOORPLAN_DIR := $(FLOW_DIR)/floorplan
PLACE_DIR := $(FLOW_DIR)/place

RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FUNC := constraints/jam_lane_func.sdc
SDC_SHIFT := constraints/jam_lane_shift.sdc

SYNTH_MAPPED := $(SYNTH_DIR)/mapped.v
SYNTH_NETLIST := $(SYNTH_DIR)/jam_lane.v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/jam_lane.odb
PLACE_DB := $(PLACE_DIR)/jam_lane.odb
PLACE_DEF := $(PLACE_DIR)/jam_lane.def
PLACE_PICTURE := $(PLACE_DIR)/jam_lane.png
CTS_DIR := $(FLOW_DIR)/cts
CTS_DB := $(CTS_DIR)/jam_lane.odb
CTS_DEF := $(CTS_DIR)/jam_lane.def
ROUTE_DIR := $(FLOW_DIR)/route
ROUTE_DB := $(ROUTE_DIR)/jam_lane.odb
ROUTE_DEF := $(ROUTE_DIR)/jam_lane.def
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/jam_lane.def
FINAL_NETLIST := $(FINAL_DIR)/jam_lane.v
FINAL_GDS := $(FINAL_DIR)/jam_lane.gds

# write-if-changed stamp: $(1) files whose content counts, $(2) settings
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: content-stamps
content-stamps:

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl

$(SYNTH_DIR)/inputs.sha: $(SYNTH_INPUTS) content-stamps
	$(call content_stamp,$(SYNTH_INPUTS),rules=$(RULES) $(shell $(GATESYN) --version))

$(SYNTH_MAPPED): $(SYNTH_DIR)/inputs.sha
	OUT_DIR=$(SYNTH_DIR) RULES=$(RULES) THREADS=$(THREADS) SDC=$(SDC_FUNC) RTL_FILES="$(RTL_FILES)" \
	    $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/cells.py --usage $(SYNTH_DIR)/cell_usage.rpt > $(SYNTH_DIR)/cells_mapped.rpt

# register polarity: a register stores its complement where that saves an inverter; polarity.tsv lists them
$(SYNTH_NETLIST): $(SYNTH_MAPPED) scripts/register_polarity.py scripts/cells.py
	$(PYTHON) scripts/register_polarity.py --netlist $(SYNTH_MAPPED) --out $@.new \
	    --record $(SYNTH_DIR)/polarity.tsv --report $(SYNTH_DIR)/polarity.rpt
	mv $@.new $@
	$(PYTHON) scripts/cells.py --netlist $@ > $(SYNTH_DIR)/cells.rpt
	@cat $(SYNTH_DIR)/cells.rpt

FLOORPLAN_INPUTS := $(SDC_FUNC) flow/setup.tcl flow/floorplan.tcl flow/floorplan_checks.tcl flow/pdn.tcl flow/scan_swap.tcl

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_NETLIST) $(FLOORPLAN_INPUTS) content-stamps
	$(call content_stamp,$(SYNTH_NETLIST) $(FLOORPLAN_INPUTS),$(shell $(LAYPNR) -version))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha
	OUT_DIR=$(FLOORPLAN_DIR) NETLIST=$(SYNTH_NETLIST) SDC=$(SDC_FUNC) THREADS=$(THREADS) \
	    $(LAYPNR) -exit -log $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@cat $(FLOORPLAN_DIR)/floorplan.rpt

# Each mode's constraints are read on the floorplan, and --no-guess stops at a name that matches nothing.
$(FLOORPLAN_DIR)/constraints_%.ok: constraints/jam_lane_%.sdc $(FLOORPLAN_DB) flow/constraints.tcl tools/hooks/constraints_run.tcl
	FLOORPLAN_DB=$(FLOORPLAN_DB) SDC=$< THREADS=$(THREADS) CONSTRAINTS_RUN_TCL=tools/hooks/constraints_run.tcl \
	    $(LAYPNR) --no-guess -exit -log $(FLOORPLAN_DIR)/constraints_$*.log flow/constraints.tcl > /dev/null \
	    || { tail -20 $(FLOORPLAN_DIR)/constraints_$*.log; exit 1; }
	@touch $@

PLACE_INPUTS := $(SDC_FUNC) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl tools/hooks/place_settings.tcl tools/hooks/place_reports.tcl

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DB) $(FLOORPLAN_DIR)/constraints_func.ok $(FLOORPLAN_DIR)/constraints_shift.ok \
                         $(PLACE_INPUTS) content-stamps
	$(call content_stamp,$(FLOORPLAN_DIR)/jam_lane.def $(PLACE_INPUTS),$(shell $(LAYPNR) -version))

$(PLACE_DB) $(PLACE_DEF) &: $(PLACE_DIR)/inputs.sha
	OUT_DIR=$(PLACE_DIR) FLOORPLAN_DB=$(FLOORPLAN_DB) SDC=$(SDC_FUNC) THREADS=$(THREADS) \
	    PLACE_SETTINGS_TCL=tools/hooks/place_settings.tcl PLACE_REPORTS_TCL=tools/hooks/place_reports.tcl \
	    $(LAYPNR) -exit -log $(PLACE_DIR)/place.log flow/place.tcl > /dev/null || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@head -6 $(PLACE_DIR)/place.rpt

CTS_INPUTS := $(SDC_FUNC) flow/setup.tcl flow/cts.tcl flow/clock_tree.tcl flow/clock_report.tcl flow/clock_tree_report.tcl \
              tools/hooks/repair_settings.tcl

$(CTS_DIR)/inputs.sha: $(PLACE_DB) $(CTS_INPUTS) content-stamps
	$(call content_stamp,$(PLACE_DEF) $(CTS_INPUTS),$(shell $(LAYPNR) -version))

$(CTS_DB) $(CTS_DEF) &: $(CTS_DIR)/inputs.sha
	OUT_DIR=$(CTS_DIR) PLACE_DB=$(PLACE_DB) SDC=$(SDC_FUNC) THREADS=$(THREADS) CORNERS="slow typical fast" \
	    REPAIR_SETTINGS_TCL=tools/hooks/repair_settings.tcl \
	    $(LAYPNR) -exit -log $(CTS_DIR)/cts.log flow/cts.tcl > /dev/null || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@grep -E "mean_arrival" $(CTS_DIR)/clocks.rpt

ROUTE_INPUTS := $(SDC_FUNC) flow/setup.tcl flow/route.tcl flow/timing_report.tcl flow/clock_report.tcl \
                flow/clock_tree_report.tcl \
                tools/hooks/repair_settings.tcl

$(ROUTE_DIR)/inputs.sha: $(CTS_DB) $(ROUTE_INPUTS) content-stamps
	$(call content_stamp,$(CTS_DEF) $(ROUTE_INPUTS),$(shell $(LAYPNR) -version))

$(ROUTE_DB) $(ROUTE_DEF) &: $(ROUTE_DIR)/inputs.sha
	OUT_DIR=$(ROUTE_DIR) CTS_DB=$(CTS_DB) SDC=$(SDC_FUNC) THREADS=$(THREADS) CORNERS="slow typical fast" \
	    REPAIR_SETTINGS_TCL=tools/hooks/repair_settings.tcl \
	    $(LAYPNR) -exit -log $(ROUTE_DIR)/route.log flow/route.tcl > /dev/null || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@cat $(ROUTE_DIR)/route.rpt

$(FINAL_DEF) $(FINAL_NETLIST) &: $(ROUTE_DB) $(ROUTE_DEF) flow/setup.tcl flow/finish.tcl
	@mkdir -p $(FINAL_DIR)
	OUT_DIR=$(FINAL_DIR) ROUTE_DB=$(ROUTE_DB) THREADS=$(THREADS) \
	    $(LAYPNR) -exit -log $(FINAL_DIR)/finish.log flow/finish.tcl > /dev/null || { tail -20 $(FINAL_DIR)/finish.log; exit 1; }

# the GDS merge runs in KLayout; the macros have no layout in the kit and stay empty cells
PLATFORM := $(FLOW_HOME)/platforms/asap7
$(FINAL_GDS): $(FINAL_DEF) scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py --def $(FINAL_DEF) --top jam_lane --out $@ \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	        --gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,--lef $(PLATFORM)/lef/$(macro).lef) \
	    --allow-empty '^fake(ram|regfile)_'

$(PLACE_PICTURE): $(PLACE_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DEF) PICTURE_PNG=$@ \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

$(ROUTE_DIR)/ir.log: $(ROUTE_DB) $(SDC_FUNC) flow/setup.tcl flow/ir.tcl
	OUT_DIR=$(ROUTE_DIR) IR_DB=$(ROUTE_DB) SDC=$(SDC_FUNC) THREADS=$(THREADS) CORNERS=typical \
	    $(LAYPNR) -exit -log $@.new flow/ir.tcl > /dev/null && mv $@.new $@
	@cat $(ROUTE_DIR)/ir.rpt

# Each planted fault in tests/cases/sdc_*.sed must stop the constraints check that the placement waits for.
.PHONY: check-sdc-cases
check-sdc-cases: $(FLOORPLAN_DB)
	@mkdir -p $(FLOW_DIR)/cases
	@for fault in tests/cases/sdc_*.sed; do \
	    name=$$(basename $$fault .sed); \
	    sed -f $$fault $(SDC_FUNC) > $(FLOW_DIR)/cases/$$name.sdc; \
	    if cmp -s $(SDC_FUNC) $(FLOW_DIR)/cases/$$name.sdc; then echo "FAIL  $$name changes nothing"; exit 1; fi; \
	    if FLOORPLAN_DB=$(FLOORPLAN_DB) SDC=$(FLOW_DIR)/cases/$$name.sdc THREADS=$(THREADS) \
	        CONSTRAINTS_RUN_TCL=tools/hooks/constraints_run.tcl \
	        $(LAYPNR) --no-guess -exit -log $(FLOW_DIR)/cases/$$name.log flow/constraints.tcl > /dev/null 2>&1; \
	    then echo "FAIL  constraints check passes $$name"; exit 1; \
	    else echo "pass  constraints check fails $$name"; fi; \
	done

# Each planted fault in tests/cases/floorplan_*.tcl must stop the checks that end the floorplan stage.
.PHONY: check-floorplan-cases
check-floorplan-cases: $(FLOORPLAN_DB)
	@mkdir -p $(FLOW_DIR)/cases
	@for fault in tests/cases/floorplan_*.tcl; do \
	    name=$$(basename $$fault .tcl); \
	    printf 'source flow/setup.tcl\nread_db %s\nsource %s\nsource flow/floorplan_checks.tcl\n' \
	        $(FLOORPLAN_DB) $$fault > $(FLOW_DIR)/cases/$$name.tcl; \
	    if THREADS=$(THREADS) $(LAYPNR) -exit -log $(FLOW_DIR)/cases/$$name.log $(FLOW_DIR)/cases/$$name.tcl > /dev/null 2>&1; \
	    then echo "FAIL  floorplan checks pass $$name"; exit 1; \
	    else echo "pass  floorplan checks fail $$name"; fi; \
	done

# Each planted fault in tests/cases/tree_*.tcl must stop the clock tree script with the message that its first
# line expects.
.PHONY: check-tree-cases
check-tree-cases: $(PLACE_DB)
	@mkdir -p $(FLOW_DIR)/cases
	@for fault in tests/cases/tree_*.tcl; do \
	    name=$$(basename $$fault .tcl); \
	    expect=$$(sed -n '1s/^# expect: //p' $$fault); \
	    printf 'source flow/setup.tcl\nread_db %s\nsource %s\nsource flow/clock_tree.tcl\nif {[catch {build_clock_tree clk_core} message]} {\n    puts "stopped: $$message"\n    exit 1\n}\n' \
	        $(PLACE_DB) $$fault > $(FLOW_DIR)/cases/$$name.tcl; \
	    if THREADS=$(THREADS) $(LAYPNR) -exit -log $(FLOW_DIR)/cases/$$name.log $(FLOW_DIR)/cases/$$name.tcl > /dev/null 2>&1; \
	    then echo "FAIL  clock tree script passes $$name"; exit 1; fi; \
	    if ! grep -q "stopped: .*$$expect" $(FLOW_DIR)/cases/$$name.log; then \
	        echo "FAIL  clock tree script stops on $$name, but not with '$$expect'"; exit 1; fi; \
	    echo "pass  clock tree script stops on $$name"; \
	done

# hand-off views: abstract, a timing view a corner (each in a session of its own), and the SDC of each mode
# with the routed tree's port budgets; $(1) the views' folder, $(2) the routed database, $(3) its final folder,
# $(4) the SDC of each mode by name
define handoff_rules
$(1)/jam_lane.lef: $(2) $(3)/jam_lane.def flow/setup.tcl flow/handoff.tcl
	@mkdir -p $(1)
	OUT_DIR=$(1) ROUTE_DB=$(2) SPEF=$(3)/jam_lane.spef THREADS=4 VIEW=lef \
	    $(LAYPNR) -exit -log $(1)/lef.log flow/handoff.tcl > /dev/null || { tail -20 $(1)/lef.log; exit 1; }

$(1)/jam_lane_%.lib: $(2) $(3)/jam_lane.def flow/setup.tcl flow/handoff.tcl $(call $(4),func)
	@mkdir -p $(1)/$$*
	OUT_DIR=$(1)/$$* ROUTE_DB=$(2) SPEF=$(3)/jam_lane.spef THREADS=4 VIEW=timing CORNERS=$$* SDC=$(call $(4),func) \
	    $(LAYPNR) -exit -log $(1)/$$*/timing.log flow/handoff.tcl > /dev/null || { tail -20 $(1)/$$*/timing.log; exit 1; }
	mv $(1)/$$*/jam_lane_$$*.lib $$@

$(1)/jam_lane_func.sdc $(1)/jam_lane_shift.sdc: $(1)/jam_lane_%.sdc: $(2) $(3)/jam_lane.def flow/setup.tcl flow/handoff.tcl \
    $(call $(4),func) $(call $(4),shift)
	@mkdir -p $(1)
	OUT_DIR=$(1) ROUTE_DB=$(2) SPEF=$(3)/jam_lane.spef THREADS=4 VIEW=sdc CORNERS=slow SDC=$$(call $(4),$$*) \
	    $(LAYPNR) -exit -log $(1)/sdc_$$*.log flow/handoff.tcl > /dev/null || { tail -20 $(1)/sdc_$$*.log; exit 1; }
	test "$$(notdir $$(call $(4),$$*))" = "jam_lane_$$*.sdc" || mv $(1)/$$(basename $$(notdir $$(call $(4),$$*))).sdc $$@

$(1)/timing/jam_lane_%.rpt: $(2) $(3)/jam_lane.def flow/setup.tcl flow/handoff.tcl $(call $(4),func) $(call $(4),shift)
	@mkdir -p $(1)/timing
	stem=$$*; mode=$$$${stem%_*}; corner=$$$${stem##*_}; \
	OUT_DIR=$(1)/timing ROUTE_DB=$(2) SPEF=$(3)/jam_lane.spef THREADS=4 VIEW=reports CORNERS=$$$$corner MODE=$$$$mode \
	    SDC=$$$$(case $$$$mode in func) echo $(call $(4),func);; *) echo $(call $(4),shift);; esac) \
	    REPORT_NAME=$$(notdir $$@) \
	    $(LAYPNR) -exit -log $$@.log flow/handoff.tcl > /dev/null || { tail -20 $$@.log; exit 1; }

$(1)/jam_lane.odb: $(2)
	@mkdir -p $(1)
	cp $$< $$@

$(1)/jam_lane_scan_chains.tsv: $(PLACE_DIR)/scan_chains.tsv $(SYNTH_NETLIST) scripts/scan_chain_polarity.py
	@mkdir -p $(1)
	$(PYTHON) scripts/scan_chain_polarity.py --chains $(PLACE_DIR)/scan_chains.tsv \
	    --polarity $(SYNTH_DIR)/polarity.tsv --out $$@

$(1)/jam_lane.gds $(1)/jam_lane.v $(1)/jam_lane.spef $(1)/jam_lane.def: $(1)/jam_lane.%: $(3)/jam_lane.%
	@mkdir -p $(1)
	cp $$< $$@
endef

base_sdc = constraints/jam_lane_$(1).sdc
eco_sdc = constraints/jam_lane_$(1)_eco.sdc
HANDOFF_DIR := build/handoff
HANDOFF_ECO_DIR := build/handoff/eco
HANDOFF_FILES := jam_lane.gds jam_lane.v jam_lane.spef jam_lane.def jam_lane.odb jam_lane.lef jam_lane_scan_chains.tsv \
                 jam_lane_slow.lib \
                 jam_lane_typical.lib jam_lane_fast.lib jam_lane_func.sdc jam_lane_shift.sdc \
                 $(foreach mode,func shift,$(foreach corner,slow typical fast,timing/jam_lane_$(mode)_$(corner).rpt))

$(FINAL_DIR)/jam_lane.spef: $(FINAL_DEF)
$(eval $(call handoff_rules,$(HANDOFF_DIR),$(ROUTE_DB),$(FINAL_DIR),base_sdc))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

# ECO revision: a script on the base routed database, then the same finish and GDS merge as the base
ECO_DIR := build/eco
ECO_DB := $(ECO_DIR)/jam_lane.odb
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_DEF := $(ECO_FINAL_DIR)/jam_lane.def
ECO_NETLIST := $(ECO_FINAL_DIR)/jam_lane.v
ECO_GDS := $(ECO_FINAL_DIR)/jam_lane.gds
ECO_INPUTS := constraints/jam_lane_func_eco.sdc $(SDC_FUNC) flow/setup.tcl eco/eco.tcl tools/hooks/repair_settings.tcl \
              tools/hooks/eco_settings.tcl

$(ECO_DIR)/inputs.sha: $(ROUTE_DB) $(FINAL_DEF) $(ECO_INPUTS) content-stamps
	$(call content_stamp,$(FINAL_DEF) $(ECO_INPUTS),$(shell $(LAYPNR) -version))

$(ECO_DB): $(ECO_DIR)/inputs.sha
	OUT_DIR=$(ECO_DIR) BASE_DB=$(ROUTE_DB) BASE_SPEF=$(FINAL_DIR)/jam_lane.spef SDC=constraints/jam_lane_func_eco.sdc \
	    THREADS=$(THREADS) CORNERS="slow typical fast" REPAIR_SETTINGS_TCL=tools/hooks/repair_settings.tcl \
	    ECO_SETTINGS_TCL=tools/hooks/eco_settings.tcl \
	    $(LAYPNR) -exit -log $(ECO_DIR)/eco.log eco/eco.tcl > /dev/null || { tail -20 $(ECO_DIR)/eco.log; exit 1; }

$(ECO_DEF) $(ECO_NETLIST) &: $(ECO_DB) flow/setup.tcl flow/finish.tcl
	@mkdir -p $(ECO_FINAL_DIR)
	OUT_DIR=$(ECO_FINAL_DIR) ROUTE_DB=$(ECO_DB) THREADS=$(THREADS) \
	    $(LAYPNR) -exit -log $(ECO_FINAL_DIR)/finish.log flow/finish.tcl > /dev/null \
	    || { tail -20 $(ECO_FINAL_DIR)/finish.log; exit 1; }

$(ECO_GDS): $(ECO_DEF) scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py --def $(ECO_DEF) --top jam_lane --out $@ \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	        --gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,--lef $(PLATFORM)/lef/$(macro).lef) \
	    --allow-empty '^fake(ram|regfile)_'

$(ECO_FINAL_DIR)/jam_lane.spef: $(ECO_DEF)
$(eval $(call handoff_rules,$(HANDOFF_ECO_DIR),$(ECO_DB),$(ECO_FINAL_DIR),eco_sdc))
HANDOFF_ECO_VIEWS := $(addprefix $(HANDOFF_ECO_DIR)/,$(HANDOFF_FILES) eco.rpt)

$(HANDOFF_ECO_DIR)/eco.rpt: $(ECO_DB)
	@mkdir -p $(@D)
	cp $(ECO_DIR)/eco.rpt $@

# power of the clock cells by level of the tree, at the typical corner with every clock net toggling
CLOCK_POWER_REPORT := $(FINAL_DIR)/clock_power.rpt
$(CLOCK_POWER_REPORT): $(FINAL_DEF) flow/setup.tcl flow/clock_power.tcl
	OUT_DIR=$(FINAL_DIR) ROUTE_DB=$(ROUTE_DB) SPEF=$(FINAL_DIR)/jam_lane.spef SDC=$(SDC_FUNC) CORNERS=typical \
	    THREADS=$(THREADS) $(LAYPNR) -exit -log $(FINAL_DIR)/clock_power.log flow/clock_power.tcl > /dev/null \
	    || { tail -20 $(FINAL_DIR)/clock_power.log; exit 1; }

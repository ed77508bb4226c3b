RULES ?= 20
THREADS ?= 8

include tools/flow.mk

.PHONY: synth floorplan place cts route final picture ir early check-floorplan check-slvt check-cases

synth: $(SYNTH_NETLIST)

floorplan: $(FLOORPLAN_DB)

place: $(PLACE_DEF) $(PLACE_PICTURE)

cts: $(CTS_DEF)

route: $(ROUTE_DEF)

final: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)

# both revisions from the flow to GDS, each with the whole sign-off and the own checks beside it, which takes
# about an hour a revision at this size; SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv
.PHONY: signoff signoff-base signoff-eco
SIGNOFF_FLAGS ?=
signoff:
	status=0; $(MAKE) signoff-base || status=1; $(MAKE) signoff-eco || status=1; exit $$status

signoff-base: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	status=0; signoff run signoff/jam_lane.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=$$?; \
	    $(MAKE) -k own-checks handoff || status=1; exit $$status

signoff-eco: $(SYNTH_NETLIST) $(ECO_DEF) $(ECO_GDS)
	status=0; signoff run signoff/jam_lane_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=$$?; \
	    $(MAKE) -k own-checks-eco handoff-eco || status=1; exit $$status

# the targets that the sign-off command does not measure, on the routed layout
.PHONY: own-checks own-checks-eco check-slvt-final check-slvt-eco clock-report clock-power
own-checks: scan-shift reset-x check-slvt-final check-floorplan clock-report equiv-final check-equiv-gate-case \
    build/gate/base/gate_bench.ok

# the ECO changes no logic, clock tree or pins, which sign-off's frozen check holds; its share of SLVT cells,
# of hold buffers and of changed instances is checked on the revised layout
ECO_LIMITS := --max-moved-pct 2 --max-hold-share-pct 10
own-checks-eco: check-slvt-eco check-eco-cases equiv-eco build/gate/eco/gate_bench.ok
	cat $(ECO_DIR)/eco.rpt
	$(PYTHON) scripts/eco_limits.py --report $(ECO_DIR)/eco.rpt $(ECO_LIMITS)

# every planted ECO report fails the limits
.PHONY: check-eco-cases
check-eco-cases:
	for report in tests/cases/eco/*.rpt; do \
	    if $(PYTHON) scripts/eco_limits.py --report $$report $(ECO_LIMITS) > /dev/null; then \
	        echo "$$report passes the ECO limits"; exit 1; fi; done
	@echo "every planted ECO report fails the limits"

check-slvt-eco: $(ECO_DEF)
	$(PYTHON) scripts/cells.py --def $(ECO_DEF) --max-slvt 25

check-slvt-final: $(FINAL_DEF)
	$(PYTHON) scripts/cells.py --def $(FINAL_DEF) --max-slvt 25

# skew and insertion delay at each corner, and the port registers around the mean arrival
clock-report: $(ROUTE_DEF)
	grep -E "insertion_ps|mean_arrival|clock_pins_over" $(ROUTE_DIR)/clocks.rpt
	! grep -E "mean_arrival.* MISS " $(ROUTE_DIR)/clocks.rpt

# clock cells' power by level of the tree, to compare trees (every clock net toggling, gates open)
clock-power: $(CLOCK_POWER_REPORT)
	cat $(CLOCK_POWER_REPORT)

picture: $(PLACE_PICTURE)

# static IR drop of the routed grid at the typical corner, from a bounded activity and the SRAMs' budgets
ir: $(ROUTE_DIR)/ir.log

# constraints and taps of the placed layout, ahead of routing
early: $(PLACE_DEF)
	signoff run signoff/jam_lane.toml --early $(PLACE_DEF)

check-floorplan: $(PLACE_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DEF) --netlist $(SYNTH_NETLIST) --place-script flow/place.tcl

check-slvt: $(PLACE_DEF)
	$(PYTHON) scripts/cells.py --def $(PLACE_DEF) --max-slvt 25

# each own check passes on the placed layout and fails on every fault planted in a copy of it
check-cases: $(PLACE_DEF)
	$(PYTHON) scripts/check_cases.py --def $(PLACE_DEF) --netlist $(SYNTH_NETLIST) --place-script flow/place.tcl \
	    --cases tests/cases --work $(FLOW_DIR)/cases

include tools/equiv.mk

# every planted equivalence report fails the summary, and a passing one fails with a nonzero checker status
.PHONY: check-equiv-cases
check-equiv-cases:
	$(PYTHON) scripts/equiv_summary.py --report tests/cases/equiv/good.json --status 0 > /dev/null
	! $(PYTHON) scripts/equiv_summary.py --report tests/cases/equiv/good.json --status 2 > /dev/null
	for report in $(filter-out tests/cases/equiv/good.json,$(wildcard tests/cases/equiv/*.json)); do \
	    if $(PYTHON) scripts/equiv_summary.py --report $$report --status 0 > /dev/null; then \
	        echo "$$report passes the equivalence summary"; exit 1; fi; done
	@echo "every planted equivalence report fails the summary"

# the scan chain view fails on a register that stores its complement off every chain
.PHONY: check-report-cases
check-report-cases:
	@mkdir -p $(FLOW_DIR)/cases
	$(PYTHON) scripts/scan_chain_polarity.py --chains tests/cases/polarity/chains.tsv \
	    --polarity tests/cases/polarity/on_chain.tsv --out $(FLOW_DIR)/cases/chains.tsv > /dev/null
	! $(PYTHON) scripts/scan_chain_polarity.py --chains tests/cases/polarity/chains.tsv \
	    --polarity tests/cases/polarity/off_chain.tsv --out $(FLOW_DIR)/cases/chains.tsv > /dev/null
	@echo "the planted scan chain view fails"

# continuous integration: function, flow to placement, equivalence, early sign-off and own checks
.PHONY: ci function
function:
	signoff run signoff/jam_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 6

# the function checks run beside the flow, which takes the other cores
ci:
	$(MAKE) -j 2 function flow-ci

.PHONY: flow-ci
flow-ci:
	$(MAKE) place
	$(MAKE) check-floorplan check-slvt check-cases check-sdc-cases check-floorplan-cases check-equiv-cases \
	    check-gate-cases check-report-cases check-tree-cases
	$(MAKE) equiv
	$(MAKE) early

include tools/sim.mk

# unit benches of every unit, in Verilator and the four-state simulator
.PHONY: unit
unit:
	tests/unit/rs/run.sh
	$(MAKE) -C tests/unit/rx all SIM_RUN="$(SIM_RUN)"
	tests/unit/rule/run.sh
	tests/unit/tx/run.sh
	tests/unit/apb/run.sh all 1

include tools/dft.mk

# scan shift through every chain and the reset run from X, on the placed and routed netlists
.PHONY: scan-shift reset-x
scan-shift: $(SCAN_SHIFT_RESULTS)

reset-x: $(RESET_X_RESULTS)

# every run of the top-level bench in the four-state simulator, on the RTL
BENCH_RUNS := workload reset fec rules crc review registers sweep timing
BENCH_SIM_DIR := build/bench-sim
BENCH_SIM_LIST := $(BENCH_SIM_DIR)/files.f
BENCH_SIM_SOURCES := design.json $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') $(wildcard macros/*.v)

$(BENCH_SIM_DIR)/inputs.sha: $(BENCH_SIM_SOURCES) content-stamps
	$(call content_stamp,$(BENCH_SIM_SOURCES),$(SIMULATE_LIST))

$(BENCH_SIM_LIST): $(BENCH_SIM_DIR)/inputs.sha
	$(PYTHON) -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@
	ls macros/*.v >> $@
	echo $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $@

$(BENCH_SIM_DIR)/%.log: $(BENCH_SIM_LIST)
	$(SIMULATE_LIST) jam_lane_tb $(BENCH_SIM_LIST) +test=$* > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	grep -q "BENCH PASS" $@.part || { tail -5 $@.part; exit 1; }
	mv $@.part $@

.PHONY: bench-sim
bench-sim: $(addprefix $(BENCH_SIM_DIR)/,$(addsuffix .log,$(BENCH_RUNS)))

# every run again from three random starts of the design, with its assertions on; a run passes only with no
# assertion failure or error line
RANDOM_SEEDS := 1 2 3
BENCH_RANDOM_LOGS := $(foreach seed,$(RANDOM_SEEDS),$(foreach run,$(BENCH_RUNS),$(BENCH_SIM_DIR)/random/$(run)_$(seed).log))

$(BENCH_SIM_DIR)/random/%.log: $(BENCH_SIM_LIST)
	@mkdir -p $(@D)
	name=$*; $(SIMULATE_RANDOM) $${name##*_} jam_lane jam_lane_tb $(BENCH_SIM_LIST) +test=$${name%_*} > $@.part 2>&1 \
	    || { tail -5 $@.part; exit 1; }
	grep -q "BENCH PASS" $@.part || { tail -5 $@.part; exit 1; }
	! grep -n -m 3 -E "ERROR|assert" $@.part
	mv $@.part $@

.PHONY: bench-random
bench-random: $(BENCH_RANDOM_LOGS)

# the top-level bench on the routed netlists of both revisions, or on NETLIST, with the write check of
# tests/gate bound to the SRAM macros in place of the wrappers' assertions that synthesis removes
GATE_DIR := build/gate
GATE_RUNS ?= $(BENCH_RUNS)
GATE_CASE_NETLIST ?= $(DFT_DIR)/place/jam_lane.v
GATE_SOURCES := scripts/gate_bench.py scripts/scan_shift_netlist.py tests/gate/jam_sram_write_check.sv design.json \
                $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
                $(wildcard macros/*.v) $(DFT_SIMULATE)
GATE_NETLIST_base := $(FINAL_NETLIST)
GATE_NETLIST_eco := $(ECO_NETLIST)

$(GATE_DIR)/base/gate_bench.ok: $(FINAL_NETLIST)
$(GATE_DIR)/eco/gate_bench.ok: $(ECO_NETLIST)
$(GATE_DIR)/%/gate_bench.ok: $(GATE_SOURCES)
	@rm -f $@
	$(PYTHON) scripts/gate_bench.py --netlist $(GATE_NETLIST_$*) --work $(@D) --simulator $(DFT_SIMULATE) \
	    $(addprefix --test ,$(GATE_RUNS)) --report $(@D)/gate_bench.rpt
	@touch $@

.PHONY: gate-bench check-gate-cases
ifdef NETLIST
gate-bench: $(NETLIST) $(GATE_SOURCES)
	$(PYTHON) scripts/gate_bench.py --netlist $(NETLIST) --work $(GATE_DIR)/netlist --simulator $(DFT_SIMULATE) \
	    $(addprefix --test ,$(GATE_RUNS)) --report $(GATE_DIR)/netlist/gate_bench.rpt
else
gate-bench: $(GATE_DIR)/base/gate_bench.ok $(GATE_DIR)/eco/gate_bench.ok
endif

# every fault of tests/cases/gate_faults.tsv, planted in a copy of the placed netlist, fails the write check
GATE_CASES := $(shell awk -F '\t' 'NR > 1 {print $$1}' tests/cases/gate_faults.tsv)

$(GATE_DIR)/cases/%.ok: $(GATE_CASE_NETLIST) tests/cases/gate_faults.tsv $(GATE_SOURCES)
	@rm -f $@
	$(PYTHON) scripts/gate_bench.py --netlist $(GATE_CASE_NETLIST) --work $(@D)/$* --simulator $(DFT_SIMULATE) \
	    --cases tests/cases/gate_faults.tsv --case $* --report $(@D)/$*.rpt
	@touch $@

check-gate-cases: $(foreach case,$(GATE_CASES),$(GATE_DIR)/cases/$(case).ok)

# the floorplan picture of the README, from the routed layout without its wiring, taps and fillers
.PHONY: floorplan-picture
floorplan-picture: $(FINAL_DEF) scripts/floorplan_picture.py
	$(PYTHON) scripts/floorplan_picture.py --def $(FINAL_DEF) --out doc/jam_lane_floorplan.png --width 700 \
	    $(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,--lef $(PLATFORM)/lef/$(macro).lef)

# the routed layout picture in doc/
.PHONY: layout-picture
layout-picture: $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=doc/jam_lane_layout.png PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1

# the views handed to chip integration: GDS, netlist, SPEF, DEF, abstract LEF, a timing view a corner and the
# SDC of each mode, in build/handoff
.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# ECO revision: raised hold margin and 80 ps signal transition, by a script on the base routed database
.PHONY: eco handoff-eco
eco: $(ECO_DEF) $(ECO_NETLIST) $(ECO_GDS)
	cat $(ECO_DIR)/eco.rpt

# the same views of the ECO revision, in build/handoff/eco
handoff-eco: $(HANDOFF_ECO_VIEWS)

# enable registers of the synthesized netlist: their enables from the elaborated RTL, how often each is on in
# the workload run, and what clock gates in their place would save against the release 1.1 power report
ENABLE_ACTIVITY_DIR := build/enable-activity
ENABLE_ACTIVITY_POWER ?= build/signoff/jam_lane/power/instances.tsv
ENABLE_ACTIVITY_LIBERTY := SEQ_RVT_TT_nldm_220123.lib AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz

# four threads for the elaboration, and the simulator's build on two beside its own
.PHONY: enable-activity
enable-activity:
	$(PYTHON) scripts/enable_activity.py --design design.json --rules $(RULES) --netlist $(SYNTH_MAPPED) \
	    --power $(ENABLE_ACTIVITY_POWER) --simulator "$(SIMULATE_BOUNDED) 2" --macros $(wildcard macros/*.v) \
	    --cell-models $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    $(foreach file,$(ENABLE_ACTIVITY_LIBERTY),--liberty $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(file)) \
	    --threads 4 --work $(ENABLE_ACTIVITY_DIR) --report $(ENABLE_ACTIVITY_DIR)/enable_activity.rpt

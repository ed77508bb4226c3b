ROOT := $(abspath ../../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/rx
CASES := $(ROOT)/tests/cases/rx
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATOR ?= verilator
SEED ?= 1

# the simulator's run command comes from the tool settings
-include $(ROOT)/tools/sim.mk
SIM_RUN ?=

BENCHES := rx_gearbox block_lock descrambler unpack rx_chain crc32_step trigger wrappers

FILES_rx_gearbox := $(RTL)/jam_rx_gearbox.v
FILES_block_lock := $(RTL)/jam_rx_gearbox.v $(RTL)/jam_block_lock.v
FILES_descrambler := $(RTL)/jam_descrambler.v
FILES_unpack := $(RTL)/jam_unpack.v $(RTL)/jam_crc32_step.v
FILES_rx_chain := $(RTL)/jam_rx_gearbox.v $(RTL)/jam_block_lock.v $(RTL)/jam_descrambler.v $(FILES_unpack)
FILES_crc32_step := $(RTL)/jam_crc32_step.v
FILES_trigger := $(RTL)/jam_trigger.v
FILES_wrappers := $(RTL)/jam_reset_sync.v $(RTL)/jam_sync.v $(RTL)/jam_clock_gate.v $(CELLS)

DEFINES := -DCASE_DIR=\"$(CASES)/unpack\" -DCHAIN_DIR=\"$(CASES)/chain\"

.PHONY: all verilator sim cases $(BENCHES:%=verilator_%) $(BENCHES:%=sim_%)

all: verilator sim

verilator: $(BENCHES:%=verilator_%)

sim: $(BENCHES:%=sim_%)

$(BENCHES:%=verilator_%): verilator_%:
	mkdir -p $(BUILD)/verilator/$*
	$(VERILATOR) --binary --timing -Wno-SPECIFYIGN -j 4 $(DEFINES) --top-module tb_$* \
		-Mdir $(BUILD)/verilator/$* tb_$*.v $(FILES_$*) > $(BUILD)/verilator/$*/build.log 2>&1 \
		|| (cat $(BUILD)/verilator/$*/build.log; exit 1)
	$(BUILD)/verilator/$*/Vtb_$* +verilator+seed+$(SEED) > $(BUILD)/verilator/$*/run.log 2>&1; \
		status=$$?; grep -v '^- ' $(BUILD)/verilator/$*/run.log; exit $$status

$(BENCHES:%=sim_%): sim_%:
	@test -n "$(SIM_RUN)" || (echo "SIM_RUN is not set"; exit 1)
	mkdir -p $(BUILD)/sim/$*
	printf '%s\n' tb_$*.v $(FILES_$*) > $(BUILD)/sim/$*/files.f
	$(SIM_RUN) -f $(BUILD)/sim/$*/files.f $(DEFINES) --top tb_$* --seed $(SEED)

cases:
	python3 gen_unpack_cases.py

include = "signoff/jam_lane.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/jam_lane.v"
def = "build/flow/final/jam_lane.def"
gds = "build/flow/final/jam_lane.gds"

# the project's own macro models: the kit's fakeram models write by OR, and its
# register file model has the wrong ports
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/jam_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jam_lane_shift.sdc"]

# The polarity step after synthesis lets a register store its complement where that saves an inverter, which
# the RTL comparison can't pair. The own equivalence check (make equiv, equiv-final, equiv-eco) proves every
# compare point of the final netlist against the RTL with those registers inverted.
[[retimed]]
registers = ["rule*.u_rule.*", "u_descrambler.*", "u_insert.*", "u_merge.*", "u_regs.*", "u_rs_decoder.*",
             "u_rx_gearbox.*", "u_trigger.*", "u_unpack.*", "u_transmit.u_packer.*", "u_transmit.u_scrambler.*",
             "u_transmit.u_slip_fifo.*", "u_transmit.u_tx_gearbox.*", "u_transmit.u_rs_encoder.*",
             "u_transmit.u_crc_update.*"]
reason = "units with registers that store their complement (build/flow/synth/polarity.tsv lists them); proved by the own equivalence check"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched in the layout"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word aligned, so address bits 1:0 are ignored; a transfer starts on apb_psel in either APB phase, so the bridge needs no access-phase strobe"

# the APB bridge is the only crossing between clk_core and pclk
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["preset_n"]
modes = ["func"]
reason = "the APB reset reaches other flip-flops only through the test-mode bypass of its synchronizer, which test_mode holds off in the functional mode; rst_core_n, which the constraints time as an input of clk_core, reaches only clk_core flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge", "u_apb_bridge.request", "u_apb_bridge.toggle", "u_regs.core_ready"]
reason = "request, acknowledge, toggle and the core-ready flag pass two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_address"]
to = ["u_apb_bridge.request_write", "u_apb_bridge.request_wdata", "u_apb_bridge.request_address"]
reason = "the transfer is held stable from before the request until its acknowledge, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.answer_error", "u_apb_bridge.answer_toggle", "u_apb_bridge.answer_rdata"]
reason = "the answer is held stable from before the acknowledge until the next request, and the pclk side takes it on the synchronized acknowledge"

source [file dirname [info script]]/setup.tcl
set out $::env(OUT_DIR)

read_db $::env(ROUTE_DB)

# layout and netlist
# The netlist leaves out the taps, decaps and fillers, which have no timing view.
write_def $out/jam_lane.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $out/jam_lane.v

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/jam_lane.spef

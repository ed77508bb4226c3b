source [file dirname [info script]]/setup.tcl

read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST)

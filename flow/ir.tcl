source [file dirname [info script]]/setup.tcl
set out $::env(OUT_DIR)

read_db $::env(PLACE_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the solver, so they take the extraction rules'
# values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SRAM power as budgeted, the logic at the default activity of the slow corner
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 1.8e-3 }
        fakeram_256x64 - fakeregfile_64x64 { set_pdnsim_inst_power -inst [$inst getName] -power 1.0e-3 }
    }
}
estimate_parasitics -placement
report_power > $out/power.rpt

# the block is fed over its M8 straps
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $out/ir_$net.csv
}

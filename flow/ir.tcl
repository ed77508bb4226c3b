source [file dirname [info script]]/setup.tcl
set out $::env(OUT_DIR)

read_db $::env(IR_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the solver, so they take the extraction rules'
# values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# power at the typical corner, as sign-off takes it
# SRAMs draw their budget. Every other net toggles in half the cycles, as the scrambled line data does at
# most. The propagated default activity adds up through XOR trees instead, and put 0.1 mW on single gates of
# the RS encoder.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 1.8e-3 }
        fakeram_256x64 - fakeregfile_64x64 { set_pdnsim_inst_power -inst [$inst getName] -power 1.0e-3 }
    }
}
if {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
}
set_power_activity -global -activity 0.5
report_power > $out/power.rpt

# the block is fed over its M8 straps
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $out/ir.rpt w]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $out/ir_$net.csv

    # worst drop and where it lies
    set file [open $out/ir_$net.csv]
    gets $file
    set worst {0 "" 0 0}
    while {[gets $file line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop $instance $x $y]
        }
    }
    close $file
    lassign $worst drop instance x y
    puts $report [format "%s drop_mv %.1f drop_pct %.2f at %.1f %.1f (%s)" $net [expr {1000 * $drop}] \
        [expr {100 * $drop / $supply}] $x $y $instance]
}
close $report
puts [exec cat $out/ir.rpt]

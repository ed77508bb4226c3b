source [file dirname [info script]]/setup.tcl
set out $::env(OUT_DIR)

read_db $::env(CTS_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}

# settings of the layout tool
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
    source $::env(REPAIR_SETTINGS_TCL)
}

# constraints after the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

# routing layers
# Signals stay on M2 to M7 under the M8 supply straps. Clock trunks keep to M4 and above, where the tree's
# estimate put them.
set_routing_layers -signal M2-M7 -clock M4-M7

# upper clock nets
# The root, trunk, centre and branch nets keep to M6 and M7 under their double-spacing rule, and the region nets
# to M5 and M6, as the tree was planned.
foreach net [get_nets {clk_core_root_net clk_core_trunk_*_net clk_core_centre_*_net clk_core_branch_*_net}] {
    set_net_routing -layers M6-M7 $net
}
foreach net [get_nets -regexp {clk_core_region_[0-9]+_net}] {
    set_net_routing -layers M5-M6 $net
}

# global route
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 100 -verbose

# repair on global routes
global_route -start_incremental
estimate_parasitics -global_routing
set scan_controls [get_ports {scan_en test_mode}]
unset_case_analysis $scan_controls
repair_design -slew_margin 20
set_case_analysis 0 $scan_controls
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
# A second hold pass with scan_en free repairs the paths that only the shift mode times: from scan_en to the
# scan selects and the clock gates' test enables, and along the chains into the scan inputs. It mends only the
# ends that miss, by the layout tool's setting that the repair hook gives; one that also sized cells on paths
# that met hold took about 50 ps of setup from the trigger inputs.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 {*}[expr {[info exists ::shift_hold_options] ? $::shift_hold_options : {}}]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/global_route_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/global_route_hold_paths.rpt
source [file dirname [info script]]/timing_report.tcl
timing_report $out/global_route.rpt

# antennas
# The kit's technology file states no antenna rules, so this finds nothing today and stands for a later kit.
set antennas [check_antennas -report_file $out/antennas_global.rpt]

# filler
# Decap and filler cells go in ahead of the detailed route, which then routes around their M1 shapes. Wide
# decaps keep the count of filler instances low.
set fillers {}
foreach vt {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $out/antennas.rpt]

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/jam_lane.odb
write_def $out/jam_lane.def

# timing on extracted wires
# The constraints are read again once the wires are extracted, so that each port budget's reference register
# is the one that sign-off picks from the same mean arrival, and extracted again for the port loads.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
timing_report $out/route.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out/route_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out/route_hold_paths.rpt
source [file dirname [info script]]/clock_report.tcl

# clock gate enables
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
report_checks -path_delay max -to $gate_enables -group_path_count 5 -format full_clock_expanded \
    > $out/gate_enable_paths.rpt
report_checks -path_delay min -to $gate_enables -group_path_count 5 -format full_clock_expanded \
    >> $out/gate_enable_paths.rpt

source [file dirname [info script]]/setup.tcl
set out $::env(OUT_DIR)

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl

# cells that repairs may add or swap in
# Scan flops stay scan flops, and no repair adds a latch, a clock gate or a plain flop.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M2-M7

# settings of the layout tool
if {[info exists ::env(PLACE_SETTINGS_TCL)]} {
    source $::env(PLACE_SETTINGS_TCL)
}

# Four empty sites on each side of the RS encoder's cells spread its XOR trees. Without them its paths from
# the scrambler became the worst of the routed layout (+33 against +57 ps) and hold took 634 more buffers.
set_placement_padding -instances [get_cells u_transmit.u_rs_encoder.*] -left 4 -right 4

# global placement
# The placer adds no buffers of its own: those would join no group, and stand over the SRAMs at the channels.
# A low target density spreads the cells into the west and east regions rather than packing the band, and a
# low overflow leaves few cells over the SRAMs for the legalizer to move.
global_placement -timing_driven -density 0.45 -overflow 0.05 -keep_resize_below_overflow 0

# scan chains by location
source [file dirname [info script]]/scan_stitch.tcl

# A buffer stands at every port that switches, scan ports included, so that no port meets logic directly.
buffer_ports -inputs -outputs
write_db $out/global_place.odb
write_def $out/global_place.def

# The channel regions guide global placement alone. Repair buffers on nets into a channel belong to no
# group, and with the regions kept they could only stand outside the channels, far from their nets.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# the trigger flops may move to legal sites near their pins from here on
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# first legal placement
# Global placement leaves some logic that gathers from many channels (readback, merge) over the SRAM rows, and
# the legalizer moves it into the band, so the repairs follow legalization.
detailed_placement

# electrical repair
# Signal nets are held to 80 ps of transition here, 20% inside the 100 ps of the constraints, so that the
# 80 ps limit of the ECO revision needs little further repair. scan_en and test_mode are constant in both modes,
# and the repair passes over constant nets, whose slew sign-off still checks. Their case analysis is lifted for
# this repair alone.
estimate_parasitics -placement
set scan_controls [get_ports {scan_en test_mode}]
unset_case_analysis $scan_controls
repair_design -slew_margin 20
set_case_analysis 0 $scan_controls

# setup repair
repair_timing -setup -setup_margin 0

# final legal placement
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/place_hold_paths.rpt
if {[info exists ::env(PLACE_REPORTS_TCL)]} {
    source $::env(PLACE_REPORTS_TCL)
}
with_output_to_variable violations {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set_max_transition 80 [current_design]
with_output_to_variable slews_80 {report_check_types -max_slew -violators}
set_max_transition 100 [current_design]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] * 1e-6}]
    }
}
set report [open $out/place.rpt w]
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization %.4f" [rsz::utilization]]
puts $report [format "pins_over_80ps %d" [regexp -all -line {VIOLATED} $slews_80]]
puts $report $violations
close $report

write_db $out/jam_lane.odb
write_def $out/jam_lane.def

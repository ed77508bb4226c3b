source [file dirname [info script]]/../flow/setup.tcl
set out $::env(OUT_DIR)

read_db $::env(BASE_DB)
source $platform/setRC.tcl

# The constraints pick each port budget's reference register from the mean clock arrival when they are read,
# so they are read on the extracted wires, as sign-off reads them. Read before the parasitics, they picked a
# register 8 ps early, which this timer then read as 8 ps more setup on the trigger inputs than sign-off.
# The parasitics are read again behind them for the port loads.
read_spef $::env(BASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
    source $::env(REPAIR_SETTINGS_TCL)
}
if {[info exists ::env(ECO_SETTINGS_TCL)]} {
    source $::env(ECO_SETTINGS_TCL)
}
read_spef $::env(BASE_SPEF)

set block [ord::get_db_block]
set report [open $out/eco.rpt w]
set scan_controls [get_ports {scan_en test_mode}]

proc worst_slack {delay} {
    with_output_to_variable text {report_checks -path_delay $delay -format end -group_path_count 1}
    set worst ""
    foreach {match slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Slew is read with the scan controls free, since sign-off checks the nets behind them in the shift mode too.
proc slew_violators {} {
    unset_case_analysis $::scan_controls
    with_output_to_variable text {report_check_types -max_slew -violators}
    set_case_analysis 0 $::scan_controls
    return [regexp -all -line {VIOLATED} $text]
}

# Hold is read and repaired with scan_en free, so that the shift mode's paths from scan_en and into the scan
# inputs meet the revision's margin as well.
proc worst_hold {} {
    unset_case_analysis [get_ports scan_en]
    set hold [worst_slack min]
    set_case_analysis 0 [get_ports scan_en]
    return $hold
}

# the base as it stands
set base [dict create]
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set base_setup [worst_slack max]
set base_hold [worst_hold]
set base_slew [slew_violators]
puts $report [format "base setup_ps %s hold_ps %s slew_violators %d instances %d" $base_setup $base_hold $base_slew \
    [dict size $base]]

# next stronger cell of the same function and threshold, from the cells that repair may use
proc stronger_master {name} {
    if {![regexp {^(.*?)x([0-9p]+)f?_ASAP7_75t_(R|L|SL)$} $name all family drive vt]} {
        return ""
    }
    set strength [string map {p .} $drive]
    set best ""
    set best_strength 0
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_${vt}] {
        set candidate [get_name $cell]
        if {[string match "*xp*" $candidate] || [string match "*x1p*" $candidate]} continue
        if {![regexp {^.*?x([0-9p]+)f?_ASAP7_75t_} $candidate all other]} continue
        set other [string map {p .} $other]
        if {$other > $strength && ($best eq "" || $other < $best_strength)} {
            set best $candidate
            set best_strength $other
        }
    }
    return $best
}

# output pins that drive a net over the slew aimed at
# Sign-off's extraction at SS reads up to 4% more slew than the flow's (82.8 ps against 79.8 ps on one net),
# so the ECO aims at 76 ps for the 80 ps limit.
set slew_aim 76
proc slow_drivers {} {
    unset_case_analysis $::scan_controls
    set_max_transition $::slew_aim -data_path [all_clocks]
    with_output_to_variable text {report_check_types -max_slew -violators}
    set_max_transition 80 -data_path [all_clocks]
    set_case_analysis 0 $::scan_controls
    set drivers [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name $driver] 1
        }
    }
    return [dict keys $drivers]
}

set fillers {}
foreach vt {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$vt
    }
}

# repairs
# Each round sizes up, by one step, the driver of every net over the signal limit on extracted wires, and
# repairs hold where the revision's margin is not met. Unchanged cells are locked, so legalizing moves only
# resized and new cells. The nets on a changed cell are routed again, and every other wire stays as routed.
#
# Sign-off times the port paths from the register nearest the mean clock arrival, which it picks on the
# extracted wires at one corner. With the constraints read after the parasitics this timer reads the trigger
# inputs within 2 ps below and 3.5 ps above sign-off, and a change of a thousandth of a picosecond in the
# mean can swap the register for one 2 ps later. The rounds therefore keep 5 ps of setup above the base on this
# timer, by sizing and threshold swaps alone. On the outputs this timer takes the reference register's early
# arrival, where sign-off takes its late one, and reads about 30 ps less setup than sign-off.
set setup_aim [expr {$base_setup + 5.0}]

# Hold repair touches only the ends that miss the margin. The trigger inputs are the base's closest setup
# paths at sign-off, and padding those that met hold cost them setup. The hold fix of one trigger input still
# takes about 20 ps of its setup at SS, which the setup aim then wins back.
set hold_options [expr {[info exists ::eco_hold_options] ? $::eco_hold_options : {}}]
for {set round 1} {$round <= 4} {incr round} {
    set drivers [slow_drivers]
    set hold [worst_hold]
    set setup [worst_slack max]
    puts $report [format "round %d slow_drivers %d hold_ps %s setup_ps %s" $round [llength $drivers] $hold $setup]
    if {![llength $drivers] && $hold >= 0 && $setup >= $setup_aim} {
        break
    }

    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    foreach pin $drivers {
        set cell [get_cells -of_objects [get_pins $pin]]
        puts $report [format "  %s %s slew_ps %.1f" $pin [get_property $cell ref_name] \
            [get_property [get_pins $pin] slew_max]]
        set master [stronger_master [get_property $cell ref_name]]
        if {$master ne ""} {
            replace_cell $cell $master
            continue
        }

        # The strongest cell of its kind gets a buffer halfway to the middle of its loads, which takes them
        # over and halves the wire that each drives. The buffer is at least as strong as a driver of up to 8.
        regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] all vt
        regexp {x([0-9p]+)f?_ASAP7} [get_property $cell ref_name] all drive
        set buffer [expr {[string map {p .} $drive] > 4 ? "BUFx8_ASAP7_75t_$vt" : "BUFx4_ASAP7_75t_$vt"}]
        set net [get_nets -of_objects [get_pins $pin]]
        set sum_x 0.0
        set sum_y 0.0
        set loads 0
        foreach iterm [[$block findNet [get_full_name $net]] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
        set microns [$block getDbUnitsPerMicron]
        lassign [[$block findInst [get_full_name $cell]] getLocation] driver_x driver_y
        set x [expr {($driver_x + $sum_x / $loads) / 2.0 / $microns}]
        set y [expr {($driver_y + $sum_y / $loads) / 2.0 / $microns}]
        insert_buffer -buffer_cell $buffer -net $net -buffer_name eco_slew -net_name eco_slew -location [list $x $y]
        puts $report "buffer after $pin ([get_property $cell ref_name])"
    }
    if {$setup < $setup_aim} {
        repair_timing -setup -setup_margin $setup_aim -sequence {size vt_swap} -skip_cell_moves
    }
    if {$hold < 0} {
        unset_case_analysis [get_ports scan_en]
        repair_timing -hold -hold_margin 2 {*}$hold_options
        set_case_analysis 0 [get_ports scan_en]
    }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $out/route_drc_$round.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
check_placement -verbose

write_db $out/jam_lane.odb

# changes against the base, fill left out
set resized 0
set added 0
set moved 0
set changed_names [dict create]
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match "hold*" [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
    set name [$inst getName]
    if {![dict exists $base $name]} {
        incr added
        dict set changed_names $name 1
        continue
    }
    lassign [dict get $base $name] base_master base_location base_orient
    if {$base_master ne [$master getName]} {
        incr resized
        dict set changed_names $name 1
    }
    if {$base_location ne [$inst getLocation] || $base_orient ne [$inst getOrient]} {
        incr moved
        dict set changed_names $name 1
    }
}
set base_cells 0
dict for {name record} $base {
    if {![regexp {^(FILLER|DECAP)} [lindex $record 0]]} {
        incr base_cells
    }
}
set removed 0
dict for {name record} $base {
    if {[regexp {^(FILLER|DECAP)} [lindex $record 0]]} continue
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        dict set changed_names $name 1
    }
}

# timing on extracted wires, with the reference registers picked again on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts $report [format "eco setup_ps %s hold_ps %s slew_violators %d" [worst_slack max] [worst_hold] [slew_violators]]
puts $report [format "cells_base %d added %d removed %d resized %d moved %d moved_pct %.3f changed %d changed_pct %.3f" \
    $base_cells $added $removed $resized $moved [expr {100.0 * $moved / $base_cells}] [dict size $changed_names] \
    [expr {100.0 * [dict size $changed_names] / $base_cells}]]
puts $report [format "hold_buffer_area_um2 %.1f cell_area_um2 %.1f hold_share_pct %.2f" $hold_area $cell_area \
    [expr {100.0 * $hold_area / $cell_area}]]
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/eco_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/eco_hold_paths.rpt
puts [exec cat $out/eco.rpt]

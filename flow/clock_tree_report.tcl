# The clk_core tree stage by stage from its port, at the first corner loaded: drivers, cells, fanout, wire and
# delay. A stage is every net that lies the same number of tree cells below the port. Wire length is the routed
# length where the net has wires, and its bounding box otherwise. Arrivals are the late ones, in ps.
proc tree_arrival {pin} {
    set scene [expr {[llength $::corners] > 1 ? [list -scene [lindex $::corners 0]] : {}}]
    with_output_to_variable text {report_arrival {*}$scene -digits 3 $pin}
    if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return $late
    }
    return ""
}

proc tree_wire_length {net dbu} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [expr {double([$wire getLength]) / $dbu}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

proc tree_summary {values format} {
    if {![llength $values]} {
        return "-"
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [format "$format/$format/$format" [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

proc clock_tree_report {file_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port_net [[$block findBTerm clk_core] getNet]
    set out [open $file_name w]
    puts $out [format "%-5s %-7s %-44s %-14s %-11s %-17s %-20s %-17s %-17s" stage drivers cells \
        fanout sinks wire_um output_ps cell_ps wire_ps]

    # stage 0 is the port's net
    set stage_nets [list [list $port_net ""]]
    set stage 0
    set sink_depths {}
    set leaf_sizes {}
    set buffer_count 0
    set buffer_area 0.0
    while {[llength $stage_nets]} {
        set next {}
        set cells {}
        set fanouts {}
        set sink_counts {}
        set wires {}
        set outputs {}
        set cell_delays {}
        set wire_delays {}
        foreach item $stage_nets {
            lassign $item net driver
            set loads 0
            set sinks 0
            set driver_time ""
            if {$driver ne ""} {
                set master [$driver getMaster]
                dict incr cells [$master getName]
                set gate [string match ICG* [$master getName]]
                set driver_name [string map {[ \\[ ] \\]} [$driver getName]]
                set driver_time [tree_arrival [get_pins $driver_name/[expr {$gate ? "GCLK" : "Y"}]]]
                set input_time [tree_arrival [get_pins $driver_name/[expr {$gate ? "CLK" : "A"}]]]
                if {$driver_time ne "" && $input_time ne ""} {
                    lappend cell_delays [expr {$driver_time - $input_time}]
                    lappend outputs $driver_time
                }
                if {[string match BUF* [$master getName]]} {
                    incr buffer_count
                    set buffer_area [expr {$buffer_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                }
            }
            set latest ""
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                incr loads
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [$iterm getMTerm]
                if {[string match BUF* $master] || ([string match ICG* $master] && [$pin getName] eq "CLK")} {
                    set child [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
                    if {$child ne "NULL"} {
                        lappend next [list $child $inst]
                    }
                } else {
                    incr sinks
                    lappend sink_depths $stage
                }
                set load_name "[$inst getName]/[$pin getName]"
                set load_time [tree_arrival [get_pins [string map {[ \\[ ] \\]} $load_name]]]
                if {$load_time ne "" && ($latest eq "" || $load_time > $latest)} {
                    set latest $load_time
                }
            }
            lappend fanouts $loads
            lappend sink_counts $sinks
            if {$sinks} {
                lappend leaf_sizes $sinks
            }
            lappend wires [tree_wire_length $net $dbu]
            if {$latest ne "" && $driver_time ne ""} {
                lappend wire_delays [expr {$latest - $driver_time}]
            }
        }
        set cell_text {}
        dict for {cell count} $cells {
            lappend cell_text "[string map {_ASAP7_75t_ _} $cell]:$count"
        }
        set sink_total 0
        foreach count $sink_counts {
            incr sink_total $count
        }
        puts $out [format "%-5d %-7d %-44s %-14s %-11d %-17s %-20s %-17s %-17s" $stage [llength $stage_nets] \
            [expr {[llength $cell_text] ? [join $cell_text " "] : "port"}] [tree_summary $fanouts %.0f] $sink_total \
            [tree_summary $wires %.0f] [tree_summary $outputs %.1f] [tree_summary $cell_delays %.1f] \
            [tree_summary $wire_delays %.1f]]
        set stage_nets $next
        incr stage
    }

    # sinks by depth, leaf sizes and the buffer totals
    set depths {}
    foreach depth $sink_depths {
        dict incr depths $depth
    }
    puts $out ""
    foreach depth [lsort -integer [dict keys $depths]] {
        puts $out [format "sinks_below_stage %d %d" $depth [dict get $depths $depth]]
    }
    puts $out [format "leaf_nets %d sinks_per_leaf %s" [llength $leaf_sizes] [tree_summary $leaf_sizes %.0f]]
    puts $out [format "clock_buffers %d area_um2 %.2f" $buffer_count $buffer_area]
    close $out
}

# Skew, insertion delay, clock pin slew and the spread of port registers around the mean arrival, at each
# corner. Port registers are held to 30 ps, the tighter reading of 5% of the period or 30 ps, and clock pins to
# 60 ps, which sign-off asks at the typical corner.
set port_window 30.0
set clock_slew_limit 60.0

# registers on port paths
# scan_en, test_mode and the resets are held constant by both modes' case analysis.
set port_registers {}
foreach pin [get_fanout -from [get_ports {rx_data* trig_in* apb_* scan_in*}] -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]] || [string match DFF* [get_property $cell ref_name]]} {
        dict set port_registers [get_full_name $cell] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin direction] eq "input"} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}

set register_clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_clock_pins $pin
    }
}
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "name =~ *clk"]

# latency of a clock pin at one corner, midway between early and late
proc clock_latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2.0}]]
    }
    return {}
}

set_max_transition -clock_path $clock_slew_limit [all_clocks]
set clock_file [open $out/clocks.rpt w]
foreach corner $corners {
    puts $clock_file "corner $corner"
    with_output_to_variable skew {report_clock_skew -corner $corner}
    with_output_to_variable hold_skew {report_clock_skew -corner $corner -hold}
    with_output_to_variable latency {report_clock_latency -corner $corner}
    puts $clock_file $skew
    puts $clock_file $hold_skew
    puts $clock_file $latency
    with_output_to_variable slews {report_check_types -max_slew -violators -scenes $corner}
    set over {}
    foreach {line pin slew} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $slews] {
        set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
        if {[llength $object] && [sta::is_clock $object]} {
            lappend over [list $slew $pin]
        }
    }
    set over [lsort -real -decreasing -index 0 $over]
    puts $clock_file [format "%s clock_pins_over_%.0fps %d worst %s" $corner $clock_slew_limit [llength $over] [lindex $over 0]]

    # insertion delay and skew over the registers alone, without clock gates and SRAMs
    set register_times [dict create clk_core {} pclk {}]
    foreach pin $register_clock_pins {
        set arrival [clock_latency $pin $corner]
        if {[llength $arrival]} {
            dict lappend register_times {*}$arrival
        }
    }
    dict for {clock times} $register_times {
        set times [lsort -real $times]
        puts $clock_file [format "%s %s registers %d insertion_ps %.1f to %.1f skew_ps %.1f" $corner $clock \
            [llength $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    }

    set sram_times {}
    foreach pin $sram_clock_pins {
        set arrival [clock_latency $pin $corner]
        if {[llength $arrival]} {
            lappend sram_times [lindex $arrival 1]
        }
    }
    set sram_times [lsort -real $sram_times]
    puts $clock_file [format "%s clk_core srams %d insertion_ps %.1f to %.1f" $corner [llength $sram_times] \
        [lindex $sram_times 0] [lindex $sram_times end]]

    set worst [dict create clk_core {0 ""} pclk {0 ""}]
    set counts [dict create clk_core 0 pclk 0]
    set means [dict create clk_core [mean_clock_arrival clk_core $corner] pclk [mean_clock_arrival pclk $corner]]
    foreach name [dict keys $port_registers] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/CLK]
        if {![llength $pin]} continue
        set arrival [clock_latency $pin $corner]
        if {![llength $arrival]} continue
        lassign $arrival clock time
        set offset [expr {$time - [dict get $means $clock]}]
        dict incr counts $clock
        if {abs($offset) > abs([lindex [dict get $worst $clock] 0])} {
            dict set worst $clock [list $offset $name]
        }
    }
    dict for {clock mean} $means {
        lassign [dict get $worst $clock] offset name
        puts $clock_file [format "%s %s mean_arrival_ps %.1f port_registers %d worst_offset_ps %+.1f %s %s" \
            $corner $clock $mean [dict get $counts $clock] $offset [expr {abs($offset) <= $port_window ? "pass" : "MISS"}] $name]
    }
    puts $clock_file ""
}
close $clock_file
puts [exec grep -E "insertion_ps|mean_arrival|clock_pins_over" $out/clocks.rpt]

# the clk_core tree stage by stage
source [file dirname [info script]]/clock_tree_report.tcl
clock_tree_report $out/clock_tree.rpt

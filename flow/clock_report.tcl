# Skew, insertion delay and the spread of port registers around the mean arrival, at each corner. The
# limit for port registers is 30 ps, the tighter of 5% of the period and 30 ps.
set port_window 30.0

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

# latency of a clock pin at one corner, midway between early and late
proc clock_latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2.0}]]
    }
    return {}
}

set clock_file [open $out/clocks.rpt w]
foreach corner $corners {
    puts $clock_file "corner $corner"
    with_output_to_variable skew {report_clock_skew -corner $corner}
    with_output_to_variable hold_skew {report_clock_skew -corner $corner -hold}
    with_output_to_variable latency {report_clock_latency -corner $corner}
    puts $clock_file $skew
    puts $clock_file $hold_skew
    puts $clock_file $latency

    set worst [dict create clk_core {0 ""} pclk {0 ""}]
    set counts [dict create clk_core 0 pclk 0]
    set means [dict create clk_core [mean_clock_arrival clk_core $corner] pclk [mean_clock_arrival pclk $corner]]
    foreach name [dict keys $port_registers] {
        set pin [get_pins -quiet "$name/CLK"]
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
puts [exec grep -E "mean_arrival|skew$|latency$" $out/clocks.rpt]

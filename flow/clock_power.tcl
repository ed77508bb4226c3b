source [file dirname [info script]]/setup.tcl
set out $::env(OUT_DIR)

read_db $::env(ROUTE_DB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# clock cells by level of the tree
# Only the default activity is set, so every clock net toggles twice a cycle and every gate stays open. The
# sign-off power check reads the workload's activity and gives lower figures, so this report serves to
# compare trees with each other.
set levels {root trunk centre branch region gate leaf macro pclk}
foreach level $levels {
    set count($level) 0
    set internal($level) 0.0
    set switching($level) 0.0
}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    set clocked 0
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            set clocked 1
        }
    }
    if {!$clocked} continue

    set name [get_full_name $inst]
    if {[string match ICG* $master]} {
        set level gate
    } elseif {[string match *pclk* $name]} {
        set level pclk
    } elseif {[string match clkbuf_macro* $name]} {
        set level macro
    } elseif {[string match *_leaf_* $name]} {
        set level leaf
    } elseif {![regexp {^clk_core_(root|trunk|centre|branch|region)_?} $name -> level]} {
        error "$name ($master) is on a clock but in no level of the tree"
    }
    with_output_to_variable text {report_power -instances $inst -digits 8}
    if {![regexp {([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+\S+\s*$} $text -> cell_internal cell_switching]} {
        error "unparsed power report for $name"
    }
    incr count($level)
    set internal($level) [expr {$internal($level) + $cell_internal}]
    set switching($level) [expr {$switching($level) + $cell_switching}]
}

set report [open $out/clock_power.rpt w]
puts $report [format "%-8s %6s %14s %14s %10s" level cells internal_mw switching_mw total_mw]
set sum_internal 0.0
set sum_switching 0.0
foreach level $levels {
    puts $report [format "%-8s %6d %14.3f %14.3f %10.3f" $level $count($level) [expr {$internal($level) * 1e3}] \
        [expr {$switching($level) * 1e3}] [expr {($internal($level) + $switching($level)) * 1e3}]]
    set sum_internal [expr {$sum_internal + $internal($level)}]
    set sum_switching [expr {$sum_switching + $switching($level)}]
}
puts $report [format "%-8s %6s %14.3f %14.3f %10.3f" all "" [expr {$sum_internal * 1e3}] [expr {$sum_switching * 1e3}] \
    [expr {($sum_internal + $sum_switching) * 1e3}]]
close $report

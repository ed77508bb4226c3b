set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    error "no clock port behind [[$iterm getInst] getName]"
}

# synchronizer pairs
# A first stage is always followed by its own second stage, so that no chain ends on it and it feeds no other
# flop.
set second_stages {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match *.first_stage* $name]} {
        set second [$block findInst [string map {first_stage second_stage} $name]]
        if {$second eq "NULL"} {
            error "$name has no second stage"
        }
        dict set second_stages $name $second
    }
}
set paired [lmap second [dict values $second_stages] {$second getName}]

# scan flops by clock, each unit at its global placement
set units [dict create clk_core {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {$name in $paired} continue
    set flops [list $inst]
    if {[dict exists $second_stages $name]} {
        lappend flops [dict get $second_stages $name]
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $units $clock]} {
        error "$name is clocked by $clock, which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list $x $y $flops]
}

# Serpentine over bins of four rows: up the stripe's west half and down its east half, so that every chain
# starts and ends at the south edge, where its ports are.
set bin [expr {round(1.08 * $dbu)}]
proc serpentine {units upward} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {$y / $::bin}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {($upward ? $row : -$row) * 10000000 + $along}] $unit]
    }
    lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}
}

# chains 0 to 14 take the clk_core flops in stripes of equal count from west to east, chain 15 the pclk flops
set core_chains 15
set core_units [lsort -integer -index 0 [dict get $units clk_core]]
set core_flops 0
foreach unit $core_units {
    incr core_flops [llength [lindex $unit 2]]
}
set stripes [lrepeat $core_chains {}]
set counted 0
foreach unit $core_units {
    set chain [expr {min($core_chains - 1, $counted * $core_chains / $core_flops)}]
    lset stripes $chain [concat [lindex $stripes $chain] [list $unit]]
    incr counted [llength [lindex $unit 2]]
}
lappend stripes [lsort -integer -index 0 [dict get $units pclk]]

# stitch
# SDFH has QN alone, so every flop inverts the shifted bit, and a chain of odd length inverts from scan_in to
# scan_out. scan_out is tied low in the RTL, and the tie cell gives way to the last flop.
set chain_file [open $out/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
set report [open $out/scan_chains.rpt w]
puts $report [format "%-5s %-8s %6s %-8s %9s  %s" chain clock flops inverts wire_um last]
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set stripe [lindex $stripes $chain]
    set half [expr {[llength $stripe] / 2}]
    set ordered [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] \
                        [serpentine [lrange $stripe $half end] 0]]
    set flops [concat {*}[lmap unit $ordered {lindex $unit 2}]]

    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }
    set wire 0
    set last_place [list [[$port getBBox] xCenter] [[$port getBBox] yCenter]]
    set position 0
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
        set place [$flop getLocation]
        set wire [expr {$wire + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
        set last_place $place
        puts $chain_file "$chain\t$position\t[$flop getName]"
        incr position
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    foreach iterm [$tie_net getITerms] {
        if {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie cell"
        }
        odb::dbInst_destroy [$iterm getInst]
    }
    $port disconnect
    odb::dbNet_destroy $tie_net
    $port connect $previous
    set wire [expr {$wire + abs([[$port getBBox] xCenter] - [lindex $last_place 0]) + abs([[$port getBBox] yCenter] - [lindex $last_place 1])}]

    set last [lindex $flops end]
    if {[string match *.first_stage* [$last getName]]} {
        error "chain $chain ends on the synchronizer stage [$last getName]"
    }
    set length [llength $flops]
    set clock [expr {$chain < $core_chains ? "clk_core" : "pclk"}]
    puts $report [format "%-5d %-8s %6d %-8s %9.0f  %s" $chain $clock $length [expr {$length % 2 ? "yes" : "no"}] \
        [expr {double($wire) / $dbu}] [$last getName]]
    if {$chain < $core_chains} {
        lappend lengths $length
    }
}
close $chain_file

# chains 0 to 14 balanced within 10%
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report [format "clk_core chains %d to %d flops, spread %.1f%%" $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $shortest}]]
close $report
if {$longest > 1.1 * $shortest} {
    error "clk_core chains range from $shortest to $longest flops"
}
puts [exec cat $out/scan_chains.rpt]

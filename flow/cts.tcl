source [file dirname [info script]]/setup.tcl
set out $::env(OUT_DIR)

read_db $::env(PLACE_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M2-M7

# settings of the layout tool
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
    source $::env(REPAIR_SETTINGS_TCL)
}

# The tree is routed on M5 (19 ohm/um), not on the thin layers that the platform's clock estimate assumes.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops that drive
# and capture them. Their clock pins leave the net here and join the nearest leaf of their own register tree
# once it is built, so that they stand at the registers' latency.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_clocks [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# clock gates beside their SRAM
# A gated SRAM (the template SRAM) may stand far from the other registers of its gate. The gate moves beside
# the SRAM's clock pin and is held there through the tree, which would else take it back to its registers. The
# tree then balances those registers through the longer way, and the SRAM hangs on a short branch of its own.
set moved_gates {}
foreach pair $macro_clocks {
    lassign $pair iterm root
    foreach driver [$root getITerms] {
        set gate [$driver getInst]
        if {[$driver getIoType] eq "OUTPUT" && [string match ICG* [[$gate getMaster] getName]]} {
            set pin_box [$iterm getBBox]
            if {[[$iterm getInst] getOrient] eq "MY"} {
                set x [expr {[$pin_box xMax] + 3 * $dbu}]
            } else {
                set x [expr {[$pin_box xMin] - 3 * $dbu - [[$gate getMaster] getWidth]}]
            }
            $gate setLocation [expr {int($x)}] [$pin_box yCenter]
            lappend moved_gates $gate
            puts "[$gate getName] moves beside [[$iterm getInst] getName]"
        }
    }
}
detailed_placement
foreach gate $moved_gates {
    $gate setPlacementStatus FIRM
}

# clock trees
# Every register on a port path must stand within 30 ps of its clock's mean arrival. With -max_skew 0 the tree
# is balanced without skew on purpose, and later timing repair keeps it as built.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L -max_skew 0 -no_inverters

foreach gate $moved_gates {
    $gate setPlacementStatus PLACED
}

# SRAM clock pins on the leaves
# A leaf is a net of the tree below the SRAM's own clock net, through buffers only, that reaches a register.
foreach pair $macro_clocks {
    lassign $pair iterm root
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks 0
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set master [[[$load getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[[$load getInst] findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && [[$load getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    if {![llength $leaves]} {
        error "no leaf below [$root getName] for [[$iterm getInst] getName]"
    }
    set pin_box [$iterm getBBox]
    set nearest ""
    foreach leaf $leaves {
        foreach driver [$leaf getITerms] {
            if {[$driver getIoType] ne "OUTPUT"} continue
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $leaf]
            }
        }
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[lindex $nearest 0] <= 30 * $dbu} {
        $iterm connect [lindex $nearest 1]
        puts [format "%s on %s, %.1f um from its driver" $pin_name [[lindex $nearest 1] getName] \
            [expr {[lindex $nearest 0] / double($dbu)}]]
        continue
    }

    # A gated tree whose registers stand far from their SRAM (the template SRAM) gives the SRAM a buffer of its
    # own beside the gate, so that the long wire does not delay the gate's other leaves.
    $iterm connect $root
    foreach driver [$root getITerms] {
        if {[$driver getIoType] eq "OUTPUT"} {
            lassign [[$driver getInst] getLocation] x y
        }
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_macro -net_name clknet_macro
    puts [format "%s on a buffer of its own at %.1f %.1f" $pin_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# constraints again
# Port budgets count from the mean arrival of the built tree, which the SDC measures once this is set.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# timing repair at both corners
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5

# legal placement
detailed_placement
check_placement -verbose

write_db $out/jam_lane.odb
write_def $out/jam_lane.def

# reports
estimate_parasitics -placement
source [file dirname [info script]]/clock_report.tcl
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out/cts_hold_paths.rpt

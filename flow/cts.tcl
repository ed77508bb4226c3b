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
# and capture them. Their clock pins leave the net here and hang on the register tree once it is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            set pins [expr {[dict exists $macro_clocks $inst pins] ? [dict get $macro_clocks $inst pins] : {}}]
            dict set macro_clocks $inst root [$iterm getNet]
            dict set macro_clocks $inst pins [concat $pins [list $iterm]]
            $iterm disconnect
        }
    }
}

# clock gates beside their SRAM
# A gated SRAM (the template SRAM) may stand far from the other registers of its gate. The gate moves beside
# the SRAM's clock pin and is held there through the tree, which would else take it back to its registers. The
# tree then balances those registers through the longer way, and the SRAM hangs on a short branch of its own.
set moved_gates {}
dict for {macro clock} $macro_clocks {
    set pin_box [[lindex [dict get $clock pins] 0] getBBox]
    foreach driver [[dict get $clock root] getITerms] {
        set gate [$driver getInst]
        if {[$driver getIoType] eq "OUTPUT" && [string match ICG* [[$gate getMaster] getName]]} {
            if {[$macro getOrient] eq "MY"} {
                set x [expr {[$pin_box xMax] + 3 * $dbu}]
            } else {
                set x [expr {[$pin_box xMin] - 3 * $dbu - [[$gate getMaster] getWidth]}]
            }
            $gate setLocation [expr {int($x)}] [$pin_box yCenter]
            lappend moved_gates $gate
            puts "[$gate getName] moves beside [$macro getName]"
        }
    }
}
detailed_placement
foreach gate $moved_gates {
    $gate setPlacementStatus FIRM
}

# clock trees
# Every register on a port path must stand within 30 ps of its clock's mean arrival. With -max_skew 0 the tree
# is balanced without skew on purpose, and later timing repair keeps it as built. SLVT buffers cut the
# insertion delay by a tenth against LVT. Port paths pay the 5% derate on all of it, and with LVT the trigger
# inputs needed four hold buffers, which left 12 ps of setup slack.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL -max_skew 0 -no_inverters

foreach gate $moved_gates {
    $gate setPlacementStatus PLACED
}

# SRAM clock branches
# An SRAM clock pin loads as much as fifty flops, so each SRAM gets a buffer of its own, a sibling of the
# nearest leaf buffer of its register tree (through buffers only below its own clock net), placed at its clock
# pin. Where no leaf stands within 30 um (the template SRAM), the buffer hangs on the tree's root beside the
# gate instead.
dict for {macro clock} $macro_clocks {
    set root [dict get $clock root]
    set pins [dict get $clock pins]
    set pin_box [[lindex $pins 0] getBBox]
    set nearest ""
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
        if {!$sinks} continue
        foreach driver [$net getITerms] {
            if {[$driver getIoType] ne "OUTPUT"} continue
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance [$driver getInst]]
            }
        }
    }
    if {$nearest eq ""} {
        error "no leaf below [$root getName] for [$macro getName]"
    }
    lassign $nearest distance leaf
    if {$distance <= 30 * $dbu} {
        set parent [[$leaf findITerm A] getNet]
        set cell [[$leaf getMaster] getName]
        if {[$macro getOrient] eq "MY"} {
            set x [expr {[$pin_box xMax] + 2 * $dbu}]
        } else {
            set x [expr {[$pin_box xMin] - 4 * $dbu}]
        }
        set y [$pin_box yCenter]
    } else {
        set parent $root
        set cell BUFx12_ASAP7_75t_SL
        foreach driver [$root getITerms] {
            if {[$driver getIoType] eq "OUTPUT"} {
                lassign [[$driver getInst] getLocation] x y
            }
        }
    }
    # the register file's second clock pin joins the new branch
    set first [lindex $pins 0]
    $first connect $parent
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins "[$macro getName]/[[$first getMTerm] getName]"] \
        -location $location -buffer_name clkbuf_macro -net_name clknet_macro
    foreach iterm [lrange $pins 1 end] {
        $iterm connect [$first getNet]
    }
    foreach iterm $pins {
        if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq $parent} {
            error "[$macro getName]/[[$iterm getMTerm] getName] is not on its clock branch"
        }
    }
    puts [format "%s on a %s at %.1f %.1f um fed from %s, nearest leaf %s %.1f um away" [$macro getName] $cell \
        {*}$location [$parent getName] [$leaf getName] [expr {double($distance) / $dbu}]]
}

# constraints again
# Port budgets count from the mean arrival of the built tree, which the SDC measures once this is set.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# timing repair at every corner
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

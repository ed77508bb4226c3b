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
# The clock pins leave the net here and hang beside the nearest leaf once the tree is built, so that each SRAM
# is clocked with the registers around it. The tree builder would give them a macro tree of their own, clocked
# well ahead of the flops that drive and capture them.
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

# clock trees
# clk_core gets the tree of clock_tree.tcl, built from the placement, and pclk a tree from the tree builder.
source [file dirname [info script]]/clock_tree.tcl
lassign [build_clock_tree clk_core] upper_nets region_nets
detailed_placement
clock_tree_synthesis -clk_nets [get_nets -of_objects [get_ports pclk]] -buf_list {BUFx12_ASAP7_75t_SL} \
    -root_buf BUFx12_ASAP7_75t_SL -max_skew 0 -no_inverters

# upper nets on M6 and M7 at twice the spacing
# Wider wires are refused on these layers (DRT-9973), since the cuts under them would have to widen too.
create_ndr -name clock_upper -spacing {M6:M7 *2}
foreach net $upper_nets {
    assign_ndr -ndr clock_upper -net [$net getName]
    set_net_routing -layers M6-M7 [get_nets [$net getName]]
}
foreach net $region_nets {
    set_net_routing -layers M5-M6 [get_nets [$net getName]]
}

# SRAM clock branches
# An SRAM clock pin loads as much as fifty flops, so each SRAM gets a buffer of its own, a sibling of the
# nearest leaf buffer of its register tree (through buffers only below its own clock net), placed at its clock
# pin. The template SRAM's nearest leaf lies 100 um away among the skid buffer's registers, so its buffer
# stands halfway between the insert unit's clock gate and the SRAM, and neither half of the way is longer than
# about 60 um.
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
    if {![string match BUF* [[$leaf getMaster] getName]]} {
        error "[$macro getName] would take its clock from [$leaf getName], which is no buffer"
    }
    set parent [[$leaf findITerm A] getNet]
    set cell BUFx12_ASAP7_75t_SL
    if {[$macro getOrient] eq "MY"} {
        set x [expr {[$pin_box xMax] + 2 * $dbu}]
    } else {
        set x [expr {[$pin_box xMin] - 4 * $dbu}]
    }
    set y [$pin_box yCenter]
    if {$distance > 30 * $dbu} {
        foreach driver [$parent getITerms] {
            if {[$driver getIoType] eq "OUTPUT"} {
                lassign [[$driver getInst] getLocation] driver_x driver_y
            }
        }
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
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

detailed_placement

# balance on global routes
# The placement estimate reads the tree's upper nets about 1.6 times slower than the routed layout, so the
# cells are sized on a global route of the whole design with the tree's layers and rules, as routing will
# take it. The margins are in routed picoseconds.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 50
balance_clock_tree clk_core 5.0 8.0
detailed_placement

# tree cells and nets as built
# They are held in the database, so that the repairs of later stages neither resize the cells nor buffer the
# nets.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match clk_core_* $name] || [string match *_leaf_* $name] || [string match clkbuf_macro* $name] \
            || [string match ICG* $master]} {
        $inst setDoNotTouch 1
        set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
        [[$inst findITerm $output] getNet] setDoNotTouch 1
    }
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
# then the shift mode's paths, with scan_en free (as in the routing stage)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 {*}[expr {[info exists ::shift_hold_options] ? $::shift_hold_options : {}}]
set_case_analysis 0 [get_ports scan_en]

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

# clk_core tree
# Six levels from the port. A root beside the west pin drives four trunk buffers halfway to the middle of the
# core, and these drive the centre buffers at the middle. Each centre buffer drives two or three branch
# buffers, a branch buffer the region buffers and clock gates of its part of the core, and these the leaves.
# Regions, leaves and the groups of a branch are cut from the placement by recursive bisection into groups of
# equal size, and cut again while wider than a set span, so that every branch carries a like load. A clock pin
# must see an edge of 60 ps at the typical corner, and 160 um of M6 from one driver already gives 75 ps, so no
# upper net reaches further than about 110 um from its driver. The upper nets keep to M6 and M7 at twice the
# spacing. Most of the tree's power is spent at the leaves, so leaves are BUFx8 and branch buffers BUFx16f,
# and the cells of the nodes and late leaves are then chosen by the estimated arrival of their registers.
# The clock gates that synthesis put on register enables stand in place of leaves: a region buffer drives
# each of them, and each drives its own registers directly. A region buffer drives at most ten loads (leaves
# and gates), a branch buffer at most three, and no leaf takes fewer than eight registers, since small leaves
# and crowded branch nets were the early and late ends of the spread on the routed layouts.

# sinks and spans in microns
set tree_leaf_limit 48
set tree_leaf_span 60.0
set tree_regions 24
set tree_region_span 100.0
set tree_trunks 4
set tree_branches 16
set tree_branch_span 60.0
set tree_branch_reach 90.0
set tree_node_reach 50.0
set tree_gate_limit 16
set tree_gate_least 6
set tree_region_loads 10
set tree_branch_loads 3
set tree_leaf_least 8
set tree_slew_limit 50.0
set tree_port_window 12.0
set tree_port_reach 40.0

# split items {x y weight ...} into count groups of like weight, cutting across the longer span each time
proc tree_bisect {items count} {
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lsort -real [lmap item $items {lindex $item 0}]]
    set ys [lsort -real [lmap item $items {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set items [lsort -real -index $axis $items]
    set total 0.0
    foreach item $items {
        set total [expr {$total + [lindex $item 2]}]
    }
    set first_count [expr {$count / 2}]
    set aim [expr {$total * $first_count / $count}]
    set sum 0.0
    set cut 0
    foreach item $items {
        if {$sum + [lindex $item 2] / 2.0 > $aim && $cut > 0} break
        set sum [expr {$sum + [lindex $item 2]}]
        incr cut
    }
    if {$cut >= [llength $items]} {
        set cut [expr {[llength $items] - 1}]
    }
    return [concat [tree_bisect [lrange $items 0 [expr {$cut - 1}]] $first_count] \
        [tree_bisect [lrange $items $cut end] [expr {$count - $first_count}]]]
}

# groups cut in two while their half perimeter exceeds span
proc tree_split_wide {groups span} {
    set result {}
    foreach group $groups {
        set xs [lsort -real [lmap item $group {lindex $item 0}]]
        set ys [lsort -real [lmap item $group {lindex $item 1}]]
        set width [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
        if {$width > $span && [llength $group] > 1} {
            set result [concat $result [tree_split_wide [tree_bisect $group 2] $span]]
        } else {
            lappend result $group
        }
    }
    return $result
}

# a group of one item joins the nearest other group, so that no driver has a fanout of 1
proc tree_merge_single {groups} {
    set kept {}
    set single {}
    foreach group $groups {
        if {[llength $group] > 1} {
            lappend kept $group
        } else {
            lappend single {*}$group
        }
    }
    if {![llength $kept]} {
        return $groups
    }
    foreach item $single {
        set best -1
        set best_distance 0.0
        set index 0
        foreach group $kept {
            lassign [tree_centre $group] x y
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lset kept $best [concat [lindex $kept $best] [list $item]]
    }
    return $kept
}

# groups of fewer than least items join the nearest other group
proc tree_merge_small {groups least} {
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
    while {[llength $groups] > 1 && [llength [lindex $groups end]] < $least} {
        set small [lindex $groups end]
        set groups [lrange $groups 0 end-1]
        lassign [tree_centre $small] x y
        set best -1
        set best_distance 0.0
        set index 0
        foreach group $groups {
            lassign [tree_centre $group] group_x group_y
            set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lset groups $best [concat [lindex $groups $best] $small]
        set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
    }
    return $groups
}

# groups cut in two while they would give their driver more loads than limit: a register counts as a share of
# a leaf, an enable gate as one load
proc tree_split_loads {groups limit} {
    set result {}
    foreach group $groups {
        set registers 0
        set gates 0
        foreach item $group {
            if {[string match ICG* [[[[lindex $item 3] getInst] getMaster] getName]]} {
                incr gates
            } else {
                incr registers
            }
        }
        set loads [expr {$gates + ($registers + $::tree_leaf_limit - 1) / $::tree_leaf_limit}]
        if {$loads > $limit && [llength $group] > 1} {
            set result [concat $result [tree_split_loads [tree_bisect $group 2] $limit]]
        } else {
            lappend result $group
        }
    }
    return $result
}

# groups cut in two by count, whatever their weight, while they hold more than limit items
proc tree_split_count {groups limit} {
    set result {}
    foreach group $groups {
        if {[llength $group] > $limit} {
            set original [dict create]
            foreach item $group {
                dict set original [lindex $item 3] $item
            }
            set halves {}
            foreach half [tree_bisect [lmap item $group {lreplace $item 2 2 1}] 2] {
                lappend halves [lmap item $half {dict get $original [lindex $item 3]}]
            }
            set result [concat $result [tree_split_count $halves $limit]]
        } else {
            lappend result $group
        }
    }
    return $result
}

# weighted centre of a group, in microns
proc tree_centre {items} {
    set x 0.0
    set y 0.0
    set weight 0.0
    foreach item $items {
        lassign $item item_x item_y item_weight
        set x [expr {$x + $item_x * $item_weight}]
        set y [expr {$y + $item_y * $item_weight}]
        set weight [expr {$weight + $item_weight}]
    }
    return [list [expr {$x / $weight}] [expr {$y / $weight}]]
}

# new clock cell at a place in microns, with a new net on its output
proc tree_cell {cell name location} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    lassign $location x y
    set x [expr {int($x * $dbu - [$master getWidth] / 2)}]
    set y [expr {int($y * $dbu - [$master getHeight] / 2)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

proc tree_pin_location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# leaves for a group of sink pins, driven from a net; returns items {x y leaves inst}
proc tree_leaves {sinks driver_net name} {
    set items {}
    foreach iterm $sinks {
        lappend items [concat [tree_pin_location $iterm] 1 [list $iterm]]
    }
    set groups [tree_bisect $items [expr {([llength $items] + $::tree_leaf_limit - 1) / $::tree_leaf_limit}]]
    set groups [tree_merge_single [tree_split_wide $groups $::tree_leaf_span]]
    set groups [tree_merge_small $groups [expr {min($::tree_leaf_least, [llength $items])}]]
    set leaves {}
    set index 0
    foreach group $groups {
        set leaf [tree_cell BUFx8_ASAP7_75t_SL ${name}_leaf_$index [tree_centre $group]]
        set net [[$leaf findITerm Y] getNet]
        foreach item $group {
            set iterm [lindex $item 3]
            $iterm disconnect
            $iterm connect $net
        }
        [$leaf findITerm A] connect $driver_net
        lappend leaves [concat [tree_centre $group] 1 [list $leaf]]
        incr index
    }
    return $leaves
}

# the net that a chain of buffers and inverters starts from, and the count of inverters on the way
proc tree_signal_root {net} {
    set inversions 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list $net $inversions]
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            set net [[$driver findITerm A] getNet]
            incr inversions
        } else {
            return [list $net $inversions]
        }
    }
}

# No clock gate may stand behind another: every gate's clock comes from a port, through buffers at most.
proc tree_check_gates {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        lassign [tree_signal_root [[$inst findITerm CLK] getNet]] net inversions
        if {![llength [$net getBTerms]] || $inversions} {
            error "clock gate [$inst getName] is clocked from [$net getName], not from a clock port"
        }
    }
}

# A gate passes every edge while the chains shift: its test enable comes from scan_en through buffers and an
# even count of inverters.
proc tree_check_test_enable {gate} {
    set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
    lassign [tree_signal_root [[$gate findITerm SE] getNet]] net inversions
    if {$net ne $scan_enable || $inversions % 2} {
        error "clock gate [$gate getName] takes its test enable from another net than scan_en"
    }
}

# enable gate cell by its registers, so that its delay stays near a leaf's
proc tree_gate_cell {registers} {
    if {$registers <= 4} {
        return ICGx1_ASAP7_75t_SL
    } elseif {$registers <= 8} {
        return ICGx2_ASAP7_75t_SL
    } elseif {$registers <= 12} {
        return ICGx4_ASAP7_75t_SL
    }
    return ICGx5_ASAP7_75t_SL
}

# Enable gates with one clock and one enable are pooled and cut again by placement into groups of at most the
# gate limit within the leaf span, one gate to a group at its registers' centre. Returns items {x y registers
# clock_pin} for the region cut.
proc tree_enable_gates {gates port_net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pools [dict create]
    foreach gate $gates {
        lassign [tree_signal_root [[$gate findITerm ENA] getNet]] net inversions
        dict lappend pools "[$net getName] [expr {$inversions % 2}]" $gate
    }
    foreach gate $gates {
        tree_check_test_enable $gate
    }
    set items {}
    set before [llength $gates]
    dict for {enable pool} $pools {
        set sinks {}
        foreach gate $pool {
            foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                    error "clock gate [$gate getName] drives [[$iterm getInst] getName], which is no register"
                }
                lappend sinks [concat [tree_pin_location $iterm] 1 [list $iterm]]
            }
        }
        set count [expr {([llength $sinks] + $::tree_gate_limit - 1) / $::tree_gate_limit}]
        set groups [tree_split_wide [tree_bisect $sinks $count] $::tree_leaf_span]
        set groups [tree_merge_small $groups [expr {min($::tree_gate_least, [llength $sinks])}]]
        foreach item $sinks {
            [lindex $item 3] disconnect
        }
        set first [lindex $pool 0]
        set name [string map {\\ {} . _ [ _ ] _ $ _} [$first getName]]
        set index 0
        foreach group $groups {
            lassign [tree_centre $group] x y
            if {$index < [llength $pool]} {
                set gate [lindex $pool $index]
            } else {
                # a clone takes the enable net of the pooled gate nearest to its registers
                set nearest ""
                foreach other $pool {
                    lassign [tree_pin_location [$other findITerm ENA]] other_x other_y
                    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                        set nearest [list $distance $other]
                    }
                }
                set source [lindex $nearest 1]
                set gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL] ${name}_clone_$index]
                [$gate findITerm CLK] connect $port_net
                [$gate findITerm ENA] connect [[$source findITerm ENA] getNet]
                [$gate findITerm SE] connect [[$source findITerm SE] getNet]
                set net [odb::dbNet_create $block ${name}_clone_${index}_net]
                $net setSigType CLOCK
                [$gate findITerm GCLK] connect $net
            }
            $gate swapMaster [[ord::get_db] findMaster [tree_gate_cell [llength $group]]]
            set master [$gate getMaster]
            $gate setLocation [expr {int($x * $dbu - [$master getWidth] / 2)}] \
                [expr {int($y * $dbu - [$master getHeight] / 2)}]
            $gate setPlacementStatus PLACED
            set net [[$gate findITerm GCLK] getNet]
            foreach item $group {
                [lindex $item 3] connect $net
            }
            lappend items [list $x $y [llength $group] [$gate findITerm CLK]]
            incr index
        }

        # pooled gates left without registers go
        foreach gate [lrange $pool $index end] {
            set net [[$gate findITerm GCLK] getNet]
            odb::dbInst_destroy $gate
            odb::dbNet_destroy $net
        }
    }
    # every gate, clones included, passes every edge while the chains shift
    foreach item $items {
        tree_check_test_enable [[lindex $item 3] getInst]
    }
    puts [format "enable gates: %d from synthesis, %d enables, %d after the cut" $before [dict size $pools] \
        [llength $items]]
    return $items
}

proc build_clock_tree {port_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port_net [[$block findBTerm $port_name] getNet]

    # sinks on the port net: registers, the RTL's clock gates with their own registers, and the gates that
    # synthesis put on register enables
    tree_check_gates
    set registers {}
    set gates {}
    set enable_gates {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            lappend registers $iterm
        } elseif {[string match *u_gate.u_icg [$inst getName]]} {
            lappend gates $inst
        } else {
            lappend enable_gates $inst
        }
    }

    # region buffers over the free-running registers and the enable gates, each gate counted by its registers
    set items {}
    foreach iterm $registers {
        lappend items [concat [tree_pin_location $iterm] 1 [list $iterm]]
    }
    set items [concat $items [tree_enable_gates $enable_gates $port_net]]
    set nodes {}
    set region_nets {}
    set index 0
    set groups [tree_split_wide [tree_bisect $items $::tree_regions] $::tree_region_span]
    foreach group [tree_split_loads $groups $::tree_region_loads] {
        set region [tree_cell BUFx16f_ASAP7_75t_SL ${port_name}_region_$index [tree_centre $group]]
        set region_net [[$region findITerm Y] getNet]
        set sinks {}
        set loads {}
        foreach item $group {
            set iterm [lindex $item 3]
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                $iterm disconnect
                $iterm connect $region_net
                lappend loads [lreplace $item 2 2 1]
            } else {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks]} {
            set loads [concat $loads [tree_leaves $sinks $region_net ${port_name}_region_$index]]
        }
        lappend nodes [concat [tree_centre $loads] [llength $loads] [list [$region findITerm A]]]
        lappend region_nets $region_net
        incr index
    }

    # clock gates as region nodes
    # An ICGx1 drives five leaves with an edge of 200 ps at SS. The gates stand furthest from the middle of the
    # core, beside their rule SRAMs, and an ICGx5 left their registers 15 ps behind the mean, so every gate is an
    # ICGx8DC, which drives its leaves in about 22 ps.
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            lappend sinks $iterm
        }
        set name [string map {\\ {} . _ [ _ ] _} [$gate getName]]
        set leaves [tree_leaves $sinks $gated_net $name]
        set cell ICGx8DC_ASAP7_75t_SL
        $gate swapMaster [[ord::get_db] findMaster $cell]
        lassign [tree_centre $leaves] x y
        set master [$gate getMaster]
        $gate setLocation [expr {int($x * $dbu - [$master getWidth] / 2)}] [expr {int($y * $dbu - [$master getHeight] / 2)}]
        lappend nodes [concat [tree_pin_location [$gate findITerm CLK]] [llength $leaves] [list [$gate findITerm CLK]]]
        puts [format "%s: %s, %d leaves" [$gate getName] $cell [llength $leaves]]
    }

    # branch buffers
    # Nodes are grouped by place, in groups no wider than a set span. A branch buffer stands on the way from the
    # middle of the core to its group, where the longer of the two halves, to the buffer and from it to the
    # group's furthest node, is shortest, and at least the set reach from the middle. Near groups are thus
    # reached over about as much wire as far ones, and no half is longer than about 110 um.
    set core [$block getCoreArea]
    set middle_x [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
    set middle_y [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
    set branches {}
    set groups [tree_merge_single [tree_split_wide [tree_bisect $nodes $::tree_branches] $::tree_branch_span]]
    set groups [tree_merge_single [tree_split_count $groups $::tree_branch_loads]]
    set index 0
    foreach group $groups {
        lassign [tree_centre $group] group_x group_y
        set distance [expr {abs($group_x - $middle_x) + abs($group_y - $middle_y)}]
        # the cut on the way that leaves the longer half shortest
        set best ""
        foreach share {0.3 0.35 0.4 0.45 0.5 0.55 0.6 0.65 0.7 0.75 0.8} {
            set x [expr {$middle_x + ($group_x - $middle_x) * $share}]
            set y [expr {$middle_y + ($group_y - $middle_y) * $share}]
            set half [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
            foreach item $group {
                set half [expr {max($half, abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y))}]
            }
            if {$best eq "" || $half < [lindex $best 0]} {
                set best [list $half $x $y]
            }
        }
        lassign $best half x y
        set reach [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$reach < $::tree_branch_reach} {
            if {$distance < 1.0} {
                set x [expr {$middle_x + $::tree_branch_reach}]
                set y $middle_y
            } else {
                set x [expr {$middle_x + ($group_x - $middle_x) * $::tree_branch_reach / $distance}]
                set y [expr {$middle_y + ($group_y - $middle_y) * $::tree_branch_reach / $distance}]
            }
        }
        set branch [tree_cell BUFx16f_ASAP7_75t_SL ${port_name}_branch_$index [list $x $y]]
        set net [[$branch findITerm Y] getNet]
        foreach item $group {
            set iterm [lindex $item 3]
            $iterm disconnect
            $iterm connect $net
        }
        lappend branches [list $x $y 1 [$branch findITerm A]]
        incr index

        # a node further than the node reach moves toward its branch buffer, by up to 40 um
        foreach item $group {
            set node [[lindex $item 3] getInst]
            lassign [$node getLocation] node_x node_y
            set node_x [expr {double($node_x) / $dbu}]
            set node_y [expr {double($node_y) / $dbu}]
            set hop [expr {abs($node_x - $x) + abs($node_y - $y)}]
            if {$hop <= $::tree_node_reach} continue
            set share [expr {min($hop - $::tree_node_reach, 40.0) / $hop}]
            $node setLocation [expr {int(($node_x + ($x - $node_x) * $share) * $dbu)}] \
                [expr {int(($node_y + ($y - $node_y) * $share) * $dbu)}]
        }
    }

    # centre buffers at the middle, two or three branches each, and the trunk to them from the west pin
    set upper_nets {}
    set centres {}
    set index 0
    foreach group [tree_bisect $branches [expr {max([llength $branches] / 2, 1)}]] {
        lassign [tree_centre $group] x y
        set x [expr {$middle_x + ($x > $middle_x ? 1.0 : -1.0) * (1 + $index % 3)}]
        set y [expr {$middle_y + ($y > $middle_y ? 1.0 : -1.0) * (1 + $index % 2)}]
        set centre [tree_cell BUFx24_ASAP7_75t_SL ${port_name}_centre_$index [list $x $y]]
        set net [[$centre findITerm Y] getNet]
        foreach item $group {
            set iterm [lindex $item 3]
            $iterm connect $net
            lappend upper_nets [[[$iterm getInst] findITerm Y] getNet]
        }
        lappend centres [list $x $y 1 [$centre findITerm A]]
        lappend upper_nets $net
        incr index
    }
    lassign [tree_pin_location [lindex [$port_net getBTerms] 0]] port_x port_y
    set root [tree_cell BUFx24_ASAP7_75t_SL ${port_name}_root [list [expr {$port_x + 2.0}] $port_y]]
    [$root findITerm A] connect $port_net
    set root_net [[$root findITerm Y] getNet]
    lappend upper_nets $root_net
    set index 0
    foreach group [tree_bisect $centres $::tree_trunks] {
        set location [list [expr {($port_x + $middle_x) / 2}] [expr {$middle_y + 1.0 * $index - 1.5}]]
        set trunk [tree_cell BUFx24_ASAP7_75t_SL ${port_name}_trunk_$index $location]
        [$trunk findITerm A] connect $root_net
        set net [[$trunk findITerm Y] getNet]
        foreach item $group {
            [lindex $item 3] connect $net
        }
        lappend upper_nets $net
        incr index
    }
    return [list $upper_nets $region_nets]
}



# late arrival at the slow corner of every register below a node (region buffer or clock gate) or a leaf
proc tree_sink_arrivals {inst} {
    set master [[$inst getMaster] getName]
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    set loads {}
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    set arrivals {}
    foreach iterm $loads {
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]] || [string match ICG* [[$load getMaster] getName]]} {
            set arrivals [concat $arrivals [tree_sink_arrivals $load]]
        } else {
            lappend arrivals [get_property [get_pins "[$load getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        }
    }
    return $arrivals
}

proc tree_mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max([llength $values], 1)}]
}

# cells of the tree by arrival on global routes
# After the balance, a cell whose loads see more than the slew limit at TT takes a larger cell, and port
# registers far from the mean take their clock from a nearer leaf whose registers arrive closer to it.
# Each level is resized in turn by the arrival of the registers below each cell against the mean of all
# registers, and timed again before the next: branch and region buffers by the mean of their registers, leaves
# and enable gates by their earliest and latest register. A cell later than the mean by more than the margin
# of its level takes the next larger cell, one as far ahead the next smaller. The RTL's gates keep their cell.
# The global routes are those of the tree as built, so they hold for the resized cells too.
proc tree_resize {insts mean margin by larger smaller} {
    set changed 0
    foreach inst $insts {
        set arrivals [tree_sink_arrivals $inst]
        if {$by eq "mean"} {
            set early [tree_mean $arrivals]
            set late $early
        } else {
            set early [tcl::mathfunc::min {*}$arrivals]
            set late [tcl::mathfunc::max {*}$arrivals]
        }
        set master [[$inst getMaster] getName]
        if {$late > $mean + $margin && [dict exists $larger $master]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
            incr changed
        } elseif {$early < $mean - $margin && [dict exists $smaller $master]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
            incr changed
        }
    }
    return $changed
}

proc balance_clock_tree {port_name node_margin leaf_margin} {
    set_propagated_clock [get_clocks $port_name]
    set block [ord::get_db_block]
    set branches {}
    set regions {}
    set leaves {}
    set gates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match ${port_name}_branch_* $name]} {
            lappend branches $inst
        } elseif {[string match ${port_name}_region_* $name] && ![string match *_leaf_* $name]} {
            lappend regions $inst
        } elseif {[string match *_leaf_* $name]} {
            lappend leaves $inst
        } elseif {[string match ICG* $master] && ![string match *u_gate.u_icg $name]} {
            lappend gates $inst
        }
    }
    set root [$block findInst ${port_name}_root]

    # Each level is balanced twice, so that the second pass corrects what the lower levels' first pass moved.
    set x {_ASAP7_75t_SL}
    # Branch buffers go down to BUFx12 where their registers are early, which slows the near branches instead
    # of loading the far ones' drivers further; the clock pin step below restores any edge that this costs. The
    # RTL's gates drive the leaves of their own registers and keep their cell.
    set branch_cells [list [list BUFx12$x BUFx16f$x BUFx16f$x BUFx24$x] [list BUFx24$x BUFx16f$x BUFx16f$x BUFx12$x]]
    set region_cells [list [list BUFx12$x BUFx16f$x BUFx16f$x BUFx24$x] [list BUFx24$x BUFx16f$x BUFx16f$x BUFx12$x]]
    set leaf_cells [list [list BUFx6f$x BUFx8$x BUFx8$x BUFx10$x BUFx10$x BUFx12$x] \
        [list BUFx12$x BUFx10$x BUFx10$x BUFx8$x BUFx8$x BUFx6f$x]]
    set gate_cells [list [list ICGx2$x ICGx4$x ICGx4$x ICGx5$x] [list ICGx5$x ICGx4$x ICGx4$x ICGx2$x]]
    set steps [list branch $branches $node_margin mean $branch_cells \
        region $regions $node_margin mean $region_cells \
        leaf $leaves $leaf_margin range $leaf_cells \
        "enable gate" $gates $leaf_margin range $gate_cells]
    foreach round {1 2} {
        foreach {level insts margin by cells} $steps {
            estimate_parasitics -global_routing
            set arrivals [tree_sink_arrivals $root]
            set mean [tree_mean $arrivals]
            set changed [tree_resize $insts $mean $margin $by {*}$cells]
            puts [format "%s, round %d: %d of %d cells resized, sinks %.1f to %.1f ps, mean %.1f ps" $level $round \
                $changed [llength $insts] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
        }
    }
    estimate_parasitics -global_routing
    set arrivals [tree_sink_arrivals $root]
    puts [format "balanced: sinks %.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [tree_mean $arrivals]]

    # clock pin edges
    # Sign-off holds every clock pin to 60 ps at the typical corner. A tree cell with a load over the slew
    # limit on the global routes takes the next larger cell of its level, before any timing aim.
    set larger [dict create]
    foreach cells [list [lindex $branch_cells 0] [lindex $region_cells 0] [lindex $leaf_cells 0] [lindex $gate_cells 0]] {
        dict for {from to} $cells {
            dict set larger $from $to
        }
    }
    foreach round {1 2} {
        set changed [tree_slew_repair $port_name $::tree_slew_limit $larger]
        puts [format "clock pin edges, round %d: %d cells resized" $round $changed]
        if {!$changed} break
        estimate_parasitics -global_routing
    }

    # port registers
    # Sign-off holds the registers on port paths to 30 ps of the mean arrival. One further than the port
    # window from it takes its clock from the leaf within the port reach whose registers arrive nearest the
    # mean, where that brings it nearer.
    estimate_parasitics -global_routing
    set moved [tree_port_registers $port_name $::tree_port_window $::tree_port_reach]
    estimate_parasitics -global_routing
    set arrivals [tree_sink_arrivals $root]
    puts [format "port registers: %d moved; sinks %.1f to %.1f ps, mean %.1f ps" $moved \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [tree_mean $arrivals]]
}

# registers on paths from the data and scan inputs and to the outputs, by instance name, as the own clock
# report counts them
proc tree_port_register_names {} {
    set names [dict create]
    foreach pin [get_fanout -from [get_ports {rx_data* trig_in* apb_* scan_in*}] -endpoints_only] {
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [get_property $pin direction] eq "input"} {
            dict set names [get_full_name $cell] 1
        }
    }
    return [dict keys $names]
}

proc tree_port_registers {port_name window reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [$block findInst ${port_name}_root]
    set mean [tree_mean [tree_sink_arrivals $root]]

    # free-running leaves, those on a region buffer, with the mean arrival of their registers
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match ${port_name}_region_*_leaf_* [$inst getName]]} continue
        set arrivals [tree_sink_arrivals $inst]
        if {![llength $arrivals]} continue
        lassign [tree_pin_location [$inst findITerm A]] x y
        lappend leaves [list $inst $x $y [tree_mean $arrivals]]
    }

    set moved 0
    foreach name [tree_port_register_names] {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match ${port_name}_region_*_leaf_* [$driver getName]]} continue
        set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        if {abs($arrival - $mean) <= $window} continue
        lassign [tree_pin_location $clock] x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf other leaf_x leaf_y leaf_mean
            if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
            if {$best eq "" || abs($leaf_mean - $mean) < abs([lindex $best 1] - $mean)} {
                set best [list $other $leaf_mean]
            }
        }
        if {$best eq "" || abs([lindex $best 1] - $mean) >= abs($arrival - $mean) - 2.0} {
            puts [format "port register %s at %+.1f ps from the mean keeps its leaf" $name [expr {$arrival - $mean}]]
            continue
        }
        $clock disconnect
        $clock connect [[[lindex $best 0] findITerm Y] getNet]
        puts [format "port register %s at %+.1f ps from the mean moves to %s (registers at %+.1f ps)" $name \
            [expr {$arrival - $mean}] [[lindex $best 0] getName] [expr {[lindex $best 1] - $mean}]]
        incr moved
    }
    return $moved
}

# the next larger cell for every tree cell (buffer or enable gate) that drives a clock pin over limit at the
# typical corner; returns the count of cells changed
proc tree_slew_repair {port_name limit larger} {
    set_max_transition -clock_path $limit [get_clocks $port_name]
    with_output_to_variable slews {report_check_types -max_slew -violators -scenes typical}
    set_max_transition -clock_path 100 [get_clocks $port_name]
    set drivers [dict create]
    foreach {line pin slew} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $slews] {
        set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
        if {![llength $object] || ![sta::is_clock $object]} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $object] -filter "direction == output"]
        if {![llength $driver]} continue
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $driver]]]]
        if {$inst ne "NULL" && ![string match *u_gate.u_icg [$inst getName]]} {
            dict set drivers $inst 1
        }
    }
    set changed 0
    foreach inst [dict keys $drivers] {
        set master [[$inst getMaster] getName]
        if {[dict exists $larger $master]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
            incr changed
        } else {
            puts "clock pin edge over $limit ps below [$inst getName], which is the largest cell of its level"
        }
    }
    return $changed
}

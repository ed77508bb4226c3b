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

# sinks and spans in microns
set tree_leaf_limit 48
set tree_leaf_span 60.0
set tree_regions 24
set tree_region_span 100.0
set tree_trunks 4
set tree_branches 16
set tree_branch_span 70.0
set tree_branch_reach 90.0
set tree_node_reach 50.0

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

proc build_clock_tree {port_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port_net [[$block findBTerm $port_name] getNet]

    # sinks on the port net: registers, and clock gates with their own registers
    set registers {}
    set gates {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        } else {
            lappend registers $iterm
        }
    }

    # region buffers over the free-running registers
    set items {}
    foreach iterm $registers {
        lappend items [concat [tree_pin_location $iterm] 1 [list $iterm]]
    }
    set nodes {}
    set region_nets {}
    set index 0
    foreach group [tree_split_wide [tree_bisect $items $::tree_regions] $::tree_region_span] {
        set region [tree_cell BUFx16f_ASAP7_75t_SL ${port_name}_region_$index [tree_centre $group]]
        set sinks [lmap item $group {lindex $item 3}]
        set leaves [tree_leaves $sinks [[$region findITerm Y] getNet] ${port_name}_region_$index]
        lappend nodes [concat [tree_centre $leaves] [llength $leaves] [list [$region findITerm A]]]
        lappend region_nets [[$region findITerm Y] getNet]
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
        if {[string match BUF* [[$load getMaster] getName]]} {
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

# node and leaf cells by estimated arrival
# The placement estimate spreads the arrivals about 1.5 times as wide as the routed layout, and the margins
# are in its picoseconds. A region buffer whose registers are clocked ahead of the mean of all nodes by more
# than the node margin becomes a BUFx12, one as far behind it a BUFx24. The gates keep their cell. A leaf
# whose last register is still later than the mean by the leaf margin then becomes a BUFx10, which is as fast
# as a BUFx12 at these loads and draws less.
proc balance_clock_tree {port_name node_margin leaf_margin} {
    estimate_parasitics -placement
    set_propagated_clock [get_clocks $port_name]
    set block [ord::get_db_block]

    set nodes {}
    set all {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match ${port_name}_region_* $name] && ![string match *_leaf_* $name]} {
            set arrivals [tree_sink_arrivals $inst]
            lappend nodes [list $inst [tree_mean $arrivals]]
            set all [concat $all $arrivals]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set all [concat $all [tree_sink_arrivals $inst]]
        }
    }
    set mean [tree_mean $all]
    foreach item $nodes {
        lassign $item inst arrival
        if {$arrival < $mean - $node_margin} {
            $inst swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
        } elseif {$arrival > $mean + $node_margin} {
            $inst swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
        } else {
            continue
        }
        puts [format "%s: %.1f ps against a mean of %.1f ps, now %s" [$inst getName] $arrival $mean \
            [[$inst getMaster] getName]]
    }
    detailed_placement

    estimate_parasitics -placement
    set all {}
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match *_leaf_* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx8_ASAP7_75t_SL"} {
            set arrivals [tree_sink_arrivals $inst]
            lappend leaves [list $inst [tcl::mathfunc::max {*}$arrivals]]
            set all [concat $all $arrivals]
        }
    }
    set mean [tree_mean $all]
    set faster 0
    foreach item $leaves {
        lassign $item inst latest
        if {$latest > $mean + $leaf_margin} {
            $inst swapMaster [[ord::get_db] findMaster BUFx10_ASAP7_75t_SL]
            incr faster
        }
    }
    puts [format "%d of %d leaves now BUFx10, mean arrival %.1f ps" $faster [llength $leaves] $mean]
    detailed_placement
}

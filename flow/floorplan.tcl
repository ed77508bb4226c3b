source [file dirname [info script]]/setup.tcl
set out $::env(OUT_DIR)

read_verilog $::env(NETLIST)
link_design jam_lane

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# synthesized areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The core is 1.5 times as wide as high at 52% utilization, in whole rows and sites. Areas are the cells'
# footprints, as placement counts them. The outline was fixed at RTL freeze from the netlist of that time
# (7,466.9 um2 of cells), and is kept for later netlists: register clock gating took 260 um2 of hold muxes out.
set utilization 0.52
set aspect 1.5
set frozen_cell_area 7466.9
set core_area [expr {($frozen_cell_area + $macro_area) / $utilization}]
set core_height [expr {0.27 * round(sqrt($core_area / $aspect) / 0.27)}]
set core_width [expr {0.054 * round($aspect * $core_height / 0.054)}]
set margin 2.16
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# rule SRAMs by rule index
set rule_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        regexp {^rule\\?\[([0-9]+)\\?\]} [$inst getName] -> index
        lappend rule_srams [list $index $inst]
    }
}
set rule_srams [lsort -integer -index 0 $rule_srams]
set rules [llength $rule_srams]
set sram_width [microns [[[lindex $rule_srams 0 1] getMaster] getWidth]]
set sram_height [microns [[[lindex $rule_srams 0 1] getMaster] getHeight]]

# two rows of rule SRAMs, the north row takes the odd one
set north_count [expr {($rules + 1) / 2}]
set south_count [expr {$rules / 2}]
set channel 22.032
set halo 2.0
set pair_width [expr {2 * $sram_width + $channel}]
set row_width [expr {($north_count / 2) * $pair_width + ($north_count % 2) * ($sram_width + $channel)}]
set band [expr {$core_height - 2 * $sram_height}]

# receive units take the west region, the insert, transmit and register units the east region with its two
# macros, each in proportion to its synthesized area
set west_units {u_rx_gearbox u_block_lock u_rs_decoder u_descrambler u_unpack}
set east_units {u_insert u_transmit u_apb_bridge u_regs}
set west_area 0.0
set east_area [expr {$macro_area - $rules * $sram_width * $sram_height}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit in $west_units} {
        set west_area [expr {$west_area + $area}]
    } elseif {$unit in $east_units} {
        set east_area [expr {$east_area + $area}]
    }
}

# Either region keeps at least 20 um, so its rows stay over the 14 um under which ASAP7 places no tap.
set free_width [expr {$core_width - $row_width}]
set region_min 20.0
set west_width [expr {$free_width * $west_area / ($west_area + $east_area)}]
set west_width [expr {min(max($west_width, $region_min), $free_width - $region_min)}]
set west_width [expr {0.054 * ceil($west_width / 0.054)}]
set rows_left [expr {$core_left + $west_width}]

# place the rule SRAMs
# In each pair the west SRAM is mirrored (MY) so that both pin edges face the shared channel, and pairs abut
# back to back. An odd SRAM at the east end of a row faces east into the east region. Both rows stand on
# multiples of 0.048 um, which puts every SRAM pin on an M4 track.
set north_y [expr {0.048 * floor(($core_top - $sram_height) / 0.048)}]
set south_y [expr {0.048 * ceil($core_bottom / 0.048)}]
set rule_channels {}
foreach {row first count y} [list north 0 $north_count $north_y south $north_count $south_count $south_y] {
    for {set slot 0} {$slot < $count} {incr slot} {
        lassign [lindex $rule_srams [expr {$first + $slot}]] index inst
        set pair [expr {$slot / 2}]
        set x [expr {$rows_left + $pair * $pair_width}]
        set channel_left [expr {$x + $sram_width}]
        dict lappend rule_channels "$row $pair $channel_left" $index
        if {$slot % 2 == 0} {
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
        } else {
            set x [expr {$channel_left + $channel}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        }
        $inst setPlacementStatus FIRM
    }
}

# east region macros
# The template SRAM and the slip FIFO stand with their backs to the east core edge and their pins facing the
# insert and transmit logic, the template SRAM north of the band's middle and the slip FIFO south of it.
set band_middle [expr {$core_bottom + $core_height / 2.0}]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni {fakeram_256x64 fakeregfile_64x64}} continue
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set x [expr {$core_right - $width}]
    if {$name eq "fakeram_256x64"} {
        set y [expr {0.048 * round(($band_middle + $halo) / 0.048)}]
    } else {
        set y [expr {0.048 * round(($band_middle - $halo - $height) / 0.048)}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# rows, end caps and taps
# tapcell cuts the rows 2 um from every macro. ASAP7 leaves a row piece under 14 um without taps, which the 22 um
# channels avoid.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# scan flops
# The swap makes new instances, so it comes before the constraints, whose exceptions name register pins.
source [file dirname [info script]]/scan_swap.tcl
read_sdc $::env(SDC)

# rule logic beside its SRAM
# Each channel holds the logic of its two rules, so the 128 read bits of every SRAM stay in the channel and only
# the proposals leave. The regions guide global placement, which keeps other cells out of them, so they end at
# the band, where the dword broadcast, the configuration bus and the merge tree run.
dict for {key indexes} $rule_channels {
    lassign $key row pair left
    set right [expr {$left + $channel}]
    set bottom [expr {$row eq "north" ? $north_y : $south_y}]
    set top [expr {$bottom + $sram_height}]
    set region [odb::dbRegion_create $block "rules_${row}_$pair"]
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region "rules_${row}_$pair"]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp {^rule\\?\[([0-9]+)\\?\]\.} [$inst getName] -> index] && $index in $indexes} {
            $group addInst $inst
        }
    }
}

# pins
# Signals use M4 and M5 at the edges. rx_data enters on the west edge with the clock at the band and the reset,
# tx_data leaves on the east edge, the triggers sit at the north ends of the north row's channels, and APB, pclk,
# preset_n and the scan ports share the south edge of the east region.
set east_left [expr {$rows_left + $row_width}]
set clock_y [expr {0.048 * round($band_middle / 0.048) + 0.012}]
place_pin -pin_name clk_core -layer M4 -location [list 0.0 $clock_y] -force_to_die_boundary
set_io_pin_constraint -pin_names {rx_data* rst_core_n} -region left:*
set_io_pin_constraint -pin_names {tx_data*} -region right:*
set triggers [concat [lmap bit {0 1 2 3 4 5 6 7} {format "trig_in\[%d\]" $bit}] \
                     [lmap bit {0 1 2 3 4 5 6 7} {format "trig_out\[%d\]" $bit}]]
set north_channels {}
dict for {key indexes} $rule_channels {
    if {[lindex $key 0] eq "north"} {
        lappend north_channels $key
    }
}
set north_channels [lsort -real -index 2 $north_channels]
set per_channel [expr {int(ceil(double([llength $triggers]) / [llength $north_channels]))}]
foreach key $north_channels {
    set left [lindex $key 2]
    set names [lrange $triggers 0 [expr {$per_channel - 1}]]
    set triggers [lrange $triggers $per_channel end]
    if {![llength $names]} break
    set_io_pin_constraint -pin_names $names -region "top:[expr {$left + 2}]-[expr {$left + $channel - 2}]"
}
set_io_pin_constraint -pin_names {apb_* pclk preset_n scan_* test_mode} \
    -region "bottom:[expr {$east_left + 2}]-[expr {$core_right - 2}]"
place_pins -hor_layers M4 -ver_layers M5

# trigger flops at their pins
# trig_in has 284 ps from its pin to the capture flop, so each trigger flop stands in the top rows of the
# channel under its pin, one row each, and global placement leaves it there. A flop is found through the
# few gates (reset, inverter) between it and its port.
proc trigger_flop {bterm} {
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    return $inst
                }
                foreach other [$inst getITerms] {
                    set onward [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$onward && [$other getNet] ne "NULL"} {
                        lappend next_nets [$other getNet]
                    }
                }
            }
        }
        set nets $next_nets
    }
    error "no flop within four cells of [$bterm getName]"
}
set top_row [expr {$core_bottom + 0.27 * (round($core_height / 0.27) - 1)}]
set rows_used {}
foreach bterm [$block getBTerms] {
    if {![string match trig_* [$bterm getName]]} continue
    set pin_x [expr {[[$bterm getBBox] xCenter] / double($dbu)}]
    set column ""
    dict for {key indexes} $rule_channels {
        lassign $key row pair left
        if {$row eq "north" && $pin_x >= $left && $pin_x <= $left + $channel} {
            set column $key
        }
    }
    if {$column eq ""} {
        error "trigger pin [$bterm getName] lies above no rule channel"
    }
    dict incr rows_used $column
    set left [lindex $column 2]
    set x [expr {0.054 * round(min(max($pin_x, $left + $halo + 1.0), $left + $channel - $halo - 2.5) / 0.054)}]
    set y [expr {$top_row - 0.27 * ([dict get $rows_used $column] - 1)}]
    set flop [trigger_flop $bterm]
    set orient ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x * $dbu && $x * $dbu < [$box xMax] && abs([$box yMin] - $y * $dbu) < 1} {
            set orient [$row getOrient]
        }
    }
    if {$orient eq ""} {
        error "no row under [$bterm getName] at $x $y"
    }
    $flop setOrient $orient
    $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $flop setPlacementStatus FIRM
}

# power grid
source [file dirname [info script]]/pdn.tcl

# floorplan checks
source [file dirname [info script]]/floorplan_checks.tcl

# record
set report [open $out/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "band_um %.3f" $band]
puts $report [format "west_area_um2 %.1f" $west_area]
puts $report [format "east_area_um2 %.1f" $east_area]
puts $report [format "west_um %.3f" $west_width]
puts $report [format "rule_rows_um %.3f %.3f" $rows_left $east_left]
close $report

write_db $out/jam_lane.odb
write_def $out/jam_lane.def

# worst slack for each corner, negative sums, pins over the ECO revision's 80 ps, cell area and utilization
proc timing_report {file} {
    set report [open $file w]
    foreach corner $::corners {
        foreach {kind delay} {setup max hold min} {
            with_output_to_variable text {report_checks -path_delay $delay -scene $corner -format end -group_path_count 1}
            set worst ""
            foreach {match slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            puts $report [format "%s_%s_wns_ps %s" $kind $corner $worst]
        }
    }
    set_max_transition 80 [current_design]
    with_output_to_variable slews_80 {report_check_types -max_slew -violators}
    set_max_transition 100 [current_design]
    puts $report [format "pins_over_80ps %d" [regexp -all -line {VIOLATED} $slews_80]]
    puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $report [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
            set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] * 1e-6}]
        }
    }
    puts $report [format "cell_area_um2 %.1f" $cell_area]
    puts $report [format "utilization %.4f" [rsz::utilization]]
    close $report
    puts [exec cat $file]
}

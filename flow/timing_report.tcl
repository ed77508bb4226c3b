# worst slack and negative sum for each corner, with cell area and utilization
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
    puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $report [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match FILLER* [$master getName]]} {
            set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] * 1e-6}]
        }
    }
    puts $report [format "cell_area_um2 %.1f" $cell_area]
    puts $report [format "utilization %.4f" [rsz::utilization]]
    close $report
    puts [exec cat $file]
}

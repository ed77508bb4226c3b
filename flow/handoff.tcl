source [file dirname [info script]]/setup.tcl
set out $::env(OUT_DIR)
set view $::env(VIEW)

read_db $::env(ROUTE_DB)
set ::clock_tree_built 1

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $out/jam_lane.lef
    }
    sdc {
        # port budgets keep the reference clock pin that the mean arrival picks on the extracted tree
        read_spef $::env(SPEF)
        read_sdc $::env(SDC)
        read_spef $::env(SPEF)
        write_sdc -no_timestamp $out/[file rootname [file tail $::env(SDC)]].sdc
    }
    reports {
        # setup and hold by path group on the extracted parasitics, then the worst paths of each group
        read_spef $::env(SPEF)
        read_sdc $::env(SDC)
        read_spef $::env(SPEF)
        set report [open $out/$::env(REPORT_NAME) w]
        puts $report "mode $::env(MODE), corner $corners, parasitics [file tail $::env(SPEF)]"
        puts $report ""
        puts $report [format "%-16s %-6s %10s %10s %12s %12s" group check endpoints violating worst_ps tns_ps]
        foreach group [sta::path_group_names] {
            foreach {check delay} {setup max hold min} {
                with_output_to_variable text {
                    report_checks -path_delay $delay -path_group [list $group] -format end \
                        -group_path_count 1000000 -endpoint_path_count 1
                }
                set slacks [regexp -all -inline {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text]
                if {[llength $slacks] == 0} continue
                set worst ""
                set total 0.0
                set violating 0
                set endpoints 0
                foreach {match slack} $slacks {
                    incr endpoints
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                    if {$slack < 0} {
                        incr violating
                        set total [expr {$total + $slack}]
                    }
                }
                puts $report [format "%-16s %-6s %10d %10d %12.1f %12.1f" [string map {" " _} $group] $check \
                    $endpoints $violating $worst $total]
            }
        }

        # rule SRAM write data pins: two cycles in func mode, single-cycle paths in shift mode
        set write_data [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] \
            -filter "lib_pin_name =~ wd_in*"]
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text {
                report_checks -path_delay $delay -to $write_data -format end -group_path_count 1000000 \
                    -endpoint_path_count 1
            }
            set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {set slack}]
            if {[llength $slacks] != [llength $write_data]} {
                error "[llength $slacks] of [llength $write_data] rule SRAM write data pins timed for $check"
            }
            puts $report [format "%-16s %-6s %10d %10d %12.1f" rule_write_data $check [llength $slacks] \
                [llength [lsearch -all -inline -regexp $slacks {^-}]] [tcl::mathfunc::min {*}$slacks]]
        }

        puts $report ""
        foreach delay {max min} {
            with_output_to_variable paths {
                report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded \
                    -fields {slew cap fanout} -digits 1
            }
            puts $report $paths
        }
        close $report
    }
    timing {
        # The timing view is written from the constraints without the port drivers, which it would
        # otherwise count into every arc. Constraint files that the SDC sources from its own folder are
        # taken in line. One corner is loaded, so the fast view keeps fast delays.
        proc constraint_lines {path} {
            set source [open $path]
            set text [read $source]
            close $source
            set lines {}
            foreach line [split $text "\n"] {
                if {[string match "set_driving_cell *" $line]} continue
                if {[regexp {^source \[file dirname \[info script\]\]/(\S+)$} $line all name]} {
                    lappend lines {*}[constraint_lines [file join [file dirname $path] $name]]
                    continue
                }
                lappend lines $line
            }
            return $lines
        }
        set filtered [open $out/timing_view.sdc w]
        puts $filtered [join [constraint_lines $::env(SDC)] "\n"]
        close $filtered
        read_spef $::env(SPEF)
        read_sdc $out/timing_view.sdc
        read_spef $::env(SPEF)
        write_timing_model -library_name jam_lane_$corners $out/jam_lane_$corners.lib
    }
}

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
        # port budgets come out as numbers from the routed tree's mean arrival
        read_sdc $::env(SDC)
        read_spef $::env(SPEF)
        write_sdc -no_timestamp $out/[file rootname [file tail $::env(SDC)]].sdc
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
        read_sdc $out/timing_view.sdc
        read_spef $::env(SPEF)
        write_timing_model -library_name jam_lane_$corners $out/jam_lane_$corners.lib
    }
}

source [file dirname [info script]]/setup.tcl

# settings of the layout tool
if {[info exists ::env(CONSTRAINTS_RUN_TCL)]} {
    source $::env(CONSTRAINTS_RUN_TCL)
}

# The floorplan after the scan swap, so that the constraints meet the cells that placement times.
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC)

# every endpoint constrained, every port delayed, no loop or second clock
with_output_to_variable findings {check_setup -verbose}
if {[string trim $findings] ne ""} {
    puts $findings
    error "$::env(SDC) leaves the design partly untimed"
}
puts "$::env(SDC): check_setup is clean"

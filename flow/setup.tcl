set platform $::env(FLOW_HOME)/platforms/asap7
set macro_cells {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

set_thread_count $::env(THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
}

# timing corners
# Floorplan and placement time the slow corner alone. Later stages set CORNERS to "slow fast", so that hold is
# repaired where it is tightest. The SRAM views are typical only and serve both corners.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
    foreach macro $macro_cells {
        read_liberty {*}$scene $platform/lib/NLDM/$macro.lib
    }
}

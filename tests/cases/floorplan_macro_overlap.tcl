# the slip FIFO moved onto the template SRAM
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set target [$inst getLocation]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        $inst setPlacementStatus PLACED
        $inst setLocation {*}$target
    }
}

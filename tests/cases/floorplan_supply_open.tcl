# one rule SRAM loses its ground
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        [$inst findITerm VSS] disconnect
        break
    }
}

# expect: takes its test enable from another net than scan_en
# one clock gate from synthesis loses its test enable
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_gate.u_icg [$inst getName]]} {
        set test_enable [$inst findITerm SE]
        $test_enable disconnect
        $test_enable connect [odb::dbNet_create $block planted_open_test_enable]
        break
    }
}

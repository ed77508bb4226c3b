# expect: takes its test enable from another net than scan_en
# one clock gate from synthesis takes scan_en through an inverter
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_gate.u_icg [$inst getName]]} {
        set test_enable [$inst findITerm SE]
        set source [$test_enable getNet]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] planted_inverter]
        set inverted [odb::dbNet_create $block planted_inverted_test_enable]
        [$inverter findITerm A] connect $source
        [$inverter findITerm Y] connect $inverted
        $test_enable disconnect
        $test_enable connect $inverted
        break
    }
}

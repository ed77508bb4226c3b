# expect: which is no register
# the gated clock of a clock gate from synthesis also reaches a logic input
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_gate.u_icg [$inst getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        break
    }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] planted_buffer]
[$buffer findITerm A] connect $gated

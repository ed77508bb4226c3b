# expect: is clocked from
# a clock gate from synthesis moved behind one of the RTL's gates
set block [ord::get_db_block]
set rtl_gate ""
set enable_gate ""
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match *u_gate.u_icg [$inst getName]]} {
        if {$rtl_gate eq ""} { set rtl_gate $inst }
    } elseif {$enable_gate eq ""} {
        set enable_gate $inst
    }
}
set clock [$enable_gate findITerm CLK]
$clock disconnect
$clock connect [[$rtl_gate findITerm GCLK] getNet]

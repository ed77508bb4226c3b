set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops and their scan twins of the same size and threshold
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
        lappend flops [list $inst SDFHx${size}_ASAP7_75t_$vt]
    }
}

# The two masters differ in their pins, so each flop is made anew under its own name.
foreach flop $flops {
    lassign $flop inst scan_master
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $term] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable

    # SI takes the flop's own QN, which keeps the netlist legal until the chains are stitched by location
    # after the first global placement. That step reconnects every SI.
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_loop"]
        [$inst findITerm QN] connect $output
    }
    [$inst findITerm SI] connect $output
}
puts "scan flops: [llength $flops]"

# test enable of the clock gates
# Synthesis ties the test enable of the gates that it puts on register enables low. Every gate takes scan_en,
# as the RTL's own gates do, so that it passes every edge while the chains shift.
set tied {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL" && [lsearch -exact $tied $net] < 0} {
        lappend tied $net
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}
foreach net $tied {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}
puts "clock gates moved to scan_en: $gates"

# no plain flop or latch may remain
# The reset synchronizers' first two stages clear asynchronously and stay off the chains.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFASRHQN} $master] && [regexp {^u_(core|apb)_reset\.} [$inst getName]]} continue
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "[$inst getName] is a $master, which has no scan twin"
    }
}

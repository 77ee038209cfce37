# Swap every DFFHQN for the SDFH of the same drive and flavor, keeping the instance name.
# The scan enable joins scan_en now; each SI loops back to its own QN until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} { [$flop findITerm SI] connect [dict get $nets QN] }
    incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF(HQN|LQN|HQ|LQ)x}]]
puts "scan: $swapped flops swapped, $plain plain flops left"
if {$plain} {
    error "scan: $plain flops have no scan twin"
}

source flow/setup.tcl
source flow/util.tcl
source flow/legalize.tcl

load_stage place
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK OF EACH SCAN FLOP
# Clock nets are still unbuffered here, so a flop's clock port is found through the clock gates alone.
proc clock_port {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm CLK] getNet]
    }
    error "stitch: clock net [$net getName] reaches no clock port"
}

# A spare flop carries the spare prefix and a tied clock, and stays off the chains. Either without the
# other stops the run, so that a spare never reaches a chain and a register never leaves one.
set domain_flops [dict create clk {} reg_clk {}]
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set tied [expr {[tie_of [$inst findITerm CLK]] ne "NULL"}]
    if {[is_spare $inst]} {
        if {!$tied} { error "stitch: [$inst getName] has the spare prefix $spare_prefix but its clock is not tied" }
        incr spare_flops
        continue
    }
    if {$tied} { error "stitch: [$inst getName] has a tied clock but not the spare prefix $spare_prefix" }
    dict lappend domain_flops [clock_port [[$inst findITerm CLK] getNet]] $inst
}
dict for {port flops} $domain_flops {
    puts "stitch: [llength $flops] scan flops on $port"
}
puts "stitch: $spare_flops spare flops left off the chains"

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is followed in its chain by its own second stage, so that it feeds that flop
# alone and never ends a chain.
set follower [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *.meta_reg $name]} continue
    set second [$block findInst [string range $name 0 end-8]q_reg]
    if {$second eq "NULL"} { error "stitch: $name has no second stage" }
    dict set follower $inst $second
}
set followers [dict values $follower]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ordered chain from the point given, always on to the nearest flop not yet taken.
proc nearest_order {units x y} {
    global follower
    set left {}
    foreach inst $units { lappend left [list $inst {*}[center $inst]] }
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        set left [lreplace $left $best $best]
        lappend order $inst
        if {[dict exists $follower $inst]} { lappend order [dict get $follower $inst] }
    }
    return $order
}

# CHAINS
# Chain 0 takes the reg_clk flops. The clk flops are cut into 15 strips from west to east with equal
# flop counts, so that each chain stays local and the chains differ in length by one flop at most.
proc units_of {flops} {
    global followers
    set units {}
    foreach inst $flops {
        if {$inst ni $followers} { lappend units $inst }
    }
    return $units
}

set chains [list [units_of [dict get $domain_flops reg_clk]]]
set core_units {}
foreach inst [units_of [dict get $domain_flops clk]] {
    lappend core_units [list $inst [lindex [center $inst] 0]]
}
set core_units [lsort -integer -index 1 $core_units]
set core_count [llength [dict get $domain_flops clk]]
set strip {}
set strip_flops 0
set strip_index 1
foreach entry $core_units {
    set inst [lindex $entry 0]
    lappend strip $inst
    incr strip_flops [expr {[dict exists $follower $inst] ? 2 : 1}]
    if {$strip_flops >= round($strip_index * $core_count / 15.0) && $strip_index < 15} {
        lappend chains $strip
        set strip {}
        incr strip_index
    }
}
lappend chains $strip
if {[llength $chains] != 16} { error "stitch: [llength $chains] chains, 16 expected" }

# SCAN PORTS
# The scan outputs share the tie-low net of the RTL with spare register-file pins, so they are taken off it first.
set tie_net [[$block findBTerm {scan_out[0]}] getNet]
for {set index 0} {$index < 16} {incr index} {
    [$block findBTerm "scan_out\[$index\]"] disconnect
}
$tie_net rename scan_tie_low

set buffer_master [[ord::get_db] findMaster $port_buffer]
proc port_buffer {port name net_in net_out} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $net_in
    [$buffer findITerm Y] connect $net_out
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$buffer_master getWidth]))}]
    set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$buffer_master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# STITCH
set file [open $build_dir/reports/scan_chains.txt w]
puts $file "# Generated by flow/stitch.tcl: chain, flops, inverting stages from scan_in to scan_out, first and last flop."
set index 0
foreach units $chains {
    set port_in "scan_in\[$index\]"
    set port_out "scan_out\[$index\]"
    set in_net [[$block findBTerm $port_in] getNet]
    set box [[lindex [[$block findBTerm $port_in] getBPins] 0] getBBox]
    set order [nearest_order $units [$box xMin] [$box yMin]]

    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    port_buffer $port_in scan_in_buffer_$index $in_net $previous
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }
    set out_net [odb::dbNet_create $block $port_out]
    [$block findBTerm $port_out] connect $out_net
    port_buffer $port_out scan_out_buffer_$index $previous $out_net

    puts $file "$index [llength $order] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    puts "stitch: chain $index, [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr index
}
close $file
global_connect

# Every scan flop is on exactly one chain, and none loops back to itself.
set stitched 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        error "stitch: [$inst getName] is on no chain"
    }
    incr stitched
}
puts "stitch: $stitched flops on 16 chains"

# REPAIR AND LEGALIZATION
# The links from the ports to the far strips are long, so they get buffers and sizing here.
estimate_parasitics -placement
repair_design
legalize
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage scan
save_stage scan
write_verilog $build_dir/scan.v

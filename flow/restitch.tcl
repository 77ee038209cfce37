# SCAN REORDER BY CLOCK LEAF
# A scan link between two leaves of the tree carries their skew, and most such links needed a hold buffer.
# Each chain keeps its flops, its ends and its synchronizer pairs, and its middle is walked again so that
# the flops of a leaf follow one another. A change of leaf costs 50 um of distance, more than all but the
# widest leaves span (9 um is typical), so a leaf is left once its flops in the chain are used up.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_penalty [expr {50 * $dbu}]

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_link_buffer {inst} {
    return [expr {[string match BUF* [[$inst getMaster] getName]] && ![string match scan_out_buffer_* [$inst getName]]}]
}

# SI pins and the scan output buffer reached from a net, also through buffers that repair put on long links
proc link_loads {net} {
    set pins {}
    set end NULL
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend pins $iterm
            } elseif {[string match scan_out_buffer_* [$inst getName]]} {
                set end $inst
            } elseif {[is_link_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    return [list $pins $end]
}

proc trace_chain {index} {
    global block
    set start [$block findInst scan_in_buffer_$index]
    if {$start eq "NULL"} { error "restitch: scan_in_buffer_$index is missing" }
    set net [[$start findITerm Y] getNet]
    set order {}
    set seen [dict create]
    while {1} {
        lassign [link_loads $net] pins end
        if {[llength $pins] > 1} { error "restitch: chain $index, net [$net getName] reaches [llength $pins] SI pins" }
        if {[llength $pins] == 1} {
            if {$end ne "NULL"} { error "restitch: chain $index, net [$net getName] reaches an SI pin and [$end getName]" }
            set flop [[lindex $pins 0] getInst]
            if {[is_spare $flop]} { error "restitch: chain $index holds [$flop getName], which has the spare prefix $::spare_prefix" }
            if {[dict exists $seen $flop]} { error "restitch: chain $index loops at [$flop getName]" }
            dict set seen $flop 1
            lappend order $flop
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} { error "restitch: [$flop getName] has no QN net" }
            continue
        }
        if {$end eq "NULL"} { error "restitch: chain $index, net [$net getName] reaches no SI pin and no scan output" }
        set port [[[$end findITerm Y] getNet] getBTerms]
        if {[llength $port] != 1 || [[lindex $port 0] getName] ne "scan_out\[$index\]"} {
            error "restitch: chain $index ends at [$end getName], which does not drive scan_out\[$index\]"
        }
        return $order
    }
}

proc leaf_of {flop} {
    return [[$flop findITerm CLK] getNet]
}

proc leaf_changes {order} {
    set changes 0
    set previous [leaf_of [lindex $order 0]]
    foreach flop [lrange $order 1 end] {
        set leaf [leaf_of $flop]
        if {$leaf ne $previous} { incr changes }
        set previous $leaf
    }
    return $changes
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc second_stage {flop} {
    global block
    set name [$flop getName]
    if {![string match *.meta_reg $name]} { return NULL }
    set second [$block findInst [string range $name 0 end-8]q_reg]
    if {$second eq "NULL"} { error "restitch: $name has no second stage" }
    return $second
}

# Units of a chain in order: a synchronizer pair is one unit, entered at its first stage.
proc chain_units {index order} {
    set units {}
    for {set position 0} {$position < [llength $order]} {incr position} {
        set flop [lindex $order $position]
        set second [second_stage $flop]
        if {$second eq "NULL"} {
            lappend units [list $flop]
            continue
        }
        if {[lindex $order $position+1] ne $second} {
            error "restitch: chain $index, [$flop getName] is not followed by its second stage"
        }
        lappend units [list $flop $second]
        incr position
    }
    return $units
}

proc check_chain {index order expected} {
    set count [llength $order]
    set first [[lindex $order 0] getName]
    set last [[lindex $order end] getName]
    if {$count != [dict get $expected count] || $first ne [dict get $expected first] || $last ne [dict get $expected last]} {
        error "restitch: chain $index has $count flops from $first to $last, scan_chains.txt says\
            [dict get $expected count] from [dict get $expected first] to [dict get $expected last]"
    }
    if {[second_stage [lindex $order end]] ne "NULL"} { error "restitch: chain $index ends on $last" }
    chain_units $index $order
}

# CHAINS AS STITCHED
set expected_chains [dict create]
set file [open $build_dir/reports/scan_chains.txt r]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [split [string trim $line] " "]
    if {[llength $fields] != 5} { error "restitch: unparsed line in scan_chains.txt: $line" }
    lassign $fields index count inverting first last
    dict set expected_chains $index [dict create count $count first $first last $last]
}
close $file
if {[dict size $expected_chains] != 16} { error "restitch: scan_chains.txt lists [dict size $expected_chains] chains, 16 expected" }

set chain_orders [dict create]
set chain_flops 0
set changes_before 0
foreach index [lsort -integer [dict keys $expected_chains]] {
    set order [trace_chain $index]
    check_chain $index $order [dict get $expected_chains $index]
    dict set chain_orders $index $order
    incr chain_flops [llength $order]
    incr changes_before [leaf_changes $order]
}
# Spare flops stay off the chains, so a scan flop without the prefix that is on none stops the run.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[is_spare $inst]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
if {$scan_flops != $chain_flops} {
    error "restitch: $chain_flops flops on chains, $scan_flops scan flops in the design besides $spare_flops spare flops"
}

# LEAF ARRIVALS
# A shift link's hold at FF depends on the two flops' arrivals and on how much of their clock paths they share:
# the timer derates each side's own part by 5% (late at the capture, early at the launch, constraints, section
# derates) and takes the pessimism off the shared part. A link's slack is estimated as
#   link_base_ps + (launch - capture) - 5% of (launch + capture) + 10% of the arrival at the last shared node,
# all at FF. On trial M7's tree-stage database with its hold cells taken out, this fitted the 852 links that
# missed hold with link_base_ps = 14.4 ps (standard deviation 3.9 ps); most of them joined a gated and a free
# leaf, or the leaves of two clock gates, whose clock paths share only the trunk or the top of the gate tree.
# A move to another leaf costs link_um_per_ps for each ps by which the estimate falls short of link_need_ps,
# the repair's 10 ps of hold margin and 2 ps more. With the earlier rule, which counted only how much later the
# next leaf is, 836 shift links took a hold cell at the tree in trial M7; with this one, 349 (trial T2).
set link_base_ps 14.0
set link_need_ps 12.0
set link_um_per_ps 5.0
set leaf_fast [dict create]
sta::worst_slack_cmd max
set fast_times [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![is_scan_flop $inst]} continue
    dict lappend fast_times [leaf_of $inst] [expr {[dict get $corners fast] * 1e12}]
}
dict for {net times} $fast_times {
    dict set leaf_fast $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc fast_arrival_at {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    if {![dict exists $times clk fast]} { error "restitch: no clk arrival at FF on $name" }
    return [expr {[dict get $times clk fast] * 1e12}]
}

# Each leaf's tree nodes from its driver up to the clock port, and each node's arrival at FF. A leaf that the
# port drives, as before the tree is built, has none and shares nothing.
set leaf_path [dict create]
set node_fast [dict create]
dict for {net time} $leaf_fast {
    set path {}
    set node $net
    while {$node ne "NULL"} {
        set driver [clock_driver $node]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![dict exists $node_fast $inst]} { dict set node_fast $inst [fast_arrival_at $driver] }
        lappend path $inst
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set node [$input getNet]
    }
    dict set leaf_path $net $path
}

set link_costs [dict create]
proc link_estimate {from to} {
    global leaf_fast leaf_path node_fast link_base_ps
    set shared 0.0
    set to_path [dict get $leaf_path $to]
    foreach inst [dict get $leaf_path $from] {
        if {[lsearch -exact $to_path $inst] >= 0} {
            set shared [dict get $node_fast $inst]
            break
        }
    }
    set launch [dict get $leaf_fast $from]
    set capture [dict get $leaf_fast $to]
    return [expr {$link_base_ps + $launch - $capture - 0.05 * ($launch + $capture) + 0.1 * $shared}]
}

proc later_cost {from to} {
    global leaf_fast link_costs link_need_ps link_um_per_ps dbu
    if {![dict exists $leaf_fast $from] || ![dict exists $leaf_fast $to]} { return 0 }
    set key "$from $to"
    if {![dict exists $link_costs $key]} {
        dict set link_costs $key [expr {max(0.0, $link_need_ps - [link_estimate $from $to]) * $link_um_per_ps * $dbu}]
    }
    return [dict get $link_costs $key]
}

# NEW ORDER
# Nearest neighbour from the first unit. A unit is entered at its first flop and left at its last, and a
# move costs its distance plus the penalty when the leaf changes, and more when the link's hold estimate is short.
proc walk_units {units} {
    global leaf_penalty
    set first [lindex $units 0]
    set last [lindex $units end]
    set left {}
    foreach unit [lrange $units 1 end-1] {
        lappend left [list $unit {*}[center [lindex $unit 0]] [leaf_of [lindex $unit 0]]]
    }
    lassign [center [lindex $first end]] x y
    set leaf [leaf_of [lindex $first end]]
    set walked [list $first]
    while {[llength $left]} {
        set best 0
        set best_cost inf
        set position 0
        foreach entry $left {
            lassign $entry unit unit_x unit_y unit_leaf
            set cost [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
            if {$unit_leaf ne $leaf} { set cost [expr {$cost + $leaf_penalty + [later_cost $leaf $unit_leaf]}] }
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $position
            }
            incr position
        }
        set unit [lindex $left $best 0]
        set left [lreplace $left $best $best]
        lappend walked $unit
        lassign [center [lindex $unit end]] x y
        set leaf [leaf_of [lindex $unit end]]
    }
    if {[llength $units] > 1} { lappend walked $last }
    return [concat {*}$walked]
}

# REWIRING
# Only SI pins whose predecessor changes are moved, straight onto the new predecessor's QN net. A repair
# buffer left without loads on an old link is removed.
set moved 0
set removed 0
set new_orders [dict create]
dict for {index order} $chain_orders {
    set new_order [walk_units [chain_units $index $order]]
    dict set new_orders $index $new_order
    set old_previous [dict create]
    for {set position 1} {$position < [llength $order]} {incr position} {
        dict set old_previous [lindex $order $position] [lindex $order $position-1]
    }
    for {set position 1} {$position < [llength $new_order]} {incr position} {
        set flop [lindex $new_order $position]
        set previous [lindex $new_order $position-1]
        if {[dict get $old_previous $flop] eq $previous} continue
        set si [$flop findITerm SI]
        set old_net [$si getNet]
        $si disconnect
        $si connect [[$previous findITerm QN] getNet]
        incr moved
        set net $old_net
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set driver NULL
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
            }
            if {$loads || $driver eq "NULL" || ![is_link_buffer $driver]} break
            set input_net [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            set net $input_net
        }
    }
}

# CHECK
# Every chain is traced again and must match the order just wired.
set changes_after 0
set short_links 0
dict for {index new_order} $new_orders {
    set order [trace_chain $index]
    check_chain $index $order [dict get $expected_chains $index]
    if {$order ne $new_order} { error "restitch: chain $index traces differently from the order wired" }
    if {[lsort [dict get $chain_orders $index]] ne [lsort $order]} { error "restitch: chain $index changed its flops" }
    incr changes_after [leaf_changes $order]
    for {set position 1} {$position < [llength $order]} {incr position} {
        set from [leaf_of [lindex $order $position-1]]
        set to [leaf_of [lindex $order $position]]
        if {$from ne $to && [later_cost $from $to] > 0} { incr short_links }
    }
}
puts "restitch: [dict size $new_orders] chains, $chain_flops flops, leaf changes before $changes_before after $changes_after,\
    $moved SI pins moved, $removed link buffers removed, $short_links leaf changes estimated short of ${link_need_ps} ps of hold"

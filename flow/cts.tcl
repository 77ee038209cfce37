source flow/setup.tcl
source flow/util.tcl
source flow/legalize.tcl
source flow/corners.tcl

load_corners scan
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# CLOCK GATE SPLITTING
# A gate of a whole 512-bit bank sits at the root of a deep subtree, so it is clocked about 300 ps ahead of its
# registers and its enable loses that time. Each gate is split by location into copies that drive at most
# 32 registers, each placed among its own, so that a gate is clocked little ahead of its registers and the
# gated subtrees stay shallow enough to balance against the free ones.
#
# A copy's registers must also lie close together. Split by count alone, one copy of the ingress look gate
# drove registers 100 um apart, and its last tree net reached 97 ps of slew at TT on the routed layout against
# the 60 ps limit; over every leaf net of that layout, those longer than about 60 um from their driver were the
# ones over 55 ps. A group is therefore split again while it spans more than gate_span_max_um in x or y.
set gate_sinks_max 32
set gate_span_max_um 40.0
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]

proc split_by_location {sinks limit {span_max_um inf}} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    if {[llength $sinks] <= $limit && ([llength $sinks] < 2 || max($x_span, $y_span) <= $span_max_um * $dbu)} {
        return [list $sinks]
    }
    set axis 2
    if {$x_span >= $y_span} {
        set axis 1
    }
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span_max_um] \
        [split_by_location [lrange $sorted $half end] $limit $span_max_um]]
}

set gates_before 0
set gates_after 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    incr gates_before
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    $gate swapMaster $gate_master
    set index 0
    foreach group [split_by_location $sinks $gate_sinks_max $gate_span_max_um] {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $gate_master [$gate getName]_split$index]
            set copy_net [odb::dbNet_create $block [$net getName]_split$index]
            $copy_net setSigType [$net getSigType]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $copy_net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
        set xs [lmap sink $group { lindex $sink 1 }]
        set ys [lmap sink $group { lindex $sink 2 }]
        $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $copy setPlacementStatus PLACED
        incr index
        incr gates_after
    }
}
puts "cts: $gates_before clock gates split into $gates_after"
legalize

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers. Their
# clock pins leave the net for the build and are fed from the register tree once it is balanced.
set macro_clocks {}
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set nearest NULL
        set nearest_distance inf
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {![string match SDFH* [[$flop getMaster] getName]]} continue
            set box [$flop getBBox]
            set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $flop
                set nearest_distance $distance
            }
        }
        if {$nearest eq "NULL"} { error "cts: [$inst getName]/[[$iterm getMTerm] getName] has no register on [$net getName]" }
        lappend macro_clocks $iterm $nearest
        $iterm disconnect
    }
}

# CLOCK TREE
# Sinks are clustered by count and diameter rather than by the buffer's load limit, which gave leaves of
# about 8 registers within 5 um. The builder's dummy loads (930 inverters in release 1.0) are left out,
# since the balancing below does their work.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
    -dont_use_dummy_load -repair_clock_nets

legalize

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_tree

proc leaf_driver {iterm} {
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} { return [$load getInst] }
    }
    return NULL
}

proc clock_input {inst} {
    return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]}]
}

# Registers of each leaf buffer
proc register_leaves {} {
    set leaves [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] eq "NULL"} continue
        set driver [leaf_driver $iterm]
        if {$driver ne "NULL"} { dict lappend leaves $driver $iterm }
    }
    return $leaves
}

# LEAF DRIVERS
# Every tree buffer that drives registers only takes the smallest master that keeps the slew at its
# registers within leaf_slew_max_ps at SS. All start at the smallest, and those over the limit step up
# one size a round. The limit leaves room for the 60 ps limit at TT after routing and the kit update
# (specification, section Clock tree).
set leaf_masters {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set leaf_slew_max_ps 40.0

set leaves [register_leaves]
set sized {}
dict for {driver iterms} $leaves {
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set output [$driver findITerm Y]
    set registers_only 1
    foreach load [[$output getNet] getITerms] {
        if {$load ne $output && ![is_register_clock $load]} { set registers_only 0 }
    }
    if {$registers_only} { lappend sized $driver }
}
set size_index [dict create]
foreach driver $sized {
    dict set size_index $driver 0
    $driver swapMaster [[ord::get_db] findMaster [lindex $leaf_masters 0]]
}
for {set round 0} {$round < [llength $leaf_masters]} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set stepped 0
    foreach driver $sized {
        set index [dict get $size_index $driver]
        if {$index == [llength $leaf_masters] - 1} continue
        set slew 0.0
        foreach iterm [dict get $leaves $driver] {
            set slew [expr {max($slew, [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max])}]
        }
        if {$slew <= $leaf_slew_max_ps} continue
        incr index
        dict set size_index $driver $index
        $driver swapMaster [[ord::get_db] findMaster [lindex $leaf_masters $index]]
        incr stepped
    }
    if {!$stepped} break
}
set tally [dict create]
foreach driver $sized { dict incr tally [[$driver getMaster] getName] }
puts "cts: [llength $sized] leaf buffers sized: $tally"

# The builder leaves a few registers on nets that also feed tree buffers. One such register, 63 um from its
# BUFx12, read 119 ps of slew at TT on placement estimates, so registers farther than mixed_reach_um from
# the driver of such a net get a leaf buffer of their own, one for each group within 30 um.
set mixed_reach_um 30.0
set mixed_count 0
estimate_parasitics -placement
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set buffers 0
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found x0 y0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        if {![is_register_clock $iterm]} {
            incr buffers
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $x0) + abs($y - $y0) > $mixed_reach_um * $dbu} { lappend far [list $iterm $x $y] }
    }
    if {!$buffers || ![llength $far]} continue
    foreach group [split_by_location $far 1000000 30.0] {
        incr mixed_count
        set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group] * $dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group] * $dbu)}]
        insert_buffer -load_pins [lmap load $group { get_pins [[[lindex $load 0] getInst] getName]/CLK }] \
            -location [list $x $y] -buffer_cell [lindex $leaf_masters 0] -buffer_name clkleaf_$mixed_count \
            -net_name clkleaf_net_$mixed_count
    }
}
puts "cts: $mixed_count leaf buffers for registers far out on tree nets"
legalize
estimate_parasitics -placement

# GATE TAPS
# The tree builder feeds the gate copies from a tree of their own, which shares only the trunk with the register
# tree, so on a path from a free register to a gated one the timer derates both clock paths nearly whole, by
# 5% each way: on trial M7's tree, 1,081 such paths missed hold at FF before repair, most of them from the
# input registers of the ingress and intake to their skid and entry registers, with both clocks within 1 ps of
# each other. A gate copy whose registers capture, through at most tap_hops inverters or buffers, from free
# registers is therefore fed from the register tree: from the leaf that launches into the most of its
# registers (at least tap_share of them), on the leaf's ancestor net whose arrival at SS plus the copy's own
# delay to its registers comes nearest the leaf's registers, within tap_error_max_ps, among the nets whose
# driver lies within tap_reach_um of the gate. The two clock paths then share all but the last levels. Gate
# tree buffers left without a load are removed.
set tap_hops 3
set tap_share 0.25
set tap_levels 5
set tap_error_max_ps 25.0
set tap_reach_um 30.0
set tap_loads_max 4
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc clock_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc tree_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc slow_clock_at {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    # A reg_clk pin has no clk arrival; its -1 keeps a reg_clk leaf from being matched.
    if {![dict exists $times clk slow]} { return -1.0 }
    return [expr {[dict get $times clk slow] * 1e12}]
}

proc behind_gate {register} {
    set net [[$register findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [clock_driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        set input [tree_input $inst]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

proc registers_below {net} {
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend registers $inst
            } elseif {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $registers
}

proc mean_clock {registers} {
    set times [lmap register $registers { slow_clock_at [$register findITerm CLK] }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The register whose output reaches a D pin through inverters and buffers only, or NULL
proc launching_register {iterm} {
    global tap_hops
    set net [$iterm getNet]
    for {set hop 0} {$hop <= $tap_hops && $net ne "NULL"} {incr hop} {
        set driver [clock_driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return $inst }
        if {![regexp {^(INV|BUF|HB)} $master]} { return NULL }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

sta::worst_slack_cmd max
set taps {}
set tap_loads [dict create]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set registers [registers_below [[$gate findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    set sources [dict create]
    foreach register $registers {
        set source [launching_register [$register findITerm D]]
        if {$source eq "NULL" || [behind_gate $source]} continue
        set leaf [clock_driver_of [[$source findITerm CLK] getNet]]
        if {$leaf ne "NULL"} { dict incr sources [$leaf getInst] }
    }
    set leaf NULL
    set count 0
    dict for {driver n} $sources {
        if {$n > $count} {
            set leaf $driver
            set count $n
        }
    }
    if {$leaf eq "NULL" || $count < $tap_share * [llength $registers]} continue
    set own_delay [expr {[mean_clock $registers] - [slow_clock_at [$gate findITerm CLK]]}]
    set wanted [expr {[mean_clock [registers_below [[$leaf findITerm Y] getNet]]] - $own_delay}]
    lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
    set node $leaf
    set tap NULL
    set tap_error inf
    for {set level 0} {$level < $tap_levels} {incr level} {
        set input [tree_input $node]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set driver [clock_driver_of [$input getNet]]
        if {$driver eq "NULL"} break
        lassign [$driver getAvgXY] found x y
        set reach [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        set error [expr {abs([slow_clock_at $driver] - $wanted)}]
        if {$reach <= $tap_reach_um && $error < $tap_error} {
            set tap [$input getNet]
            set tap_error $error
        }
        set node [$driver getInst]
        if {![string match BUF* [[$node getMaster] getName]]} break
    }
    if {$tap ne "NULL" && $tap_error <= $tap_error_max_ps} {
        lappend taps $gate $tap
        dict incr tap_loads $tap
    }
}
# A tap net that would take more than tap_loads_max gates gets BUFx12s of their own for them instead, fed
# beside the net's driver from the same net, so that they come about as late as the tap net: with no such
# buffer, 13 skid gate copies on one BUFx12 net read up to 75 ps of clock pin slew at TT at global route
# (trial U5). One buffer for all of them still read 59.7 ps on 20 skid gate copies against the 57 ps gate
# (run backend-17), so the gates are split by location into groups of at most tap_buffer_loads_max, each
# with a buffer at its centre.
set tap_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap_buffer_loads_max 8
set tap_buffers 0
set gates_on [dict create]
foreach {gate tap} $taps { dict lappend gates_on $tap $gate }
set old_nets {}
dict for {tap gates} $gates_on {
    set driver [clock_driver_of $tap]
    set parent NULL
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set parent [[tree_input [$driver getInst]] getNet]
    }
    set groups [list [lmap gate $gates { list $gate 0 0 }]]
    if {[llength $gates] > $tap_loads_max && $parent ne "NULL"} {
        set sinks {}
        foreach gate $gates {
            lassign [[$gate findITerm CLK] getAvgXY] found x y
            lappend sinks [list $gate $x $y]
        }
        set groups [split_by_location $sinks $tap_buffer_loads_max]
    }
    foreach group $groups {
        set target $tap
        if {[llength $gates] > $tap_loads_max && $parent ne "NULL"} {
            incr tap_buffers
            set buffer [odb::dbInst_create $block $tap_buffer_master clktap_$tap_buffers]
            set target [odb::dbNet_create $block clktap_net_$tap_buffers]
            $target setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $target
            set xs [lmap sink $group { lindex $sink 1 }]
            set ys [lmap sink $group { lindex $sink 2 }]
            $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $buffer setPlacementStatus PLACED
        }
        foreach sink $group {
            set input [[lindex $sink 0] findITerm CLK]
            lappend old_nets [$input getNet]
            $input disconnect
            $input connect $target
        }
    }
}
set removed_nets [dict create]
set unloaded 0
set nets [lsort -unique $old_nets]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $removed_nets $net]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    set driver [clock_driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set inst [$driver getInst]
    set parent [[$inst findITerm A] getNet]
    dict set removed_nets $net 1
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr unloaded
    lappend nets $parent
}
puts "cts: [expr {[llength $taps] / 2}] gate copies fed from the register tree beside their launching leaves,\
    $tap_buffers tap buffers, $unloaded gate tree buffers removed"
estimate_parasitics -placement

# SRAM CLOCKS
# An SRAM holds its inputs for 50 ps at every corner, and its write data comes straight from registers.
# Joined to a register's leaf, the SRAMs took about 2,500 delay buffers on those inputs. Each SRAM clock pin
# now gets a buffer of its own, fed from the tree node that brings it about 70 ps ahead of the mean register
# at the slow corner (about 45 ps at the fast one). Read data leaves an SRAM 218 ps after its clock, so the
# earlier clock costs no hold there and adds setup margin. Each SRAM clock has two buffers: one beside the
# tree buffer that feeds it, so that the tree node carries one input pin and not the wire to the macro, and
# one at the macro pin, so that the pin sees a short net. With the single buffer at the macro, the wire
# slowed the registers of the node by up to 35 ps; with it at the tree node alone, the macro pins read up
# to 341 ps of slew at TT (trial backend-13).
set macro_advance_ps 70.0
set macro_buffer_ps 45.0
set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc slow_arrival {pin_name} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
    return [expr {[dict get $times clk slow] * 1e12}]
}

proc place_at_tap {buffer} {
    set tap [leaf_driver [$buffer findITerm A]]
    if {$tap eq "NULL"} return
    lassign [$tap getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

set register_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend register_times [expr {[dict get $corners slow] * 1e12}]
}
set macro_target [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times] - $macro_advance_ps}]
set macro_index 0
foreach {iterm flop} $macro_clocks {
    set net [[$flop findITerm CLK] getNet]
    set chosen $net
    set chosen_error inf
    while 1 {
        set driver NULL
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} { set driver [$load getInst] }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        set error [expr {abs([slow_arrival [$driver getName]/Y] + $macro_buffer_ps - $macro_target)}]
        if {$error < $chosen_error} {
            set chosen $net
            set chosen_error $error
        }
        set net [[$driver findITerm A] getNet]
    }
    incr macro_index
    set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_$macro_index]
    set buffer_net [odb::dbNet_create $block macro_clock_net_$macro_index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $chosen
    [$buffer findITerm Y] connect $buffer_net
    place_at_tap $buffer
    set pin_buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_pin_$macro_index]
    set pin_net [odb::dbNet_create $block macro_clock_pin_net_$macro_index]
    $pin_net setSigType CLOCK
    [$pin_buffer findITerm A] connect $buffer_net
    [$pin_buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    lassign [$iterm getAvgXY] found x y
    $pin_buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $pin_buffer setPlacementStatus PLACED
}

legalize

# The new buffer's delay is only estimated above, so an SRAM that still comes late moves its buffer up the
# tree one level a round.
proc pin_arrival {iterm corner} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    return [expr {[dict get $times clk $corner] * 1e12}]
}

for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moved 0
    foreach {iterm flop} $macro_clocks {
        if {[pin_arrival $iterm slow] < $macro_target + 10.0} continue
        set pin_buffer [leaf_driver $iterm]
        set buffer_input [[leaf_driver [$pin_buffer findITerm A]] findITerm A]
        set driver NULL
        foreach load [[$buffer_input getNet] getITerms] {
            if {[$load isOutputSignal]} { set driver [$load getInst] }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set parent [[$driver findITerm A] getNet]
        $buffer_input disconnect
        $buffer_input connect $parent
        place_at_tap [$buffer_input getInst]
        incr moved
    }
    puts "cts: SRAM clock round $round, $moved buffers moved up"
    if {!$moved} break
    legalize
}
estimate_parasitics -placement

# LATENCY BALANCING
# The leaves are brought to the median leaf arrival at SS within balance_window_ps, and the delay that the
# latency needs then goes into the trunk. Release 1.0 lifted every leaf to the 97th percentile instead, with
# 1,411 buffers in the leaves, whose delay the timer derates on both sides of every path between leaves.
# The first round delays each clock gate as a whole, as far as its latest register allows, so that the gate
# keeps the time its enable needs; later rounds delay single leaves in 20 ps steps.
set balance_master BUFx4_ASAP7_75t_L
set balance_step_ps 20.0
set balance_window_ps 20.0
set balance_span_max_um 30.0
set balance_count 0

proc delay_clock_pin {inst stages} {
    global balance_master balance_count
    set input [clock_input $inst]
    for {set stage 0} {$stage < $stages} {incr stage} {
        incr balance_count
        insert_buffer -load_pins [get_pins [$inst getName]/$input] -buffer_cell $balance_master \
            -buffer_name clkbal_$balance_count -net_name clkbal_net_$balance_count
    }
}

# A tree buffer that drives registers and other tree buffers together is delayed only for its registers:
# delayed whole, it made the leaves below it late (up to 534 ps in one trial, 80 ps past the mean).
proc delay_registers {driver stages} {
    global balance_master balance_count balance_span_max_um
    set output [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]]
    set registers {}
    set others 0
    foreach load [[$output getNet] getITerms] {
        if {$load eq $output} continue
        if {[is_register_clock $load]} {
            lassign [$load getAvgXY] found x y
            lappend registers [list $load $x $y]
        } else {
            incr others
        }
    }
    if {!$others || ![llength $registers]} {
        delay_clock_pin $driver $stages
        return
    }
    # One buffer for each group of nearby registers: a BUFx4 that fed registers 85 um apart gave 80 ps
    # of clock slew at TT on the routed layout.
    foreach group [split_by_location $registers 1000000 $balance_span_max_um] {
        incr balance_count
        set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group] * $dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group] * $dbu)}]
        insert_buffer -load_pins [lmap load $group { get_pins [[[lindex $load 0] getInst] getName]/CLK }] \
            -location [list $x $y] -buffer_cell $balance_master -buffer_name clkbal_$balance_count \
            -net_name clkbal_net_$balance_count
        if {$stages > 1} {
            delay_clock_pin [leaf_driver [lindex $group 0 0]] [expr {$stages - 1}]
        }
    }
}

# Mean arrival at SS of each leaf driver's registers, and the registers under each clock gate
proc leaf_times {} {
    set leaf_times [dict create]
    set gate_times [dict create]
    sta::worst_slack_cmd max
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set name [sta::get_full_name $pin]
        set driver [leaf_driver [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]]
        if {$driver eq "NULL"} continue
        set time [expr {[dict get $corners slow] * 1e12}]
        dict lappend leaf_times $driver $time
        set gate $driver
        while {$gate ne "NULL" && ![string match ICG* [[$gate getMaster] getName]]} {
            set gate [leaf_driver [$gate findITerm [clock_input $gate]]]
        }
        if {$gate ne "NULL"} { dict lappend gate_times $gate $time }
    }
    return [list $leaf_times $gate_times]
}

lassign [leaf_times] leaf_times gate_times
set means [lsort -real [lmap times [dict values $leaf_times] {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]]
set target [lindex $means [expr {[llength $means] / 2}]]
for {set round 1} {$round <= 5} {incr round} {
    set before $balance_count
    if {$round == 1} {
        dict for {gate times} $gate_times {
            set stages [expr {int(($target + $balance_window_ps - [tcl::mathfunc::max {*}$times]) / $balance_step_ps)}]
            if {$stages > 0} { delay_clock_pin $gate $stages }
        }
    } else {
        dict for {driver times} $leaf_times {
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            if {$mean >= $target - $balance_window_ps} continue
            delay_registers $driver [expr {int(($target - $mean) / $balance_step_ps)}]
        }
    }
    set inserted [expr {$balance_count - $before}]
    puts [format "balance: round %d, target %.1f ps, %d buffers" $round $target $inserted]
    if {!$inserted && $round > 1} break
    estimate_parasitics -placement
    lassign [leaf_times] leaf_times gate_times
}

# TRUNK
# The top balances its clock to the block's mean register arrival (integration notes), so the tree keeps
# release 1.0's latency within 10 ps at every corner: 476.0 ps at SS on the extracted final database of
# backend-11, which read 490.6 ps at this point. backend-13's tree read 495.5 ps here, with two BUFx12 in
# its trunk, and came to 485.3 ps on its final database, so the target stays at 490 ps and the last stage
# is chosen to land within 5 ps of it. The delay goes ahead of the whole tree, where both sides of every path
# share it and common-path pessimism removal takes it out of the derate.
set trunk_target_ps 490.0
set trunk_master BUFx12_ASAP7_75t_L
set trunk_masters {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set trunk_window_ps 5.0
set trunk_count 0

proc register_mean {} {
    sta::worst_slack_cmd max
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        lappend times [expr {[dict get $corners slow] * 1e12}]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set mean [register_mean]
while {$mean < $trunk_target_ps - $trunk_window_ps && $trunk_count < 12} {
    set loads {}
    foreach iterm [[$block findNet clk] getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    incr trunk_count
    insert_buffer -load_pins $loads -buffer_cell $trunk_master -buffer_name clktrunk_$trunk_count \
        -net_name clktrunk_net_$trunk_count
    estimate_parasitics -placement
    set mean [register_mean]
    if {$mean <= $trunk_target_ps + $trunk_window_ps} continue

    # A BUFx12 stage is about 20 ps at SS, more than the window, so the stage that overshoots takes the
    # master that lands nearest the target.
    # The newest stage is the one that the clock port drives.
    set stage NULL
    foreach iterm [[$block findNet clk] getITerms] {
        if {[string match clktrunk_* [[$iterm getInst] getName]]} { set stage [$iterm getInst] }
    }
    if {$stage eq "NULL"} { error "cts: no trunk buffer on the clock port's net" }
    set best $trunk_master
    set best_error [expr {abs($mean - $trunk_target_ps)}]
    foreach master $trunk_masters {
        if {$master eq $trunk_master} continue
        $stage swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set error [expr {abs([register_mean] - $trunk_target_ps)}]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    $stage swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    set mean [register_mean]
    break
}
puts [format "cts: %d balance buffers, %d trunk buffers, mean register arrival %.1f ps at SS" $balance_count \
    $trunk_count $mean]

estimate_parasitics -placement
sta::worst_slack_cmd max
foreach {iterm flop} $macro_clocks {
    puts [format "cts: %s/%s at %.1f ps slow, %.1f ps fast, target %.1f ps slow" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [pin_arrival $iterm slow] [pin_arrival $iterm fast] $macro_target]
}

source flow/restitch.tcl

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_balanced

# INPUT PORT BUFFERS
# An input's hold check starts from the clock at the register nearest the mean arrival, early-derated,
# and ends at its capture register, late-derated, so a capture register at the mean misses hold by about
# 35 ps at FF behind a BUFx4 port buffer, and every completion and descriptor input took a hold cell (801
# in release 1.0). The data inputs' port buffers become the kit's slowest delay cell instead, which their
# budgets (section Timing budgets) carry: on backend-13's scan database this took the hold cells at the
# tree from 2,464 to 2,042 with setup unchanged (trials G1 and G9). Clock, reset, test and ready inputs
# keep their buffers, since the ready inputs fan out to whole output registers within their budget.
set input_delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set fast_inputs {clk reg_clk rst_n reg_rst_n scan_en test_mode rsp_tready hrd_ready}
set delayed_inputs 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $fast_inputs || [string match scan_in* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^input\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst swapMaster $input_delay_master
            incr delayed_inputs
        }
    }
}
puts "cts: $delayed_inputs input port buffers take [$input_delay_master getName]"
legalize
estimate_parasitics -placement

# REPAIR
# The repair would otherwise resize and swap the tree's buffers for setup (in one trial it took the whole
# gate tree to SLVT and moved registers 60 ps earlier), so they are fixed from here on. Clock gates stay
# free, because their enables are data that the repair buffers. global_connect skips a fixed cell, so the
# tree's supplies are connected first: in backend-13 the 2,134 tree buffers kept unconnected supply pins
# to the end and failed sign-off's grid check.
global_connect
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 10
# The kit's delay cells are barred with the other thin cells, but one HB4xp67 holds about as long as
# several unit buffers, so hold repair may use them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set hold_cells [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]
puts "cts: [llength $hold_cells] hold cells"

# LEGALIZATION
# Mirroring, the checks and the reports follow in a session of their own (flow/cts_finish.tcl): run here,
# after the multithreaded steps above, optimize_mirroring flipped one register or not from run to run,
# while from the saved database it repeated.
legalize
save_stage cts_legal

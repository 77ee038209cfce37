source flow/setup.tcl
source flow/util.tcl
source flow/corners.tcl
source flow/eco_setup.tcl

# CLOCK TRUNK TRIM ON THE ROUTED DATABASE
# The top balances its clock to the block's mean clk register arrival (integration notes), so the block keeps
# release 1.0's within 10 ps at SS, TT and FF (specification, section Clock tree). The tree stage sets its
# trunk on the placement estimate, and the extraction of the routed layout then came out 9.4 ps lower in
# run backend-16 and 3.5 ps lower in run backend-17, whose mean of 488.2 ps at SS missed by 12.2 ps. The
# trunk is therefore trimmed here, on the extraction of the repaired route: a middle trunk stage can be
# taken out (its input net then feeds the next stage, and that one net is routed again), and stages can
# take the RVT flavor of their master, which keeps every pin and wire. The trunk's buffers are stacked in
# adjacent rows, so a middle stage costs about what its own arrival step shows, and that step stands for
# its removal; each flavor choice is timed. The configuration that lies nearest release 1.0's means at the
# worst of the three corners is kept, and with the trunk already within trim_window_ps of them at every
# corner nothing changes. SLVT is not offered: the updated kit of rre_eco bans it.
# Inputs: ECO_FROM, ECO_TO, ECO_DIR (the patch folder, whose start.spef is the extraction of the repair).
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set corners {SS TT FF}
set release_1_0_mean [dict create SS 476.0 TT 357.8 FF 291.1]   ;# backend-11, extracted final database
set trim_window_ps 3.0
set removals_max 2

read_lef $eco_tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [kit_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $from
source $eco_layer_rc
set_wire_rc -clock -layer M5
write_kept_spef $eco_dir/start.spef $eco_dir/estimated_nets.txt $eco_dir/kept_trim.spef
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $eco_dir/kept_trim.spef
}

set report [open $eco_dir/reports/trunk_trim.txt w]
proc note {text} {
    global report
    puts "trunk_trim: $text"
    puts $report "trunk_trim: $text"
}

# Mean clk arrival over the registers, SRAMs left out, in ps at each corner.
proc register_means {} {
    global corners
    sta::worst_slack_cmd max
    set sums [dict create]
    foreach corner $corners { dict set sums $corner 0.0 }
    set count 0
    dict for {pin times} [dict get [::clock_arrival::latencies] clk] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        incr count
        dict for {corner time} $times { dict set sums $corner [expr {[dict get $sums $corner] + $time * 1e12}] }
    }
    return [dict map {corner sum} $sums { expr {$sum / $count} }]
}

proc pin_times {pin} {
    return [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] clk]
}

# Worst distance from release 1.0's means over the corners.
proc miss {means} {
    global release_1_0_mean
    set worst 0.0
    dict for {corner mean} $means {
        set worst [expr {max($worst, abs($mean - [dict get $release_1_0_mean $corner]))}]
    }
    return $worst
}

proc format_means {means} {
    return [join [lmap corner [dict keys $means] { format "%s %.1f" $corner [dict get $means $corner] }] " / "]
}

# THE TRUNK
# From the clock port, one trunk buffer a net, as the tree stage built it.
set block [ord::get_db_block]
set stages {}
set net [$block findNet clk]
while 1 {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1 || ![string match clktrunk_* [[[lindex $loads 0] getInst] getName]]} break
    set stage [[lindex $loads 0] getInst]
    lappend stages $stage
    set net [[$stage findITerm Y] getNet]
}
if {[llength $stages] < 1} { error "trunk_trim: no trunk buffer on the clock port's net" }
note "[llength $stages] trunk stages: [join [lmap stage $stages { format %s:%s [$stage getName] [[$stage getMaster] getName] }] {, }]"

set base [register_means]
note "mean register arrival [format_means $base] ps, release 1.0 [format_means $release_1_0_mean] ps"

# The arrival step of each stage at each corner.
set steps {}
set previous [dict create {*}[join [lmap corner $corners { list $corner 0.0 }]]]
foreach stage $stages {
    set times [pin_times [$stage getName]/Y]
    lappend steps [dict map {corner time} $times { expr {$time * 1e12 - [dict get $previous $corner]} }]
    set previous [dict map {corner time} $times { expr {$time * 1e12} }]
}

proc flavor_of {master flavor} {
    if {![regsub {_(L|R)$} $master "_$flavor" name]} { error "trunk_trim: $master has no LVT or RVT flavor" }
    return $name
}

proc set_flavor {stage flavor} {
    set name [flavor_of [[$stage getMaster] getName] $flavor]
    $stage setDoNotTouch 0
    $stage swapMaster [[ord::get_db] findMaster $name]
    $stage setDoNotTouch 1
}

# CANDIDATES
# k middle stages out (from the one nearest the tree), then r of the stages left in RVT (from the one that
# feeds the tree). The port's stage and the tree's stage stay.
set masters [lmap stage $stages { [$stage getMaster] getName }]
set best [list 0 0 $base [miss $base]]
if {[miss $base] > $trim_window_ps} {
    set middle [lrange $stages 1 end-1]
    for {set k 0} {$k <= min($removals_max, [llength $middle])} {incr k} {
        set removed [lrange $middle end-[expr {$k - 1}] end]
        if {$k == 0} { set removed {} }
        set offset [dict create {*}[join [lmap corner $corners { list $corner 0.0 }]]]
        foreach stage $removed {
            set step [lindex $steps [lsearch -exact $stages $stage]]
            set offset [dict map {corner value} $offset { expr {$value - [dict get $step $corner]} }]
        }
        set kept [lmap stage $stages { if {$stage in $removed} continue; set stage }]
        for {set r 0} {$r <= [llength $kept]} {incr r} {
            foreach stage $stages master $masters { $stage setDoNotTouch 0; $stage swapMaster [[ord::get_db] findMaster $master]; $stage setDoNotTouch 1 }
            foreach stage [lrange [lreverse $kept] 0 [expr {$r - 1}]] { set_flavor $stage R }
            set means [register_means]
            set means [dict map {corner mean} $means { expr {$mean + [dict get $offset $corner]} }]
            note [format "candidate: %d out, %d in RVT: %s ps, %.1f ps from release 1.0" $k $r [format_means $means] [miss $means]]
            if {[miss $means] < [lindex $best 3] - 0.05} {
                set best [list $k $r $means [miss $means]]
            }
        }
    }
    foreach stage $stages master $masters { $stage setDoNotTouch 0; $stage swapMaster [[ord::get_db] findMaster $master]; $stage setDoNotTouch 1 }
}
lassign $best k r means worst
note [format "chosen: %d out, %d in RVT: %s ps expected, %.1f ps from release 1.0" $k $r [format_means $means] $worst]

# APPLY
set changes [open $eco_dir/changed_instances.tsv a]
set rerouted [open $eco_dir/rerouted_nets.txt a]
set estimated [open $eco_dir/estimated_nets.txt a]
set middle [lrange $stages 1 end-1]
set removed [expr {$k ? [lrange $middle end-[expr {$k - 1}] end] : {}}]
set kept [lmap stage $stages { if {$stage in $removed} continue; set stage }]
foreach stage [lrange [lreverse $kept] 0 [expr {$r - 1}]] {
    set old [[$stage getMaster] getName]
    set_flavor $stage R
    puts $changes [join [list [$stage getName] $old [[$stage getMaster] getName] "clock trunk trim: RVT flavor"] \t]
}
foreach stage $removed {
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    foreach iterm $loads {
        set load [$iterm getInst]
        set touch [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $touch
    }
    puts $changes [join [list [$stage getName] [[$stage getMaster] getName] removed "clock trunk trim: stage taken out"] \t]
    puts $rerouted [$input getName]
    puts $estimated [$input getName]
    $stage setDoNotTouch 0
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
}
close $changes
close $rerouted
close $estimated
if {[llength $removed]} {
    set after [register_means]
    note "after the change, the joined net as pins only: [format_means $after] ps"
}
close $report
write_db $to

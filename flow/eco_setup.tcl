# ECO LEVEL
# The ECO procedures serve two stages: the ECO of rre_eco on the updated kit (the default), and the timing
# repair of rre on its routed database, on the installed kit (ECO_LEVEL=rre), ahead of its final stage.
if {[info exists ::env(ECO_LEVEL)] && $::env(ECO_LEVEL) eq "rre"} {
    set eco_level rre
    set eco_dir build/flow/fix
    set eco_start build/flow/route.odb
    set eco_tech_lef $tech_lef
    set eco_rules $platform_dir/rcx_patterns.rules
    set eco_layer_rc $platform_dir/setRC.tcl
    set banned_cells {}
} else {
    set eco_level rre_eco
    set eco_dir build/eco
    set kit_update_dir build/kit
    set eco_start build/flow/final.odb

    # UPDATED KIT
    set eco_tech_lef $kit_update_dir/asap7_tech_1x_201209.lef
    set eco_rules $kit_update_dir/rcx_patterns.rules
    set eco_layer_rc $kit_update_dir/setRC.tcl
    source $kit_update_dir/banned_cells.tcl
}
if {[info exists ::env(ECO_START)]} { set eco_start $::env(ECO_START) }
if {[info exists ::env(ECO_DIR)]} { set eco_dir $::env(ECO_DIR) }

# One corner a session, as sign-off times them. With several corners loaded, at_mean_arrival picks one
# reference register for all of them, which moved input hold paths by up to 11 ps against sign-off's.
# A report session (mended 1) reads the flop libraries through the copy that mended_liberty writes
# (flow/util.tcl), so that in shift mode the clock gates pass their rising edge as sign-off times them.
# The repair sessions read the installed libraries: they leave scan enable free, where the gates' arcs
# are whole.
proc load_eco_corner {odb corner {mended 0}} {
    global eco_tech_lef cell_lefs macro_lefs macro_libs eco_layer_rc
    read_lef $eco_tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat [kit_libs $corner] $macro_libs] {
        if {$mended} {
            set lib [mended_liberty $lib]
        }
        read_liberty $lib
    }
    read_db $odb
    source $eco_layer_rc
    set_wire_rc -clock -layer M5
}

# The SDC places each port delay at the register nearest the mean clock arrival, so it is read once
# the parasitics are in, and the parasitics again after it, as sign-off does. The repair sessions
# use the flow's constraints, which leave scan enable free.
proc read_eco_constraints {spef {mode flow}} {
    if {$mode eq "flow"} {
        read_flow_constraints
    } else {
        read_constraints $mode
    }
    set_propagated_clock [all_clocks]
    read_spef $spef
}

# A copy of the extraction without the nets whose pins an earlier session changed, whose parasitics
# would otherwise describe their old shape. Those nets keep the placement estimate.
proc write_kept_spef {spef nets_file kept} {
    set changed [dict create]
    set file [open $nets_file]
    while {[gets $file name] >= 0} {
        dict set changed $name 1
    }
    close $file
    set in [open $spef]
    set out [open $kept w]
    set names [dict create]
    set section ""
    set skip 0
    while {[gets $in line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set section map
        } elseif {[string match {\*D_NET *} $line]} {
            set section nets
            set index [lindex $line 1]
            set skip [expr {[dict exists $names $index] && [dict exists $changed [dict get $names $index]]}]
        } elseif {$section eq "map" && [string match {\*[0-9]*} $line]} {
            # The extraction escapes the dots of flattened names, which the database keeps plain.
            dict set names [lindex [split $line] 0] [string map {\\. .} [lindex [split $line] 1]]
        } elseif {[string match {\*PORTS*} $line]} {
            set section ""
        }
        if {!$skip} { puts $out $line }
        if {$skip && [string match {\*END*} $line]} { set skip 0 }
    }
    close $in
    close $out
}

proc extract_eco_parasitics {rules spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}

proc eco_slack {label {file ""}} {
    set line [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f slew %d capacitance %d" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts $line
    if {$file ne ""} { puts $file $line }
}

# REPAIR SESSIONS
# The incremental global route drops the wires of every net on a cell that the repair changes, also where
# the pins stay as they were (a flavor swap). Every signal wire is detached over a repair and attached again
# at its end, so that only the nets that eco_route.tcl clears are routed again, and a round of swaps alone
# needs no detailed route. The wire of a net that the repair removed is destroyed.
proc start_eco_repair {} {
    global dont_use banned_cells signal_layers clock_layers held_wires
    set_dont_use [concat $dont_use $banned_cells]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment M2-M3 0.5
    set_global_routing_layer_adjustment M4-M5 0.3
    set_global_routing_layer_adjustment M6-M7 0.1
    global_route -start_incremental
    set held_wires {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        $wire detach
        lappend held_wires [$net getName] $wire
    }
}

# Hold is repaired with the kit's delay cells too, as at the tree and at global route: they are barred
# with the other thin cells, but one holds about as long as several buffers.
proc repair_hold {} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin 4 -verbose
    set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
}

# Master, place and connections of every logic instance, to find what a step changed.
proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE BLOCK CORE_TIEHIGH CORE_TIELOW}} { continue }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $states
}

# Flavors of one cell differ only in their implant layers, so a swap between them keeps every wire.
proc same_pins {a b} {
    set db [ord::get_db]
    set first [$db findMaster $a]
    set second [$db findMaster $b]
    if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} { return 0 }
    foreach mterm [$first getMTerms] {
        set other [$second findMTerm [$mterm getName]]
        if {$other eq "NULL"} { return 0 }
        set box [$mterm getBBox]
        set other_box [$other getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
            return 0
        }
    }
    return 1
}

# Appends each changed instance to the list. A net is routed again only when its pins changed: it gained
# or lost a pin (an added or removed cell, a pin moved to another net), or one of its cells moved or took a
# master of other pin shapes. The other nets of a changed cell keep their wires, so a buffer ahead of one
# macro pin no longer sends every net of the macro back to the router. A net that gained or lost a pin is
# also listed among the nets whose extraction no longer holds, which later sessions estimate; a net that
# only lost a cell to a resized one keeps its extraction, which is closer than an estimate from placement.
# Returns the instances that were added or changed footprint, which legalization may move.
proc record_changes {before after reason} {
    global eco_dir
    set changes [open $eco_dir/changed_instances.tsv a]
    set nets [open $eco_dir/rerouted_nets.txt a]
    set estimated [open $eco_dir/estimated_nets.txt a]
    set movable {}
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            puts $changes [join [list $name [lindex $state 0] removed $reason] \t]
            foreach {pin net} [lindex $state 3] { puts $nets $net; puts $estimated $net }
            continue
        }
        set now [dict get $after $name]
        if {$now eq $state} { continue }
        set same_shapes [expr {[lindex $state 0] eq [lindex $now 0] || [same_pins [lindex $state 0] [lindex $now 0]]}]
        set kept [expr {[lrange $now 1 end] eq [lrange $state 1 end] && $same_shapes}]
        if {[lrange $now 1 2] ne [lrange $state 1 2] || !$same_shapes} {
            foreach {pin net} [concat [lindex $state 3] [lindex $now 3]] { puts $nets $net }
        }
        set old_pins [dict create {*}[lindex $state 3]]
        set new_pins [dict create {*}[lindex $now 3]]
        foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
            set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
            set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
            if {$old_net ne $new_net} {
                foreach net [list $old_net $new_net] {
                    if {$net ne ""} { puts $nets $net; puts $estimated $net }
                }
            }
        }
        if {[lindex $now 0] ne [lindex $state 0]} {
            puts $changes [join [list $name [lindex $state 0] [lindex $now 0] $reason] \t]
            if {!$kept} { lappend movable $name }
        } elseif {[lrange $now 1 2] ne [lrange $state 1 2]} {
            puts $changes [join [list $name [lindex $state 0] [lindex $now 0] "moved by legalization"] \t]
        } elseif {[lsort [dict values [lindex $now 3]]] eq [lsort [dict values [lindex $state 3]]]} {
            puts $changes [join [list $name [lindex $state 0] [lindex $now 0] "pins swapped, $reason"] \t]
        }
    }
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            puts $changes [join [list $name added [lindex $state 0] $reason] \t]
            foreach {pin net} [lindex $state 3] { puts $nets $net; puts $estimated $net }
            lappend movable $name
        }
    }
    close $changes
    close $nets
    close $estimated
    return $movable
}

# START PLACES AT rre_eco
# Sign-off's frozen check holds every cell of rre's final database where it was, and run release-1.2
# failed it on three buffers that the repair had widened and legalization had then shifted by up to
# 0.32 um. At that level a resized cell therefore keeps its origin: a wider master stays only where it
# fits there, inside its row and clear of every cell of the start, and otherwise the cell takes its old
# master back and is marked dont touch, so that the repair, run again, finds another way. Returns the
# number of cells whose resize was undone; at rre it does nothing, since legalization may move them there.
proc undo_moving_resizes {before} {
    global eco_level
    if {$eco_level ne "rre_eco"} { return 0 }
    set block [ord::get_db_block]
    set resized {}
    set boxes [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} { continue }
        set box [$inst getBBox]
        dict lappend boxes [$box yMin] [list $name [$box xMin] [$box xMax] [$box yMax]]
        set old [lindex [dict get $before $name] 0]
        set new [[$inst getMaster] getName]
        if {$new ne $old && ![same_pins $old $new]} { lappend resized $inst $old }
    }
    set undone 0
    foreach {inst old} $resized {
        set box [$inst getBBox]
        set fits 0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] <= [$box yMin] && [$box yMax] <= [$row_box yMax]
                && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]} {
                set fits 1
                break
            }
        }
        # Neighbours in the rows that the cell spans; a start cell is never moved, so its box is final.
        foreach y [dict keys $boxes] {
            if {!$fits} break
            foreach other [dict get $boxes $y] {
                lassign $other other_name x_min x_max y_max
                if {$other_name eq [$inst getName] || $y_max <= [$box yMin] || $y >= [$box yMax]} { continue }
                if {$x_min < [$box xMax] && [$box xMin] < $x_max} {
                    set fits 0
                    break
                }
            }
        }
        if {$fits} { continue }
        $inst swapMaster [[ord::get_db] findMaster $old]
        $inst setDoNotTouch 1
        incr undone
        puts "eco: [$inst getName] keeps $old: the wider master does not fit at its place"
    }
    return $undone
}

# Runs a repair, and at rre_eco runs it again while resizes had to be undone (at most three times in all).
proc repair_in_place {before script} {
    uplevel 1 $script
    for {set pass 2} {$pass <= 3 && [undo_moving_resizes $before]} {incr pass} {
        uplevel 1 $script
    }
    undo_moving_resizes $before
}

# Only instances that the session added, or at rre resized to another width, may move, and the incremental
# global route then rebuilds the guides of every net whose pins changed.
proc finish_eco_repair {before reason} {
    global eco_level
    set after [instance_states]
    set movable [record_changes $before $after $reason]
    if {$eco_level eq "rre_eco"} {
        set movable [lmap name $movable { if {[dict exists $before $name]} continue; set name }]
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] ni $movable && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set placed [instance_states]
    set changes [open $::eco_dir/changed_instances.tsv a]
    set nets [open $::eco_dir/rerouted_nets.txt a]
    foreach name $movable {
        set state [dict get $after $name]
        if {[lrange [dict get $placed $name] 1 2] eq [lrange $state 1 2]} { continue }
        foreach {pin net} [lindex $state 3] { puts $nets $net }
        if {[dict exists $before $name]} {
            puts $changes [join [list $name [lindex $state 0] [lindex $state 0] "moved by legalization"] \t]
        }
    }
    close $changes
    close $nets
    global_route -end_incremental
    set block [ord::get_db_block]
    foreach {name wire} $::held_wires {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL"} {
            $wire attach $net
        } else {
            odb::dbWire_destroy $wire
        }
    }
    set ::held_wires {}
    global_connect
}

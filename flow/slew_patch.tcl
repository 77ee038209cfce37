source flow/setup.tcl
source flow/util.tcl
source flow/corners.tcl
source flow/eco_setup.tcl

# SLEW LEFT BY THE REPAIR
# repair_design leaves nets that case analysis holds constant: in run backend-16 it changed nothing on the
# test_mode net from its port buffer, whose far loads read 382 ps at SS against the 320 ps limit in both
# modes. Here each net with a load over the limit on the extraction of the repaired route gets a buffer
# for its slow loads, halfway between its driver and their centroid, until none is left. A tighter share
# of the limit reached 170 nets at 90% and cost 54 ps of setup, so the limit itself is the bar. The limit
# holds at every corner, and a clean rebuild of release 1.1 left 7 pins at 322 ps at FF alone, so the
# script runs at SS and again at FF; the corner is part of each buffer's name.
set corner $::env(ECO_CORNER)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set slew_share 1.0
set buffer_cell BUFx6f_ASAP7_75t_R
set passes 3

load_eco_corner $from $corner
set slack_file [open $eco_dir/reports/slew_patch_$corner.txt w]
write_kept_spef $eco_dir/start.spef $eco_dir/estimated_nets.txt $eco_dir/kept_$corner.spef
estimate_parasitics -placement
read_spef $eco_dir/kept_$corner.spef
set ::clock_tree_built 1
read_eco_constraints $eco_dir/kept_$corner.spef
eco_slack "$corner before" $slack_file

proc slow_pins {limit_ps} {
    set_max_transition $limit_ps [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
            lappend pins $pin $slew
        }
    }
    return $pins
}

start_eco_repair
set before [instance_states]
set limit_ps [expr {$slew_share * 320.0}]
set index 0
for {set pass 1} {$pass <= $passes} {incr pass} {
    set loads [dict create]
    foreach {name slew} [slow_pins $limit_ps] {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            puts $slack_file [format "%s: pass %d: %s slew %s ps, not a cell input, left" $corner $pass $name $slew]
            continue
        }
        dict lappend loads [get_full_name [get_nets -of_objects $pin]] $name
        puts $slack_file [format "%s: pass %d: %s slew %s ps" $corner $pass $name $slew]
    }
    if {![dict size $loads]} break
    set block [ord::get_db_block]
    dict for {net names} $loads {
        set x 0
        set y 0
        foreach name $names {
            set location [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getLocation]
            incr x [lindex $location 0]
            incr y [lindex $location 1]
        }
        set driver_pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
        if {$driver_pin eq ""} {
            puts $slack_file [format "%s: pass %d: net %s is driven by a port, left" $corner $pass $net]
            continue
        }
        set source [[sta::sta_to_db_inst [get_cells -of_objects $driver_pin]] getLocation]
        set units [$block getDefUnits]
        set buffer_x [expr {([lindex $source 0] + $x / double([llength $names])) / 2.0 / $units}]
        set buffer_y [expr {([lindex $source 1] + $y / double([llength $names])) / 2.0 / $units}]
        incr index
        insert_buffer -load_pins [get_pins $names] -buffer_cell $buffer_cell -location [list $buffer_x $buffer_y] \
            -buffer_name slew_patch_${corner}_$index -net_name slew_patch_net_${corner}_$index
        puts $slack_file [format "%s: pass %d: net %s, %d loads: slew_patch_%s_%d at (%.1f, %.1f) um" $corner $pass $net \
            [llength $names] $corner $index $buffer_x $buffer_y]
    }
    estimate_parasitics -placement
    read_spef $eco_dir/kept_$corner.spef
}
set left [expr {[llength [slow_pins 320.0]] / 2}]
puts $slack_file [format "%s: %d buffers, %d pins over the limit left" $corner $index $left]
finish_eco_repair $before "slew at $corner: buffer for the slow loads of a net that repair_design left"
eco_slack "$corner patched" $slack_file
close $slack_file
if {$left} {
    error "slew_patch: $left pins over the slew limit at $corner"
}
write_db $to

source flow/setup.tcl
source flow/util.tcl
source flow/corners.tcl
source flow/eco_setup.tcl

# HOLD ENDPOINTS LEFT BY THE REPAIR
# repair_timing -hold can count an endpoint as repaired and leave it: in run backend-8 it reported
# u_ingress.g_skid[0].data[483]_reg/D (-1.6 ps at FF) as mended by buffers on other nets, and the route
# kept the miss. Here each endpoint that still misses hold (with the margin of the repair) on the extraction
# of the repaired route gets a delay cell right ahead of its pin, one at a time until it holds. One corner a
# session (ECO_CORNER), as sign-off times them; a session starts from the database of the one before.
set corner $::env(ECO_CORNER)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set hold_margin_ps 4.0
set setup_room_ps 100.0
set delay_cell HB4xp67_ASAP7_75t_R
set passes 3

load_eco_corner $from $corner
set slack_file [open $eco_dir/reports/patch_$corner.txt w]
write_kept_spef $eco_dir/start.spef $eco_dir/estimated_nets.txt $eco_dir/kept_$corner.spef
estimate_parasitics -placement
read_spef $eco_dir/kept_$corner.spef
set ::clock_tree_built 1
read_eco_constraints $eco_dir/kept_$corner.spef
eco_slack "$corner before" $slack_file

start_eco_repair
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set before [instance_states]
set index 0
for {set pass 1} {$pass <= $passes} {incr pass} {
    set inserted 0
    # The endpoints are read off the paths before any cell goes in: a path found before an insertion
    # points into the old timing graph, and reading the second of two paths after the first insertion
    # crashed the timer (backend-13).
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin_ps \
            -group_path_count 1000 -endpoint_path_count 1] {
        lappend endpoints [get_property $path endpoint] [get_property $path slack]
    }
    foreach {pin hold} $endpoints {
        set name [get_full_name $pin]
        set setup [get_property $pin slack_max]
        set setup [expr {($setup eq "" || $setup eq "INF") ? 1e6 : $setup}]
        if {[get_property $pin is_port]} {
            puts $slack_file [format "%s: output port %s misses hold by %.1f ps, left to the repair" $corner $name $hold]
            continue
        }
        if {$setup < $setup_room_ps} {
            puts $slack_file [format "%s: %s hold %.1f ps, setup %.1f ps: no room for a delay cell" $corner $name $hold $setup]
            continue
        }
        incr index
        insert_buffer -load_pins $pin -buffer_cell $delay_cell -buffer_name hold_patch_$index \
            -net_name hold_patch_net_$index
        puts $slack_file [format "%s: pass %d: %s hold %.1f ps, setup %.1f ps: %s added" $corner $pass $name $hold $setup \
            hold_patch_$index]
        incr inserted
    }
    if {!$inserted} break
    estimate_parasitics -placement
    read_spef $eco_dir/kept_$corner.spef
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
finish_eco_repair $before "hold at $corner: delay cell ahead of the endpoint"
eco_slack "$corner patched" $slack_file
close $slack_file
write_db $to

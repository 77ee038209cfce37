source flow/setup.tcl
source flow/util.tcl
source flow/legalize.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corners cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
# Over the macros M2 and M4 are blocked, so M6 carries every east-west crossing of the staging array and
# keeps most of its tracks. M2 and M3 hold back half of theirs for pin access: with 0.3 and 0.2 the
# detailed router left 22,117 violations there after its first iteration.
set_global_routing_layer_adjustment M2 0.8
set_global_routing_layer_adjustment M3 0.65
set_global_routing_layer_adjustment M4-M5 0.3
set_global_routing_layer_adjustment M6-M7 0.1

# CLOCK NET RULES
# The tree's double-spacing rules are taken off, because with them the incremental reroute during repair
# stopped with an edge usage of 65535 (GRT-0229), an underflow.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# SPARE CELLS
# Made here, after the clock tree and the scan chains, so that neither sees them.
source flow/spares.tcl
set spare_state [dict create]
foreach inst [concat $spares $ties] {
    dict set spare_state [$inst getName] [list [[$inst getMaster] getName] [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
}

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/reports/congestion.rpt -congestion_iterations 10 -allow_congestion -verbose

# REPAIR ON ROUTED PARASITICS
# The repair commands reroute their own changes. An incremental session of ours around them stopped twice
# with an edge usage of 65535 (GRT-0228, GRT-0229), so ours only spans each legalization.
estimate_parasitics -global_routing
report_corners groute_before_repair
# Extracted wires came out up to 18% slower in slew than their global-route estimate in run backend-6
# (126 pins over 320 ps at SS), so slew and load are repaired here with 20% to spare.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
legalize
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 5
# The kit's delay cells are barred with the other thin cells, but one HB4xp67 holds about as long as
# several unit buffers, so hold repair may use them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set hold_cells [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]
puts "groute: [llength $hold_cells] hold cells"
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

# The repairs must have left every spare and tie cell as it was made.
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} continue
    incr spare_count
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
    if {![dict exists $spare_state $name] || [dict get $spare_state $name] ne $state} {
        error "groute: spare $name was changed by the repairs"
    }
}
if {$spare_count != [dict size $spare_state]} {
    error "groute: $spare_count spare and tie cells after the repairs, [dict size $spare_state] made"
}
puts "groute: $spare_count spare and tie cells unchanged by the repairs"

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage groute
report_corners groute
save_stage groute

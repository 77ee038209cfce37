source flow/setup.tcl
source flow/util.tcl
source flow/legalize.tcl
source flow/corners.tcl

# The last step of the tree stage, in a session of its own from the legalized tree (flow/cts.tcl): the
# mirroring repeats exactly from a saved database, which it did not in the session of the tree build.
set ::clock_tree_built 1
load_corners cts_legal
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left $cell_padding -right $cell_padding
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage cts
report_corners cts
save_stage cts

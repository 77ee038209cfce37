source flow/setup.tcl
source flow/util.tcl
source flow/legalize.tcl

# Repair and legalization run in a session of their own, from the saved global placement. Run in the
# same session as the multithreaded global placement, they gave a different placement from one power
# grid database at a fixed thread count; from the saved database they repeat exactly.
load_stage global_place
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 10

# LEGALIZATION
# A wider search than the default lets a cell that global placement left in a
# pocket between macro halos find a legal site.
legalize
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage place
save_stage place

source flow/setup.tcl
source flow/util.tcl
source flow/corners.tcl
source flow/eco_setup.tcl

set corner $::env(ECO_CORNER)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set repairs $::env(ECO_REPAIRS)
set step $::env(ECO_STEP)

load_eco_corner $from $corner
set slack_file [open $eco_dir/reports/eco_$step.txt w]

# PARASITICS
# Nets that the earlier sessions added or changed are estimated, and every other net keeps its extraction.
write_kept_spef $eco_dir/start.spef $eco_dir/estimated_nets.txt $eco_dir/kept_$step.spef
estimate_parasitics -placement
read_spef $eco_dir/kept_$step.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_eco_constraints $eco_dir/kept_$step.spef
eco_slack "$step before" $slack_file

# REPAIR
start_eco_repair
set before [instance_states]
repair_in_place $before {
    if {"design" in $repairs} {
        repair_design
    }
    if {"setup" in $repairs} {
        # Pin swaps are left out: with the swapped nets estimated, a swap looked like 24 ps of gain that the
        # route did not keep (run backend-8).
        repair_timing -setup -setup_margin 5 -sequence "vt_swap,sizeup" -max_passes 10 -verbose
    }
    if {"hold" in $repairs} {
        repair_hold
    }
}
finish_eco_repair $before "[join $repairs " and "] repair at $corner"

# SLEW AFTER LEGALIZATION
# Legalization can push a new repeater out of a macro column far from where the repair put it, so the
# nets are estimated again at their final places and the slew repair runs once more.
if {"design" in $repairs} {
    write_kept_spef $eco_dir/start.spef $eco_dir/estimated_nets.txt $eco_dir/kept_$step.spef
    estimate_parasitics -placement
    read_spef $eco_dir/kept_$step.spef
    eco_slack "$step legalized" $slack_file
    start_eco_repair
    set before [instance_states]
    repair_in_place $before { repair_design }
    finish_eco_repair $before "slew repair at $corner after legalization"
}
eco_slack "$step repaired" $slack_file
close $slack_file
write_db $to

source flow/setup.tcl
source flow/util.tcl
source flow/eco_setup.tcl

# One session per mode and corner, as sign-off times them.
set odb $::env(ECO_TIMING_ODB)
set spef $::env(ECO_TIMING_SPEF)
set mode $::env(ECO_TIMING_MODE)
set corner $::env(ECO_TIMING_CORNER)
set label $::env(ECO_TIMING_LABEL)

load_eco_corner $odb $corner 1

# Before its detailed route, the repaired database keeps the extraction only on nets that the ECO
# left alone, and the others are estimated.
if {[info exists ::env(ECO_TIMING_ESTIMATE)] && $::env(ECO_TIMING_ESTIMATE)} {
    set kept $eco_dir/kept_${label}_${mode}_$corner.spef
    write_kept_spef $spef $eco_dir/estimated_nets.txt $kept
    set spef $kept
    estimate_parasitics -placement
}
read_spef $spef
set ::clock_tree_built 1
read_eco_constraints $spef $mode

set reports $eco_dir/reports
if {[info exists ::env(ECO_TIMING_REPORTS)]} { set reports $::env(ECO_TIMING_REPORTS) }
file mkdir $reports
set name ${label}_${mode}_$corner
set file [open $reports/timing_$name.txt w]
eco_slack "$label $mode $corner" $file
close $file
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/timing_${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/timing_${name}_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/timing_${name}_electrical.rpt

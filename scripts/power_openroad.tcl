source flow/setup.tcl
source flow/util.tcl
source flow/corners.tcl
set ::env(ECO_LEVEL) rre
source flow/eco_setup.tcl

set design $build_dir/final.odb
if {[info exists ::env(MEASURE_ODB)]} { set design $::env(MEASURE_ODB) }
set run $::env(POWER_RUN)
set reports $build_dir/reports
if {[info exists ::env(MEASURE_REPORTS)]} { set reports $::env(MEASURE_REPORTS) }
set stage [file rootname [file tail $design]]
set spef $run/parasitics/TT.spef
set activity $run/activity/activity.tcl
foreach file [list $design $spef $activity] {
    if {![file exists $file]} { error "power_openroad: FAIL $file is missing" }
}

# DESIGN AT TT
# The kit's views at the typical corner, the SRAMs' typical views among them, the functional constraints,
# and the extraction and workload activity that the sign-off's power check left in its folder.
suppress_message STA 1212
load_eco_corner $design TT
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $spef
# The activity file keeps its figures in a namespace of the sign-off's and applies them itself.
namespace eval ::so {}
source $activity

# DESIGN TOTAL
report_power -digits 6 > $reports/power_openroad_$stage.txt
set total_mw ""
set file [open $reports/power_openroad_$stage.txt]
while {[gets $file line] >= 0} {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
        set total_mw [expr {$total * 1e3}]
    }
}
close $file
if {$total_mw eq ""} { error "power_openroad: FAIL report_power gave no total line" }

# EACH INSTANCE
# Taps and fillers have no Liberty view and no power, so they are left out, as the sign-off's table does.
set instances {}
set masters [dict create]
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    lappend instances $inst
    dict set masters [string map {\\ ""} [get_full_name $inst]] [get_property $inst ref_name]
}
set text [sta::redirect_string_begin; report_power -instances $instances -digits 9; sta::redirect_string_end]
set table [open $reports/power_openroad_${stage}_instances.tsv.[pid] w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set lines 0
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name]} continue
    if {![string is double -strict $internal]} continue
    set name [string map {\\ ""} $name]
    if {![dict exists $masters $name]} { error "power_openroad: FAIL report_power names $name, which is not an instance" }
    puts $table [join [list $name [dict get $masters $name] $internal $switching $leakage $total] \t]
    incr lines
}
close $table
if {$lines != [llength $instances]} { error "power_openroad: FAIL $lines instance lines read, [llength $instances] instances" }
file rename -force $reports/power_openroad_${stage}_instances.tsv.[pid] $reports/power_openroad_${stage}_instances.tsv
puts [format "power_openroad: %s: %d instances, total %.3f mW" $stage $lines $total_mw]
set file [open $reports/power_openroad_${stage}_total.txt w]
puts $file [format %.6f $total_mw]
close $file

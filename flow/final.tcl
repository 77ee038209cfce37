source flow/setup.tcl
source flow/util.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corners patch

# ANTENNAS
# The kit's technology LEF states no antenna rules, so check_antennas stands in for repair and must find nothing.
check_antennas -report_file $build_dir/reports/antennas.txt

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
# Each flavor's gaps take that flavor's fillers, so the implant layers stay continuous.
set fillers {}
foreach flavor $vt_flavors {
    lappend fillers FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect

# VIEWS
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
report_design_area

# TIMING AT SS AND FF
# Each corner is timed in a session of its own on the saved views, as sign-off times them. With both
# corners in this session, the port delays took one reference register for both, and hold at FF read
# -3.5 ps where sign-off read +4.9 ps (run backend-11). These are the func sessions of make final-timing,
# so their reports serve it too.
set file [open $build_dir/reports/final.corners.txt w]
foreach corner {SS FF} {
    exec -ignorestderr env ECO_LEVEL=rre ECO_TIMING_LABEL=final ECO_TIMING_MODE=func ECO_TIMING_CORNER=$corner \
        ECO_TIMING_ODB=$build_dir/final.odb ECO_TIMING_SPEF=$build_dir/final.spef ECO_TIMING_REPORTS=$build_dir/reports \
        openroad -no_init -exit -threads 1 -log $build_dir/timing_final_func_$corner.log flow/eco_timing.tcl > /dev/null
    set report [open $build_dir/reports/timing_final_func_$corner.txt]
    set line [gets $report]
    close $report
    puts $line
    puts $file $line
}
close $file

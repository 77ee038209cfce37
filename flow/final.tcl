source flow/setup.tcl
source flow/util.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corners patch
set_propagated_clock [all_clocks]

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
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
report_stage final
report_corners final

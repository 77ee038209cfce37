source flow/setup.tcl
source flow/util.tcl
source flow/corners.tcl

# The corners of the tree stage, from the case's database, since the reorder reads the leaves' arrival at FF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners slow fast
foreach lib [concat [kit_libs SS] $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat [kit_libs FF] $macro_libs] {
    read_liberty -corner fast $lib
}
read_db $::env(CASE_ODB)
read_flow_constraints
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/restitch.tcl

source flow/setup.tcl
source flow/util.tcl

set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

read_lef $::env(HANDOFF_TECH_LEF)
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners ss tt ff
foreach corner {ss tt ff} {
    foreach lib [concat [kit_libs [string toupper $corner]] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_ODB)
foreach corner {ss tt ff} {
    read_spef -corner $corner $out/${design_name}_$corner.spef
}

# CONSTRAINTS
# With the tree built, each port budget names the register nearest the mean clock arrival at every corner,
# and the written file keeps that register as its reference pin.
set ::clock_tree_built 1
read_constraints $mode
set sdc_file $out/${design_name}_$mode.sdc
write_sdc -no_timestamp $sdc_file

# The macros' typical view is read once for each corner, so write_sdc repeats their derates once for each copy,
# in an order that changes from run to run. One of each is kept, sorted.
set file [open $sdc_file]
set lines [split [read $file] "\n"]
close $file
set pattern {set_timing_derate * \[get_lib_cells *}
set first [lsearch -glob $lines $pattern]
set derates [lsort -unique [lsearch -all -inline -glob $lines $pattern]]
set lines [linsert [lsearch -all -inline -not -glob $lines $pattern] $first {*}$derates]
set file [open $sdc_file w]
puts -nonewline $file [join $lines "\n"]
close $file

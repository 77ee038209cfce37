source flow/setup.tcl

set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# One corner a session: with several loaded, write_timing_model gives every view the slow corner's clock to output.
read_lef $::env(HANDOFF_TECH_LEF)
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [kit_libs [string toupper $corner]] $macro_libs] {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $out/${design_name}_$corner.spef

# TIMING MODEL
# The constraints are the func mode's without set_driving_cell, which would add the port driver's delay to every arc.
read_sdc $::env(HANDOFF_VIEW_SDC)
set lib_file $out/${design_name}_$corner.lib
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $lib_file

# CLOCK LATENCY
set file [open $lib_file]
set text [read $file]
close $file
foreach clock {clk reg_clk} {
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set pin [string range $text $start $end]
    set line "handoff: $corner $clock latency"
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $type]
        if {$start < 0 || ![regexp $pattern $pin -> latency]} {
            error "handoff: no $type on $clock in $lib_file"
        }
        append line [format " %s %.1f" [lindex [split $type _] 0] $latency]
    }
    puts "$line ps"
}

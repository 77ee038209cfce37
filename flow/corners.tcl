# Setup is repaired at the slow corner and hold at both. The SRAMs have a typical view only, which serves both corners.
proc load_corners {stage} {
    global tech_lef cell_lefs macro_lefs macro_libs build_dir platform_dir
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
    read_db $build_dir/$stage.odb
    read_flow_constraints
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Scan enable stays free in the flow, unlike in either mode, so that the shift paths through SI get hold repair
# along with the functional ones.
proc read_flow_constraints {} {
    read_constraints func
    unset_case_analysis [get_ports scan_en]
}

proc report_corners {stage} {
    global build_dir
    set file [open $build_dir/reports/$stage.corners.txt w]
    foreach corner {slow fast} {
        foreach {side name} {max setup min hold} {
            set line [format "%s %s %s wns %.1f tns %.1f" $stage $corner $name \
                [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
            puts $line
            puts $file $line
        }
    }
    close $file
}

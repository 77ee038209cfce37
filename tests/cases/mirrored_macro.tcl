source flow/setup.tcl
source flow/util.tcl
read_kit
read_db $build_dir/place.odb

foreach inst [macro_instances] {
    if {[regexp {g_group\\?\[1\\?\]\.u_data_lo\.} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
}

write_db $build_dir/cases/mirrored_macro.odb

source flow/setup.tcl
source flow/util.tcl
read_kit
read_db $build_dir/place.odb

# Close the stacking gap: the lower macro of column A abuts the one above it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [macro_instances] {
    if {[regexp {g_group\\?\[0\\?\]\.u_data_hi\.} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + round($stack_gap * $dbu)}]
    }
}

write_db $build_dir/cases/abutting_macro.odb

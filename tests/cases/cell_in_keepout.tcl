source flow/setup.tcl
source flow/util.tcl
read_kit
read_db $build_dir/place.odb

set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$die xMax] - 10000}] 10000
        break
    }
}

write_db $build_dir/cases/cell_in_keepout.odb

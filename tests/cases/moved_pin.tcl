source flow/setup.tcl
source flow/util.tcl
read_kit
read_db $build_dir/place.odb

place_pin -pin_name {rsp_tdata[5]} -layer M4 -location {0.1 100.0} -pin_size {0.2 0.024} -force_to_die_boundary

write_db $build_dir/cases/moved_pin.odb

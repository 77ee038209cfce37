source flow/setup.tcl
source flow/util.tcl
source flow/legalize.tcl

load_stage pdn
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer
# buffer_ports passes over inputs under case analysis, so the test pins get theirs here.
foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement
report_stage global_place
save_stage global_place

source flow/setup.tcl
source flow/util.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage groute
save_stage groute

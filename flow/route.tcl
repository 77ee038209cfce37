source flow/setup.tcl
source flow/util.tcl
source flow/corners.tcl

load_corners groute
set_routing_layers -signal $signal_layers -clock $clock_layers

# The guides of the global route stage are kept in its database.
if {![grt::have_routes]} {
    error "route: groute.odb holds no global route"
}

# DETAILED ROUTE
# ROUTE_END_ITER stops the router after that many iterations, with the violations left in the database.
set end_args {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
    set end_args [list -droute_end_iter $::env(ROUTE_END_ITER)]
    puts "route: stopping after $::env(ROUTE_END_ITER) iterations"
}
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -drc_report_iter_step 1 -verbose 1 {*}$end_args

set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
    set file [open $build_dir/reports/route_drc.rpt]
    while {[gets $file line] >= 0} {
        if {[string match violation* $line]} { incr violations }
    }
    close $file
}
puts "route: $violations routing violations"

save_stage route

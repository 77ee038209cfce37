source flow/setup.tcl
source flow/util.tcl

# The routing heatmap exists only in a GUI session, so this runs under an offscreen display
# and routes the placed design again rather than reading the saved guides. flow/congestion.py draws the picture.
if {[catch {
    read_kit
    read_db $build_dir/place.odb
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route

    # HEATMAP AND OUTLINE
    gui::dump_heatmap Routing $build_dir/reports/congestion.csv
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set file [open $build_dir/reports/outline.txt w]
    puts $file "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        puts $file "macro [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]"
    }
    close $file
} message]} {
    puts stderr "congestion: $message"
    exit 1
}
exit

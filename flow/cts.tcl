source flow/setup.tcl
source flow/util.tcl
source flow/corners.tcl

load_corners scan
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers. Their
# clock pins leave the net for the build and then join the leaf net of the nearest register of the same clock.
set macro_clocks {}
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set nearest NULL
        set nearest_distance inf
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {![string match SDFH* [[$flop getMaster] getName]]} continue
            set box [$flop getBBox]
            set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $flop
                set nearest_distance $distance
            }
        }
        if {$nearest eq "NULL"} { error "cts: [$inst getName]/[[$iterm getMTerm] getName] has no register on [$net getName]" }
        lappend macro_clocks $iterm $nearest
        $iterm disconnect
    }
}

# CLOCK TREE
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets

foreach {iterm flop} $macro_clocks {
    $iterm connect [[$flop findITerm CLK] getNet]
}
puts "cts: [expr {[llength $macro_clocks] / 2}] SRAM clock pins on register leaf nets"

detailed_placement -max_displacement {2000 400}

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_tree

# REPAIR
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 10
repair_timing -hold -hold_margin 10

# LEGALIZATION
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage cts
report_corners cts
save_stage cts

source flow/setup.tcl
source flow/util.tcl

read_kit
read_verilog $build_dir/synth.v
link_design $design_name
read_constraints func

# SCAN FLOPS
source flow/scan.tcl

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set macro_area 0.0
foreach inst [macro_instances] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set margin $core_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2 + macros %.0f um2 fill %.1f%% of the frozen core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
proc macro_named {pattern} {
    set found {}
    foreach inst [macro_instances] {
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# Stack the macros of one column down from the north core edge. Abutting macros left the router
# an M4 spacing marker at the lowest read-data pin of each upper macro, against the obstruction of
# the macro below (run layers-1); the gap is a multiple of the M4 pitch, so pins stay on tracks.
proc place_column {x orientation patterns} {
    global core_top stack_gap
    set y $core_top
    foreach pattern $patterns {
        set inst [macro_named $pattern]
        set height [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set y [expr {$y - $height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set y [expr {$y - $stack_gap}]
    }
}

proc snap {value} {
    return [expr {0.432 * round($value / 0.432)}]
}

set core_top [expr {$margin + $core_height}]
set data_width 33.25
set check_width 16.72
set group {u_staging\.g_group\\?\[%d\\?\]\.u_%s\.u_macro$}

set x_a [snap $column_x0]
set x_b [snap [expr {$x_a + $data_width + $channel_width}]]
set x_c [snap [expr {$x_b + $data_width}]]
set x_d [snap [expr {$x_c + $data_width + $channel_width}]]
set x_e [snap [expr {$x_d + $data_width}]]
set x_f [snap [expr {$x_e + $check_width + $channel_width}]]

place_column $x_a MY [list [format $group 0 data_lo] [format $group 0 data_hi]]
place_column $x_b R0 [list [format $group 1 data_lo] [format $group 1 data_hi]]
place_column $x_c MY [list [format $group 2 data_lo] [format $group 2 data_hi]]
place_column $x_d R0 [list [format $group 3 data_lo] [format $group 3 data_hi]]
place_column $x_e MY [lmap index {0 1 2 3} {format $group $index check}]
place_column $x_f R0 [list {u_tag_table\.u_macro$} {u_context\.u_context_ram\.u_macro$}]

set placed [llength [macro_instances]]
if {$placed != 14} {
    error "floorplan: $placed macros, 14 expected"
}

# KEEP-OUT
# The thermal sensor sits under the southeast corner: no cells, signal wires or pins there.
set keepout [lmap value [list [expr {$die_width - $keepout_size}] 0 $die_width $keepout_size] {expr {round($value * $dbu)}}]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
odb::dbBlockage_create $block {*}$keepout
foreach layer $blocked_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y2 || [$box xMax] <= $keepout_x1} continue
    set name [$row getName]
    set site_width [[$row getSite] getWidth]
    set count [expr {($keepout_x1 - [$box xMin]) / $site_width}]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set row_site [$row getSite]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $count $site_width
}

# PINS
proc track {value offset pitch} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# Spread the ports evenly from 'from' to 'to' along one edge, in the order given.
proc place_edge {edge names from to} {
    global die_width die_height pin_h_layer pin_v_layer
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
    set position $from
    foreach name $names {
        switch $edge {
            west  { set layer $pin_h_layer; set x 0.1; set y [track $position 0.012 0.048] }
            east  { set layer $pin_h_layer; set x [expr {$die_width - 0.1}]; set y [track $position 0.012 0.048] }
            south { set layer $pin_v_layer; set y 0.1; set x [track $position 0.012 0.048] }
            north { set layer $pin_v_layer; set y [expr {$die_height - 0.1}]; set x [track $position 0.012 0.048] }
        }
        set size [expr {$edge in {west east} ? {0.2 0.024} : {0.024 0.2}}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc bits {name width} {
    set found {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend found "$name\[$bit\]"
    }
    return $found
}

set completions [concat cpl_tvalid cpl_tready cpl_tlast [bits cpl_tuser 8] [bits cpl_tdata 512]]
set host_reads [concat [bits hrd_addr 64] [bits hrd_beats 4] [bits hrd_tag 7] hrd_valid hrd_ready]
place_edge west $completions 6.0 [expr {$die_height - 36.0}]
place_edge west $host_reads [expr {$die_height - 33.0}] [expr {$die_height - 6.0}]

set responses {}
for {set byte 0} {$byte < 64} {incr byte} {
    lappend responses {*}[lrange [bits rsp_tdata 512] [expr {8 * $byte}] [expr {8 * $byte + 7}]] "rsp_tkeep\[$byte\]"
}
lappend responses rsp_tlast rsp_stomp rsp_tvalid rsp_tready
place_edge east $responses [expr {$keepout_size + 6.0}] [expr {$die_height - 6.0}]

place_edge north [concat desc_valid desc_ready [bits desc_data 128]] 6.0 [expr {$column_x0 - 6.0}]
place_edge north [concat err_valid [bits err_qp 8] [bits err_cause 2]] [expr {$die_width - 24.0}] [expr {$die_width - 6.0}]

place_edge south [concat scan_en test_mode [bits scan_in 16] [bits scan_out 16]] 6.0 30.0
set middle [expr {$die_width / 2}]
place_edge south [concat reg_req reg_ack reg_we [bits reg_addr 16] [bits reg_wdata 32] [bits reg_rdata 32]] \
    [expr {$middle - 50.0}] [expr {$middle - 4.0}]
place_edge south {clk rst_n reg_clk reg_rst_n} [expr {$middle - 1.0}] [expr {$middle + 2.0}]

foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "floorplan: port [$bterm getName] has no place on an edge"
    }
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

save_stage floorplan
puts "floorplan: [llength [$block getInsts]] instances, [llength [$block getBTerms]] pins"

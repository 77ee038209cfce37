source flow/setup.tcl
source flow/util.tcl

set odb $build_dir/place.odb
if {[info exists ::env(CHECK_ODB)]} { set odb $::env(CHECK_ODB) }
read_kit
read_db $odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

proc covers {box x1 y1 x2 y2} {
    return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}

# SETTINGS
if {$keepout_size != 30.0} { fail "keep-out is $keepout_size um, not 30" }
if {[lindex [split $signal_layers -] end] ne "M7" || [lindex [split $clock_layers -] end] ne "M7"} {
    fail "signal routing stops at [lindex [split $signal_layers -] end], not M7"
}
if {$blocked_layers ne {M1 M2 M3 M4 M5 M6 M7}} { fail "keep-out blocks $blocked_layers" }

set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.7) > 0.03} { fail [format "die aspect is %.3f, not 1.7" $aspect] }

# OUTLINE
# Fixed at RTL freeze, in um from the die's lower left corner
proc outline_differs {name box frozen} {
    set actual [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.2f [um $value]}]
    foreach value $actual wanted $frozen {
        if {round($value * $::dbu) != round($wanted * $::dbu)} {
            fail "$name is [join $actual { }], not [join $frozen { }]"
            return
        }
    }
}
outline_differs die $die {0 0 341.28 203.04}
outline_differs core $core {2.16 2.16 339.12 200.88}

# UTILIZATION
# Fillers are left out, so that the final database is held to the same range as the placed one.
set used 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
puts [format "utilization %.1f%% of a %.1f x %.1f um core" [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]]]
if {$utilization < 0.50 || $utilization > 0.65} {
    fail [format "placed utilization %.1f%% is outside 50 to 65%%" [expr {100 * $utilization}]]
}

# KEEP-OUT
set keepout_x1 [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_y2 [expr {[$die yMin] + round($keepout_size * $dbu)}]
set keepout [list $keepout_x1 [$die yMin] [$die xMax] $keepout_y2]

foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} { fail "[$inst getName] lies in the keep-out" }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box {*}$keepout]} { fail "pin [$bterm getName] lies in the keep-out" }
        }
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} { fail "row [$row getName] reaches into the keep-out" }
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$keepout]} { set placement_blocked 1 }
}
if {!$placement_blocked} { fail "no hard placement blockage covers the keep-out" }

set routing_blocked {}
foreach obstruction [$block getObstructions] {
    if {[covers [$obstruction getBBox] {*}$keepout]} {
        lappend routing_blocked [[[$obstruction getBBox] getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $routing_blocked} { fail "no $layer routing blockage covers the keep-out" }
}

# PINS
proc edge_of {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

proc center {bterm axis} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

set sides {
    {^cpl_}                                      west
    {^hrd_}                                      west
    {^rsp_}                                      east
    {^desc_}                                     north
    {^err_}                                      north
    {^(reg_|clk$|rst_n$|scan_|test_mode$)}       south
}
set span {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        fail "port $name is not placed"
        continue
    }
    set edge [edge_of $bterm]
    set expected ""
    foreach {pattern side} $sides {
        if {[regexp $pattern $name]} { set expected $side; break }
    }
    if {$expected eq ""} {
        fail "port $name belongs to no interface"
    } elseif {$edge ne $expected} {
        fail "port $name is on the $edge edge, not $expected"
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set wanted [expr {$expected in {west east} ? $pin_h_layer : $pin_v_layer}]
    if {$layer ne $wanted} { fail "port $name is on $layer, not $wanted" }

    regexp {^([a-z]+_|[a-z_]+$)} $name -> group
    if {[regexp {^(clk|rst_n|reg_clk|reg_rst_n)$} $name]} { set group clock }
    if {[regexp {^(scan_|test_mode)} $name]} { set group test }
    set axis [expr {$expected in {west east} ? "y" : "x"}]
    set position [center $bterm $axis]
    if {![dict exists $span $group]} { dict set span $group [list $position $position] }
    lassign [dict get $span $group] low high
    dict set span $group [list [expr {min($low, $position)}] [expr {max($high, $position)}]]
}

proc before {first second what} {
    if {![dict exists $::span $first] || ![dict exists $::span $second]} {
        fail "no $first or $second ports"
    } elseif {[lindex [dict get $::span $first] 1] >= [lindex [dict get $::span $second] 0]} {
        fail $what
    }
}
before cpl_ hrd_ "hrd_ is not at the north end of the west edge"
before desc_ err_ "desc_ is not west of err_ on the north edge"
before test reg_ "scan_ and test_mode are not at the west end of the south edge"
before test clock "scan_ and test_mode are not west of the clock pins"

set previous -1
for {set bit 0} {$bit < 512} {incr bit} {
    set bterm [$block findBTerm "rsp_tdata\[$bit\]"]
    if {$bterm eq "NULL"} { fail "rsp_tdata\[$bit\] is missing"; break }
    set y [center $bterm y]
    if {$y <= $previous} { fail "rsp_tdata\[$bit\] is out of bit order"; break }
    set previous $y
}

# MACROS
# Expected orientation by instance: data pins face channel 1 (groups 0 and 1), channel 2 (groups 2 and 3)
# and channel 3 (check bits, tag table, context).
set plan {
    {g_group\\?\[0\\?\]\.u_data_(lo|hi)\.}   MY  north
    {g_group\\?\[1\\?\]\.u_data_(lo|hi)\.}   R0  north
    {g_group\\?\[2\\?\]\.u_data_(lo|hi)\.}   MY  north
    {g_group\\?\[3\\?\]\.u_data_(lo|hi)\.}   R0  north
    {g_group\\?\[[0-3]\\?\]\.u_check\.}      MY  north
    {^u_tag_table\.}                         R0  north
    {u_context\.u_context_ram\.}             R0  north
}
set macros [macro_instances]
if {[llength $macros] != 14} { fail "[llength $macros] macros, 14 expected" }
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient ""
    foreach {pattern wanted column_edge} $plan {
        if {[regexp $pattern $name]} { set orient $wanted; break }
    }
    if {$orient eq ""} {
        fail "macro $name is not in the floorplan"
        continue
    }
    if {[$inst getOrient] ne $orient} { fail "macro $name is [$inst getOrient], not $orient" }

    # The pin edge is west in R0 and east in MY: the strip beside it must be free of other macros.
    set reach [expr {round(10.0 * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set strip [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] {*}$strip]} {
            fail "macro $name faces [$other getName] instead of a channel"
        }
    }
    if {[lindex $strip 0] < [$core xMin] || [lindex $strip 2] > [$core xMax]} {
        fail "macro $name faces the core edge"
    }
}

# Each macro column is flush with the north core edge, and each macro below another lies the
# stacking gap under it.
set gap [expr {round($stack_gap * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} continue
    set above 0
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box yMin] == [$box yMax] + $gap && [$other_box xMin] == [$box xMin]} { set above 1 }
    }
    if {!$above} { fail "macro [$inst getName] is neither flush with the north edge nor $stack_gap um under another macro" }
}

# ROUTING LAYERS
set signal_top 7
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set layers {}
    set keepout_layers {}
    while {[$paths getNextPath $path]} {
        lappend layers [[$path cget -layer] getName]
        while {[$paths getNextShape $path_shape]} {
            set layer [[$path_shape cget -layer] getName]
            lappend layers $layer
            if {[overlaps [$path_shape cget -shape] {*}$keepout]} { lappend keepout_layers $layer }
        }
    }
    foreach layer [lsort -unique $layers] {
        if {[regexp {^M([0-9])$} $layer -> level] && $level > $signal_top} {
            fail "signal net [$net getName] uses $layer"
            break
        }
    }
    if {[llength $keepout_layers]} {
        fail "signal net [$net getName] is routed in the keep-out on [lsort -unique $keepout_layers]"
    }
}
puts "routed signal nets $routed"
foreach net {VDD VSS} {
    set layers {}
    set supply [$block findNet $net]
    if {$supply eq "NULL"} { fail "no $net net"; continue }
    foreach swire [$supply getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { lappend layers [[$shape getTechLayer] getName] }
        }
    }
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
        if {$layer ni $layers} { fail "$net has no $layer straps" }
    }
}

# SCAN
set scan_ports {scan_en test_mode}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach name $scan_ports {
    if {[$block findBTerm $name] eq "NULL"} { fail "scan port $name is missing" }
}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
        if {[is_spare $inst]} continue
        incr scan
        if {[[$inst findITerm SE] getNet] eq "NULL"} { fail "scan enable of [$inst getName] is open" }
        if {[tie_of [$inst findITerm CLK]] ne "NULL"} {
            fail "flop [$inst getName] has a tied clock but not the spare prefix $spare_prefix"
        }
    } elseif {[regexp {^DFF|^DHL|^DLL} $master] && !([regexp {^DFFASRHQN} $master] && [regexp {^u_rst_sync} [$inst getName]])} {
        # Only the reset synchronizers stay outside the chains.
        fail "flop [$inst getName] ($master) is not a scan flop"
    }
}
puts "scan flops $scan"

# SPARES
# Every input of a spare, a flop's clock too, is on a tie cell of its own that carries the prefix as well,
# and no spare lies in the macro array.
set array {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![llength $array]} { set array [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    lassign $array x1 y1 x2 y2
    set array [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
set spare_cells 0
set spare_flops 0
set spare_ties 0
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    set master [$inst getMaster]
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        incr spare_ties
        continue
    }
    incr spare_cells
    if {[string match SDFH* [$master getName]]} { incr spare_flops }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        set tie [tie_of $iterm]
        if {$tie eq "NULL" || ![is_spare $tie] || [llength [[$iterm getNet] getITerms]] != 2} {
            fail "spare [$inst getName] input [$mterm getName] is not on a spare tie cell of its own"
        }
    }
    if {[llength $array] && [overlaps [$inst getBBox] {*}$array]} { fail "spare [$inst getName] lies in the macro array" }
}
puts "spare cells $spare_cells ($spare_flops flops), spare tie cells $spare_ties"

# VERDICT
if {[llength $failures]} {
    error "check_floorplan: [llength $failures] failures in $odb"
}
puts "check_floorplan: $odb passes"

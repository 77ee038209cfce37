set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# MIX
set spare_clusters 50
set spare_halo 4.0                     ;# um from the macro array and from hard blockages
set spare_reach 8.0                    ;# um from a cluster's center to its farthest cell
set spare_tie TIELOx1_ASAP7_75t_L
set spare_mix {
    SDFHx1_ASAP7_75t_L  flop   3
    INVx1_ASAP7_75t_R   inv    2
    NAND2x1_ASAP7_75t_R nand2  2
    NAND3x1_ASAP7_75t_R nand3  1
    NOR2x1_ASAP7_75t_R  nor2   1
    AOI21x1_ASAP7_75t_R aoi21  1
    AOI22x1_ASAP7_75t_R aoi22  1
    OAI21x1_ASAP7_75t_R oai21  1
    OAI22x1_ASAP7_75t_R oai22  1
    XNOR2x2_ASAP7_75t_R xnor2  1
}
# XNOR2 outnumbers XOR2 five to one in the logic, and an XNOR2 with an inverter serves as an XOR2, so only
# every fourth cluster has an XOR2 in its place.
set spare_xor_every 4
set spare_xor XOR2x2_ASAP7_75t_R

# REGIONS
# Clusters go in the logic regions only: the core less the macro array with its channels and less every
# hard blockage (the thermal keep-out), each widened by the halo.
set core [$block getCoreArea]
set halo [expr {round($spare_halo * $dbu)}]
set excluded {}
set macro_box {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {![llength $macro_box]} {
        set macro_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $macro_box x1 y1 x2 y2
    set macro_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
if {![llength $macro_box]} { error "spares: no macros found" }
lassign $macro_box x1 y1 x2 y2
lappend excluded [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend excluded [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc spare_allowed {x1 y1 x2 y2} {
    global core excluded
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} { return 0 }
    foreach zone $excluded {
        lassign $zone zx1 zy1 zx2 zy2
        if {$x1 < $zx2 && $zx1 < $x2 && $y1 < $zy2 && $zy1 < $y2} { return 0 }
    }
    return 1
}

# CLUSTER CENTERS
# A square grid over the core, at the widest pitch that puts enough centers in the logic regions, then
# thinned evenly to the cluster count. A center counts only if the box of its reach across and half its
# reach up and down is allowed, which lets clusters into the south strip.
set reach [expr {round($spare_reach * $dbu)}]
set centers {}
for {set pitch [expr {round(60.0 * $dbu)}]} {$pitch > $reach} {incr pitch -50} {
    set centers {}
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
            if {[spare_allowed [expr {$x - $reach}] [expr {$y - $reach / 2}] [expr {$x + $reach}] [expr {$y + $reach / 2}]]} {
                lappend centers [list $x $y]
            }
        }
    }
    if {[llength $centers] >= $spare_clusters} break
}
if {[llength $centers] < $spare_clusters} {
    error "spares: only [llength $centers] cluster centers fit in the logic regions, $spare_clusters wanted"
}
set grid_count [llength $centers]
set picked {}
for {set cluster 0} {$cluster < $spare_clusters} {incr cluster} {
    lappend picked [lindex $centers [expr {int($cluster * $grid_count / double($spare_clusters))}]]
}
set centers $picked

# FREE SITES
# Each row keeps its occupied spans, every cell widened by the placement padding on both sides, so that a
# spare placed in a free span is already legal.
set rows {}
set row_spans [dict create]
set rows_at [dict create]
set site_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set index [llength $rows]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
    dict set row_spans $index {}
    dict lappend rows_at [$box yMin] $index
}
set pad [expr {$cell_padding * $site_width}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} continue
    foreach index [dict get $rows_at [$box yMin]] {
        lassign [lindex $rows $index] rx1 ry1 rx2
        if {[$box xMax] <= $rx1 || [$box xMin] >= $rx2} continue
        dict lappend row_spans $index [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
}
dict for {index spans} $row_spans {
    dict set row_spans $index [lsort -integer -index 0 $spans]
}

# The free site nearest to a point for a cell of the given width, as {row x}. Rows are tried outward from
# the point, until a row lies farther away than the best site found.
proc free_site {x y width} {
    global rows row_spans pad site_width reach
    set candidates {}
    set index 0
    foreach row $rows {
        lassign $row rx1 ry1 rx2 ry2
        set dy [expr {abs(($ry1 + $ry2) / 2 - $y)}]
        if {$dy <= $reach && $rx2 > $x - $reach && $rx1 < $x + $reach} {
            lappend candidates [list $dy $index]
        }
        incr index
    }
    set best {}
    set best_cost inf
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate dy index
        if {$dy >= $best_cost} break
        lassign [lindex $rows $index] rx1 ry1 rx2 ry2
        set start $rx1
        foreach span [concat [dict get $row_spans $index] [list [list [expr {$rx2 + $pad}] [expr {$rx2 + $pad}]]]] {
            lassign $span span_start span_end
            set low [expr {$start + $pad}]
            set high [expr {$span_start - $pad - $width}]
            if {$high >= $low} {
                set wanted [expr {min(max($x - $width / 2, $low), $high)}]
                set cell_x [expr {$rx1 + $site_width * int(ceil(($wanted - $rx1) / double($site_width)))}]
                if {$cell_x > $high} { set cell_x [expr {$cell_x - $site_width}] }
                if {$cell_x >= $low && [spare_allowed $cell_x $ry1 [expr {$cell_x + $width}] $ry2]} {
                    set cost [expr {abs($cell_x + $width / 2 - $x) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $index $cell_x]
                    }
                }
            }
            set start [expr {max($start, $span_end)}]
        }
    }
    return $best
}

proc place_spare {inst x y} {
    global rows row_spans pad
    set master [$inst getMaster]
    set site [free_site $x $y [$master getWidth]]
    if {![llength $site]} { error "spares: no free site within reach of [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] um for [$inst getName]" }
    lassign $site index cell_x
    lassign [lindex $rows $index] rx1 ry1 rx2 ry2 orient
    $inst setOrient $orient
    $inst setLocation $cell_x $ry1
    $inst setPlacementStatus PLACED
    set spans [dict get $row_spans $index]
    lappend spans [list [expr {$cell_x - $pad}] [expr {$cell_x + [$master getWidth] + $pad}]]
    dict set row_spans $index [lsort -integer -index 0 $spans]
}

# SPARES AND TIES
# Every input gets a tie cell of its own, a flop's clock too. A tie shared by a cluster would be split per
# load by the tie repair of the fix stage, which sends every new net to the router.
set tie_master [$db findMaster $spare_tie]
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { set tie_pin [$mterm getName] }
}
set spares {}
set ties {}
set cluster 0
foreach center $centers {
    lassign $center x y
    set number 0
    foreach {master_name kind count} $spare_mix {
        if {$kind eq "xnor2" && $cluster % $spare_xor_every == $spare_xor_every - 1} {
            set master_name $spare_xor
            set kind xor2
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        for {set copy 0} {$copy < $count} {incr copy} {
            set name [format "%s%02d_%s_%d" $spare_prefix $cluster $kind $number]
            incr number
            set inst [odb::dbInst_create $block $master $name]
            place_spare $inst $x $y
            lappend spares $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                set pin [$mterm getName]
                set tie [odb::dbInst_create $block $tie_master ${name}_tie_$pin]
                set net [odb::dbNet_create $block ${name}_$pin]
                [$tie findITerm $tie_pin] connect $net
                [$inst findITerm $pin] connect $net
                set box [[$inst findITerm $pin] getBBox]
                place_spare $tie [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
                lappend ties $tie
            }
        }
    }
    incr cluster
}

# LEGALIZATION
# Every other cell is locked, so that only the spares may move, and the spares should not need to.
set spare_names [dict create]
foreach inst [concat $spares $ties] {
    dict set spare_names [$inst getName] [$inst getLocation]
}
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $spare_names [$inst getName]]} continue
    dict set before [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moved 0
set other_shift 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $spare_names $name]} {
        lassign [dict get $spare_names $name] x0 y0
        if {$x != $x0 || $y != $y0} { incr moved }
    } else {
        lassign [dict get $before $name] x0 y0
        set other_shift [expr {max($other_shift, abs($x - $x0) + abs($y - $y0))}]
    }
}

# SUPPLIES AND DONT_TOUCH
# The supplies are connected first, because global_connect passes over a dont_touch cell. The logic gates
# and ties are then left alone by every later repair. The flops are not marked, because a dont_touch flop
# stops the tree builder and the repair (ODB-0370); no timing path reaches them.
global_connect
foreach inst [concat $spares $ties] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}

set flops [llength [lsearch -all -glob [lmap inst $spares {[$inst getMaster] getName}] SDFH*]]
puts [format "spares: %d cells (%d flops) and %d tie cells in %d clusters, %d centers at a %.2f um pitch thinned to %d" \
    [llength $spares] $flops [llength $ties] $spare_clusters $grid_count [expr {$pitch / double($dbu)}] [llength $centers]]
puts [format "spares: %d spare cells moved by legalization, largest move of any other cell %.3f um" \
    $moved [expr {$other_shift / double($dbu)}]]

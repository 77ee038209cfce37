source flow/setup.tcl
source flow/util.tcl
read_kit
read_db $::env(CASE_ODB)

# A spare flop in the west region with a tie cell on each input, its clock too, named by CASE_SPARE_NAME.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set name $::env(CASE_SPARE_NAME)
set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $name]
set core [$block getCoreArea]
set row NULL
foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box xMin] == [$core xMin] && ($row eq "NULL" || abs([$box yMin] - 100 * $dbu) < abs([[$row getBBox] yMin] - 100 * $dbu))} {
        set row $candidate
    }
}
set x [expr {[[$row getBBox] xMin] + round(20 * $dbu)}]
$flop setOrient [$row getOrient]
$flop setLocation $x [[$row getBBox] yMin]
$flop setPlacementStatus PLACED
foreach pin {CLK D SE SI} {
    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] ${name}_tie_$pin]
    set net [odb::dbNet_create $block ${name}_$pin]
    [$tie findITerm [lindex $tie_low 1]] connect $net
    [$flop findITerm $pin] connect $net
    set x [expr {$x + round(2 * $dbu)}]
    $tie setOrient [$row getOrient]
    $tie setLocation $x [[$row getBBox] yMin]
    $tie setPlacementStatus PLACED
}
global_connect

write_db $::env(CASE_OUT)

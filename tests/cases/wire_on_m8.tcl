source flow/setup.tcl
source flow/util.tcl
read_kit
read_db $::env(CASE_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bterm [$block findBTerm {cpl_tdata[0]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x [expr {[$box xMax] + round(10 * $dbu)}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

# A placed database has no wire yet; a routed one keeps its own and gains the segment.
set wire [[$bterm getNet] getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create [$bterm getNet]]
} else {
    $encoder append $wire
}
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + round(20 * $dbu)}] $y
$encoder end

write_db $::env(CASE_OUT)

source flow/setup.tcl
source flow/util.tcl
read_kit
read_db $::env(CASE_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set net [[$block findBTerm {rsp_tdata[0]}] getNet]
set y [expr {[$die yMin] + round(15 * $dbu)}]

# A placed database has no wire yet; a routed one keeps its own and gains the segment.
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
} else {
    $encoder append $wire
}
$encoder newPath [[[ord::get_db] getTech] findLayer M4] ROUTED
$encoder addPoint [expr {[$die xMax] - round(25 * $dbu)}] $y
$encoder addPoint [expr {[$die xMax] - round(5 * $dbu)}] $y
$encoder end

write_db $::env(CASE_OUT)

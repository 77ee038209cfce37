source flow/setup.tcl
source flow/util.tcl
read_kit
read_db $::env(CASE_ODB)

# The top row goes, so the core ends one row lower while the die stays.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] == [$core yMax]} {
        set row_height [$box dy]
        odb::dbRow_destroy $row
    }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $row_height}]]

write_db $::env(CASE_OUT)

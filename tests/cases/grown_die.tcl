source flow/setup.tcl
source flow/util.tcl
read_kit
read_db $::env(CASE_ODB)

# The die grows by one core grid step to the east, as a larger netlist at 52% would make it.
set block [ord::get_db_block]
set die [$block getDieArea]
set step [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $step}] [$die yMax]]

write_db $::env(CASE_OUT)

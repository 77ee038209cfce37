source flow/setup.tcl
suppress_message ORD 2011
read_db $::env(CASE_ODB)

# One unconnected buffer, named by the case, at the core's lower left corner.
set block [ord::get_db_block]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $::env(CASE_INSTANCE)]
set core [$block getCoreArea]
$inst setLocation [$core xMin] [$core yMin]
$inst setPlacementStatus PLACED
write_db $::env(CASE_OUT)

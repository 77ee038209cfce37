source flow/setup.tcl
source flow/util.tcl
read_kit
read_db $::env(CASE_ODB)

# The flop behind reg_ack, a chain member, takes a name with the spare prefix.
set inst [[ord::get_db_block] findInst u_reg_port.reg_ack_reg]
if {$inst eq "NULL"} { error "case: u_reg_port.reg_ack_reg is not in the database" }
$inst rename ${spare_prefix}reg_ack_reg

write_db $::env(CASE_OUT)

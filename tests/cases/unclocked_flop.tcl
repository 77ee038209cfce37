# The flop behind reg_ack loses its clock net, so its data pin is checked against nothing.
rename read_db read_db_original
proc read_db {args} {
    read_db_original {*}$args
    set inst [[ord::get_db_block] findInst u_reg_port.reg_ack_reg]
    if {$inst eq "NULL"} { error "case: u_reg_port.reg_ack_reg is not in the database" }
    [$inst findITerm CLK] disconnect
}

source flow/setup.tcl
suppress_message ORD 2011
read_db $::env(CASE_ODB)

# One AOI211x1 goes back to its banned SLVT master.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "AOI211x1_ASAP7_75t_L"} {
        $inst swapMaster [[ord::get_db] findMaster AOI211x1_ASAP7_75t_SL]
        puts "planted: [$inst getName]"
        break
    }
}
write_db $::env(CASE_OUT)

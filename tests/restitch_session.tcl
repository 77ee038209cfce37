source flow/setup.tcl
source flow/util.tcl
read_kit
read_db $::env(CASE_ODB)
source flow/restitch.tcl

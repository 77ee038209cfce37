source flow/setup.tcl
source flow/util.tcl
source flow/eco_setup.tcl

# The extraction drops the router's patches from the database in memory, so it runs in a session
# of its own that writes nothing else.
load_eco_corner $::env(ECO_EXTRACT_ODB) SS
extract_eco_parasitics $eco_rules $::env(ECO_EXTRACT_SPEF)

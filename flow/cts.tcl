source flow/setup.tcl
source flow/util.tcl

load_stage place

# CLOCK TREE
error "cts: the clock tree stage is not part of the flow yet"

source flow/setup.tcl
source flow/util.tcl

# KIT UPDATE
error "eco: the ECO stage is not part of the flow yet"

# The crossing constraints name the register port instance by a name that no longer exists.
file delete constraints/rre_crossings.sdc
set source [open repository/constraints/rre_crossings.sdc]
set text [read $source]
close $source
set patched [string map {u_reg_port. u_register_port.} $text]
if {$patched eq $text} { error "case: u_reg_port is not in rre_crossings.sdc" }
set target [open constraints/rre_crossings.sdc w]
puts -nonewline $target $patched
close $target

# The crossing constraints know only reg_rst_n, so the force-low gates on rst_n are not found.
file delete constraints/rre_crossings.sdc
set source [open repository/constraints/rre_crossings.sdc]
set text [read $source]
close $source
set patched [string map {"get_ports {rst_n reg_rst_n}" "get_ports {reg_rst_n}"} $text]
if {$patched eq $text} { error "case: the reset ports are not in rre_crossings.sdc" }
set target [open constraints/rre_crossings.sdc w]
puts -nonewline $target $patched
close $target

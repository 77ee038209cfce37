# The crossing bound of the core side starts on every clock pin in u_regs, the clock gates' too.
file delete constraints/rre_crossings.sdc
set source [open repository/constraints/rre_crossings.sdc]
set text [read $source]
close $source
set patched [string map {"get_pins -filter is_register_clock {u_regs.*/CLK}" "get_pins {u_regs.*/CLK}"} $text]
if {$patched eq $text} { error "case: the core side query is not in rre_crossings.sdc" }
set target [open constraints/rre_crossings.sdc w]
puts -nonewline $target $patched
close $target

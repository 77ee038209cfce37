# The reset pins lose their bound to the registers, so the register port's synchronizers on them are untimed.
file delete constraints/rre_crossings.sdc
set source [open repository/constraints/rre_crossings.sdc]
set text [read $source]
close $source
set patched [string map {"set_max_delay 900 -ignore_clock_latency -from $resets -to \[all_registers\]" ""} $text]
if {$patched eq $text} { error "case: the reset bound is not in rre_crossings.sdc" }
set target [open constraints/rre_crossings.sdc w]
puts -nonewline $target $patched
close $target

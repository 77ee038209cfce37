# The read data crossing back into reg_clk loses its bound and is timed edge to edge.
file delete constraints/rre_crossings.sdc
set source [open repository/constraints/rre_crossings.sdc]
set text [read $source]
close $source
set patched [string map {"set_max_delay 900 -ignore_clock_latency -from $core_side -to \[get_clocks reg_clk\]" ""} $text]
if {$patched eq $text} { error "case: the core side bound is not in rre_crossings.sdc" }
set target [open constraints/rre_crossings.sdc w]
puts -nonewline $target $patched
close $target

# The shift constraints lose the output delay of rsp_stomp.
file delete constraints/rre_shift.sdc
set source [open repository/constraints/rre_shift.sdc]
set text [read $source]
close $source
set patched [string map [list "rsp_tlast rsp_stomp\}\]" "rsp_tlast\}\]"] $text]
if {$patched eq $text} { error "case: the rsp_stomp output delay is not in rre_shift.sdc" }
set target [open constraints/rre_shift.sdc w]
puts -nonewline $target $patched
close $target

# Writes a chain of 100,001 inverters, one above the cell ceiling.
set count 100001
set file [open [lindex $argv 0] w]
puts $file "module rre (a, y);"
puts $file "  input a;"
puts $file "  output y;"
puts $file "  wire \[$count:0\] n;"
puts $file "  assign n\[0\] = a;"
puts $file "  assign y = n\[$count\];"
for {set i 0} {$i < $count} {incr i} {
    puts $file "  INVx1_ASAP7_75t_L g$i (.A(n\[$i\]), .Y(n\[[expr {$i + 1}]\]));"
}
puts $file "endmodule"
close $file

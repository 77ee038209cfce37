source flow/setup.tcl
source flow/util.tcl

read_kit
read_db $::env(DUMP_ODB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(DUMP_CSV) w]
puts $file "name,master,x1,y1,x2,y2"
set die [$block getDieArea]
puts $file "die,,0,0,[expr {[$die xMax] / $dbu}],[expr {[$die yMax] / $dbu}]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] ,]
}
close $file

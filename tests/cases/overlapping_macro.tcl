# One staging macro is moved half its width onto its neighbour in the column.
rename read_db read_db_original
proc read_db {args} {
    read_db_original {*}$args
    set macros [macro_instances]
    set inst [lindex $macros 0]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] + [$box getDY] / 2}]
    $inst setPlacementStatus FIRM
    puts "case: [$inst getName] moved up by half its height"
}

# The VDD pin of one macro is left off the VDD net.
rename read_db read_db_original
proc read_db {args} {
    read_db_original {*}$args
    set inst [lindex [macro_instances] 0]
    [$inst findITerm VDD] disconnect
    puts "case: [$inst getName]/VDD is open"
}

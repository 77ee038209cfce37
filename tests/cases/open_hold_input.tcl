source flow/setup.tcl
suppress_message ORD 2011
read_db $::env(CASE_ODB)

# The first hold cell of the database loses its input net.
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm disconnect }
    }
    puts "case: [$inst getName]"
    break
}
write_db $::env(CASE_OUT)

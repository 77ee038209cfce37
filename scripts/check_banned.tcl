source flow/setup.tcl

set design $::env(CHECK_BANNED_ODB)
set list $::env(CHECK_BANNED_LIST)

# BANNED MASTERS
if {![file exists $list]} { error "check_banned: FAIL $list is missing (make kit-update)" }
set banned {}
set file [open $list]
while {[gets $file line] >= 0} {
    if {[string trim $line] ne ""} { lappend banned [lindex $line 0] }
}
close $file
if {![llength $banned]} { error "check_banned: FAIL $list names no cell" }

# DESIGN
if {![file exists $design]} { error "check_banned: FAIL $design is missing" }
suppress_message ORD 2011
read_db $design

# INSTANCES
set found 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    incr cells
    set master [[$inst getMaster] getName]
    if {$master in $banned} {
        puts "check_banned: [$inst getName] is $master"
        incr found
    }
}
if {!$cells} { error "check_banned: FAIL $design holds no instance" }
if {$found} {
    puts "check_banned: FAIL $design: $found instances of banned cells"
    exit 1
}
puts "check_banned: $design passes, none of $cells instances is one of the [llength $banned] banned cells"

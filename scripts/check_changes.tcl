source flow/setup.tcl

set design $::env(CHECK_CHANGES_ODB)
set list $::env(CHECK_CHANGES_LIST)

# CHANGED INSTANCES
# The last line that names an instance gives its state at the end of the ECO: its new master, or removed.
if {![file exists $list]} { error "check_changes: FAIL $list is missing" }
set header "instance\told master\tnew master\treason"
set expected [dict create]
set rows 0
set number 0
set found_header 0
set file [open $list]
while {[gets $file line] >= 0} {
    incr number
    if {[string match {#*} $line]} { continue }
    if {!$found_header} {
        if {$line ne $header} {
            close $file
            error "check_changes: FAIL $list line $number is not the header line"
        }
        set found_header 1
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4 || [lindex $fields 0] eq "" || [lindex $fields 2] eq ""} {
        close $file
        error "check_changes: FAIL $list line $number is not an instance, two masters and a reason"
    }
    dict set expected [lindex $fields 0] [list [lindex $fields 2] $number]
    incr rows
}
close $file
if {!$found_header} { error "check_changes: FAIL $list has no header line" }

# DESIGN
if {![file exists $design]} { error "check_changes: FAIL $design is missing" }
suppress_message ORD 2011
read_db $design
set block [ord::get_db_block]
if {![llength [$block getInsts]]} { error "check_changes: FAIL $design holds no instance" }

# LISTED STATE AGAINST THE DATABASE
set wrong 0
dict for {name entry} $expected {
    lassign $entry master number
    set inst [$block findInst $name]
    if {$master eq "removed"} {
        if {$inst ne "NULL"} {
            puts "check_changes: $name is [[$inst getMaster] getName], not removed (line $number)"
            incr wrong
        }
    } elseif {$inst eq "NULL"} {
        puts "check_changes: $name is missing, not $master (line $number)"
        incr wrong
    } elseif {[[$inst getMaster] getName] ne $master} {
        puts "check_changes: $name is [[$inst getMaster] getName], not $master (line $number)"
        incr wrong
    }
}
set count [dict size $expected]
if {$wrong} {
    puts "check_changes: FAIL $design: $wrong of $count listed instances differ from $list"
    exit 1
}
puts "check_changes: $design passes, all $count instances of $list ($rows lines) as listed"

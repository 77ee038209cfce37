source flow/setup.tcl

set design $build_dir/final.odb
if {[info exists ::env(MEASURE_ODB)]} { set design $::env(MEASURE_ODB) }
set synth_netlist $build_dir/synth.v
if {[info exists ::env(MEASURE_SYNTH)]} { set synth_netlist $::env(MEASURE_SYNTH) }
set reports $build_dir/reports
if {[info exists ::env(MEASURE_REPORTS)]} { set reports $::env(MEASURE_REPORTS) }
set spare_prefix spare_
if {[info exists ::env(SPARE_PREFIX)]} { set spare_prefix $::env(SPARE_PREFIX) }
set stage [file rootname [file tail $design]]

foreach file [list $design $synth_netlist] {
    if {![file exists $file]} { error "cell_classes: FAIL $file is missing" }
}

# DESIGN
suppress_message ORD 2011
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $design
set block [ord::get_db_block]

# SYNTHESIZED INSTANCES
# Sizing keeps an instance's name, so every cell that synthesis made is found by name in its netlist.
set synthesized [dict create]
set file [open $synth_netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s+(\S+)\s+\\?(\S+)\s*\($} $line -> master name] && $master ni {module input output wire}} {
        dict set synthesized $name 1
    }
}
close $file
if {[dict size $synthesized] == 0} { error "cell_classes: FAIL $synth_netlist names no instance" }

# CLASS RULES
# The rules are tried in order and the first that fits gives the class. Names are those that the flow's
# scripts and the tools give to what they insert.
proc instance_class {inst} {
    global spare_prefix synthesized
    set name [$inst getName]
    set master [$inst getMaster]
    set cell [$master getName]
    set type [$master getType]
    # The database escapes the brackets of bus bits, which the netlist writes plain.
    set from_synthesis [dict exists $synthesized [string map {\\ ""} $name]]

    if {$spare_prefix ne "" && [string match $spare_prefix* $name]} { return [list "spare cells" $cell] }
    if {[$master isBlock]} { return [list macros $cell] }
    if {$type eq "CORE_WELLTAP"} { return [list taps $cell] }
    if {$type eq "CORE_SPACER"} {
        return [list "fill and decap" [expr {[string match DECAP* $cell] ? "decap" : "fill"}]]
    }
    if {$type in {CORE_TIEHIGH CORE_TIELOW}} { return [list "tie cells" $cell] }

    if {[string match SDF* $cell] && $from_synthesis} { return [list "scan flops" $cell] }
    if {[regexp {^(DFF|ASYNC_DFF)} $cell] && $from_synthesis} { return [list "flops without scan" $cell] }
    # A split gate keeps its own name for its first group of registers, so only the later copies are gate copies.
    if {[string match ICG* $cell]} {
        if {[regexp {_split\d+$} $name]} { return [list "gate copies" $cell] }
        if {$from_synthesis} { return [list "clock gates" $cell] }
        return {}
    }

    if {[regexp {^clkbal_\d+$} $name]} { return [list "balance buffers" $cell] }
    if {[regexp {^macro_clock_(pin_)?\d+$} $name]} { return [list "SRAM clock buffers" $cell] }
    if {[regexp {^clktrunk_\d+$} $name]} { return [list "clock trunk buffers" $cell] }
    if {[regexp {^gate_skew_\d+$} $name]} { return [list "gate delay buffers" $cell] }
    if {[regexp {^clktap_\d+$} $name]} { return [list "gate tap buffers" $cell] }
    if {[regexp {^(clkbuf|delaybuf|clkleaf)_} $name]} { return [list "clock tree buffers" $cell] }
    if {[regexp {^clkload\d+$} $name]} { return [list "clock dummy loads" $cell] }

    if {[regexp {^hold_patch_\d+$} $name]} { return [list "hold cells" "patch $cell"] }
    if {[regexp {^slew_patch_(SS|FF)_\d+$} $name]} { return [list "repair buffers" "slew patch"] }
    if {[regexp {^hold\d+$} $name]} { return [list "hold cells" "repair $cell"] }

    if {[regexp {^(input|output)\d+$} $name] || [regexp {^scan_(in|out)_buffer_\d+$} $name]} {
        return [list "port buffers" $cell]
    }
    # insert_buffer adds an index to the name that it is given.
    if {[regexp {^(\w+)_buffer\d*$} $name -> port] && [$::block findBTerm $port] ne "NULL"} {
        return [list "port buffers" $cell]
    }
    if {[regexp {^(place|rebuffer|split|wire|max_length|load_slew|fanout|max_cap|gain)\d+$} $name -> kind]} {
        return [list "repair buffers" $kind]
    }

    if {$from_synthesis} {
        return [list logic [expr {[regexp {^(BUF|INV)} $cell] ? "buffers and inverters" : "other"}]]
    }
    return {}
}

# CLOCK TREE LEVELS
# A tree buffer's level is the number of tree buffers between it and the clock port, through gates and
# the buffers that the flow adds, so the root buffer is at level 0.
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc tree_level {inst} {
    set level 0
    set seen [dict create]
    while 1 {
        set input [clock_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "cell_classes: FAIL [$inst getName] has no clock input net"
        }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} { return $level }
        set inst [net_driver $net]
        if {$inst eq "NULL"} { error "cell_classes: FAIL clock net [$net getName] has no driver" }
        if {[dict exists $seen $inst]} { error "cell_classes: FAIL clock path loops at [$inst getName]" }
        dict set seen $inst 1
        if {[regexp {^(clkbuf|delaybuf|clkleaf)_} [$inst getName]]} { incr level }
    }
}

# CLASSES
set counts [dict create]
set unmatched {}
set instance_file [open $reports/cell_classes_${stage}_instances.tsv.[pid] w]
puts $instance_file "# Generated by scripts/cell_classes.tcl from $design: the class of every instance"
puts $instance_file [join {instance master class detail} \t]
foreach inst [$block getInsts] {
    set found [instance_class $inst]
    if {![llength $found]} {
        lappend unmatched "[$inst getName] ([[$inst getMaster] getName])"
        continue
    }
    lassign $found class detail
    if {$class eq "clock tree buffers"} {
        set detail "level [tree_level $inst] $detail"
    }
    dict incr counts [list $class $detail]
    puts $instance_file [join [list [$inst getName] [[$inst getMaster] getName] $class $detail] \t]
}
close $instance_file
if {[llength $unmatched]} {
    foreach entry [lrange $unmatched 0 19] { puts "cell_classes: no class for $entry" }
    error "cell_classes: FAIL [llength $unmatched] instances of $design fit no class, the first [lindex $unmatched 0]"
}
file rename -force $reports/cell_classes_${stage}_instances.tsv.[pid] $reports/cell_classes_${stage}_instances.tsv

# REPORT
# The cell count of the project's records (scripts/cell_mix.tcl) leaves out macros, taps and fill, and
# counts tie cells, so the same total is given here.
set order {logic "scan flops" "flops without scan" "clock gates" "gate copies" "clock trunk buffers" "clock tree buffers" "clock dummy loads"
    "balance buffers" "SRAM clock buffers" "gate delay buffers" "gate tap buffers" "hold cells" "repair buffers" "port buffers" "tie cells"
    "spare cells" macros taps "fill and decap"}
set uncounted {macros taps "fill and decap"}
set class_totals [dict create]
dict for {key count} $counts {
    dict incr class_totals [lindex $key 0] $count
}
set all 0
set counted 0
set report [open $reports/cell_classes_$stage.tsv w]
puts $report "# Generated by scripts/cell_classes.tcl from $design; spare prefix $spare_prefix"
puts $report [join {class detail cells} \t]
foreach class $order {
    set total [expr {[dict exists $class_totals $class] ? [dict get $class_totals $class] : 0}]
    puts $report [join [list $class total $total] \t]
    foreach key [lsort -dictionary [dict keys $counts]] {
        if {[lindex $key 0] eq $class} { puts $report [join [list $class [lindex $key 1] [dict get $counts $key]] \t] }
    }
    puts [format "cell_classes: %-20s %6d" $class $total]
    incr all $total
    if {$class ni $uncounted} { incr counted $total }
}
foreach class [dict keys $class_totals] {
    if {$class ni $order} { error "cell_classes: FAIL class $class is missing from the report order" }
}
puts $report [join [list "all instances" total $all] \t]
puts $report [join [list "cells without macros, taps and fill" total $counted] \t]
close $report

set instances [llength [$block getInsts]]
if {$all != $instances} { error "cell_classes: FAIL $all instances counted, $instances in $design" }
puts "cell_classes: $stage: $all instances, $counted cells without macros, taps and fill"

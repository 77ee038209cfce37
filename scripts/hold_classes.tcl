source flow/setup.tcl
source flow/util.tcl
source flow/corners.tcl

set design $build_dir/final.odb
if {[info exists ::env(MEASURE_ODB)]} { set design $::env(MEASURE_ODB) }
set reports $build_dir/reports
if {[info exists ::env(MEASURE_REPORTS)]} { set reports $::env(MEASURE_REPORTS) }
set stage [file rootname [file tail $design]]
if {![file exists $design]} { error "hold_classes: FAIL $design is missing" }

# DESIGN AND TIMING
# load_corners reads the stage's database from build_dir, so it points at the database's own folder. The
# final database is timed on its extraction, an earlier one on placement estimates.
set build_dir [file dirname $design]
set ::clock_tree_built 1
load_corners $stage
set_propagated_clock [all_clocks]
set spef [file rootname $design].spef
if {$stage eq "final" && [file exists $spef]} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set parasitics "extraction $spef"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set block [ord::get_db_block]

# HOLD CELLS AND THEIR CHAINS
# Hold cells come from repair_timing -hold (hold*) and from the patch stage (hold_patch_*). A chain is a
# run of hold cells, each driving the next, and is named after its first cell.
proc is_hold {inst} {
    return [regexp {^hold(_patch_)?\d+$} [$inst getName]]
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { error "hold_classes: FAIL [$inst getName] has [llength $inputs] signal inputs" }
    return [lindex $inputs 0]
}

proc single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "hold_classes: FAIL [$inst getName] has no output"
}

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "hold_classes: FAIL [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no net" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    if {[llength [$net getBTerms]]} { return PORT }
    error "hold_classes: FAIL net [$net getName] has no driver"
}

set hold_cells {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} { lappend hold_cells $inst }
}

set chain_of [dict create]
foreach inst $hold_cells {
    set head $inst
    set steps 0
    while 1 {
        set driver [driver_of [single_input $head]]
        if {$driver eq "PORT" || ![is_hold $driver]} break
        set head $driver
        if {[incr steps] > [llength $hold_cells]} { error "hold_classes: FAIL hold cells loop at [$inst getName]" }
    }
    dict lappend chain_of $head $inst
}

# CLOCK GATE OF A REGISTER
# The clock gate (or gate copy) above a register's clock pin, through every buffer of the tree; "ungated"
# for a register fed from the clock port without a gate.
proc gate_of {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { return "" }
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "hold_classes: FAIL the clock path of [$inst getName] is open" }
        if {[llength [$net getBTerms]]} { return ungated }
        set driver [driver_of $iterm]
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set iterm [single_input $driver]
    }
    error "hold_classes: FAIL the clock path of [$inst getName] has no end"
}

proc original_gate {name} {
    regsub {_split\d+$} $name {} name
    return $name
}

# INTERFACES
# Port names begin with their interface, as the constraints group them.
set interfaces {desc_ descriptors err_ "error events" hrd_ "host reads" cpl_ completions rsp_ responses
    reg_rst_n resets rst_n resets reg_ "register port" scan_ scan test_mode "test mode"}

proc interface_of {port} {
    global interfaces
    foreach {prefix name} $interfaces {
        if {[string match $prefix* $port]} { return $name }
    }
    return "unknown interface"
}

proc pin_parts {pin} {
    if {[get_property $pin is_port]} { return [list PORT [get_full_name $pin]] }
    set inst [sta::sta_to_db_inst [$pin instance]]
    return [list $inst [get_property $pin lib_pin_name]]
}

proc is_synchronizer {inst} {
    return [regexp {(\.meta_reg|u_sync_\w+\.q_reg|u_rst_sync\w*\.stage\d_reg)$} [string map {\\ ""} [$inst getName]]]
}

# CLASS OF A PATH
# Tried in order: scan shift, reset and crossing, input port, SRAM input, SRAM read data, register to register,
# output port.
proc path_class {start end start_clock end_clock} {
    lassign [pin_parts $start] start_inst start_pin
    lassign [pin_parts $end] end_inst end_pin
    set end_master [expr {$end_inst eq "PORT" ? "" : [[$end_inst getMaster] getName]}]
    set start_master [expr {$start_inst eq "PORT" ? "" : [[$start_inst getMaster] getName]}]

    if {$end_pin eq "SI" && [string match SDF* $end_master]} { return [list "scan shift" "to SI"] }
    if {$end_pin in {SETN RESETN}} { return [list "reset and crossing" "reset pin $end_pin"] }
    if {$start_inst eq "PORT" && [interface_of $start_pin] eq "resets"} { return [list "reset and crossing" "from $start_pin"] }
    if {$end_inst ne "PORT" && [is_synchronizer $end_inst]} { return [list "reset and crossing" "synchronizer"] }
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        return [list "reset and crossing" "$start_clock to $end_clock"]
    }
    if {$start_inst eq "PORT"} { return [list "input port" [interface_of $start_pin]] }
    if {$end_inst ne "PORT" && [[$end_inst getMaster] isBlock]} {
        if {[regexp {^(wd_in|wdata_in|w_mask_in|wmask_in)} $end_pin]} { return [list "SRAM write data" $end_master] }
        regsub {\[\d+\]$} $end_pin {} pin_base
        return [list "SRAM inputs" "$pin_base $end_master"]
    }
    if {$start_inst ne "PORT" && [[$start_inst getMaster] isBlock]} { return [list "SRAM read data" $start_master] }
    if {$end_inst eq "PORT"} { return [list "output port" [interface_of $end_pin]] }
    set launch [gate_of $start_inst]
    set capture [gate_of $end_inst]
    if {$launch ne "" && $capture ne ""} {
        if {$launch eq "ungated" && $capture eq "ungated"} { return [list "register to register, ungated" ""] }
        if {$launch eq $capture} { return [list "register to register, one gate copy" [original_gate $launch]] }
        if {$launch ne "ungated" && $capture ne "ungated" && [original_gate $launch] eq [original_gate $capture]} {
            return [list "register to register, copies of one gate" [original_gate $launch]]
        }
        set from [expr {$launch eq "ungated" ? "ungated" : "gated"}]
        set to [expr {$capture eq "ungated" ? "ungated" : "gated"}]
        return [list "register to register, different gates" "$from to $to"]
    }
    return {}
}

proc clock_name {path side} {
    set edge [get_property $path ${side}_clock]
    if {$edge eq "" || $edge eq "NULL"} { return "" }
    return [get_name $edge]
}

# TRACING
# Each chain is judged by the worst hold path through its first cell, which is the path that its cells were
# added for. A chain that no timed hold path crosses is judged by the structure around it instead.
set counts [dict create]
set others {}
set untimed 0
set cell_file [open $reports/hold_classes_${stage}_cells.tsv.[pid] w]
puts $cell_file "# Generated by scripts/hold_classes.tcl from $design ($parasitics): each hold cell with its chain's path"
puts $cell_file [join {cell chain class detail startpoint endpoint "hold slack ps"} \t]
dict for {head members} $chain_of {
    set head_name [$head getName]
    set input [get_pins $head_name/[[[single_input $head] getMTerm] getName]]
    set paths [find_timing_paths -path_delay min -through $input -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set found [path_class $start $end [clock_name $path startpoint] [clock_name $path endpoint]]
        set slack [format %.1f [get_property $path slack]]
    } else {
        incr untimed
        set tail [lindex $members end]
        foreach member $members {
            set loads 0
            foreach iterm [[[single_output $member] getNet] getITerms] {
                if {![$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { incr loads }
            }
            if {!$loads} { set tail $member }
        }
        set tail_output [get_pins [$tail getName]/[[[single_output $tail] getMTerm] getName]]
        set ends [get_fanout -from $tail_output -endpoints_only -flat]
        set starts [get_fanin -to $input -startpoints_only -flat]
        if {![llength $ends] || ![llength $starts]} {
            error "hold_classes: FAIL the chain of $head_name reaches [llength $starts] startpoints and [llength $ends] endpoints"
        }
        set start [lindex $starts 0]
        set end [lindex $ends 0]
        set found [path_class $start $end "" ""]
        set slack untimed
    }
    if {![llength $found]} {
        set found [list other ""]
        foreach member $members { lappend others [$member getName] }
    }
    lassign $found class detail
    dict incr counts [list $class $detail] [llength $members]
    dict incr counts [list $class total] [llength $members]
    foreach member $members {
        puts $cell_file [join [list [$member getName] $head_name $class $detail [get_full_name $start] [get_full_name $end] $slack] \t]
    }
}
close $cell_file
file rename -force $reports/hold_classes_${stage}_cells.tsv.[pid] $reports/hold_classes_${stage}_cells.tsv

# REPORT
# Every class has a line, with none in it too, so that two databases compare line by line.
set order {"scan shift" "reset and crossing" "input port" "SRAM write data" "SRAM inputs" "SRAM read data" "output port"
    "register to register, ungated" "register to register, one gate copy" "register to register, copies of one gate"
    "register to register, different gates" other}
set report [open $reports/hold_classes_$stage.tsv w]
puts $report "# Generated by scripts/hold_classes.tcl from $design ($parasitics)"
puts $report [join {class detail cells} \t]
set total 0
foreach class $order {
    set count [expr {[dict exists $counts [list $class total]] ? [dict get $counts [list $class total]] : 0}]
    incr total $count
    puts [format "hold_classes: %-45s %5d" $class $count]
    puts $report [join [list $class total $count] \t]
    foreach key [lsort -dictionary [dict keys $counts]] {
        lassign $key key_class detail
        if {$key_class eq $class && $detail ni {total ""}} { puts $report [join [list $class $detail [dict get $counts $key]] \t] }
    }
}
foreach key [dict keys $counts] {
    if {[lindex $key 0] ni $order} { error "hold_classes: FAIL class [lindex $key 0] is missing from the report order" }
}
puts $report [join [list "all hold cells" total $total] \t]
puts $report [join [list "chains" total [dict size $chain_of]] \t]
puts $report [join [list "chains judged by structure" total $untimed] \t]
close $report
foreach name $others { puts "hold_classes: other: $name" }
if {$total != [llength $hold_cells]} { error "hold_classes: FAIL $total hold cells classed, [llength $hold_cells] found" }
puts "hold_classes: $stage: [llength $hold_cells] hold cells in [dict size $chain_of] chains, $untimed judged by structure,\
    [llength $others] other"

source flow/setup.tcl
source flow/util.tcl

set stage place
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
set failures {}

# CONSTRAINTS
# Both modes are read with strict queries; the placed design is then judged in the functional one.
read_kit
read_db $build_dir/$stage.odb
read_constraints shift
read_constraints func
source $platform_dir/setRC.tcl
estimate_parasitics -placement

puts "checks: [clock format [clock seconds] -format %T] timing setup"
set report $build_dir/reports/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock -no_output_delay > $report
set file [open $report]
set unconstrained [read $file]
close $file
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    lappend failures "timing setup is incomplete"
}

# Every path between the two clocks must be held by a crossing bound, never timed edge to edge.
foreach {from to} {reg_clk clk clk reg_clk} {
    with_output_to_variable crossing { report_checks -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1 }
    if {[regexp {Path Group: (\S+)} $crossing -> group] && $group ne "path"} {
        puts $crossing
        lappend failures "a $from to $to path has no crossing bound"
    }
}

# MACROS
puts "checks: [clock format [clock seconds] -format %T] macros"
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [macro_instances]
if {[llength $macros] != 14} {
    lappend failures "[llength $macros] macros, 14 expected"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend failures "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "$name is placed [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# PLACEMENT
puts "checks: [clock format [clock seconds] -format %T] placement"
with_output_to_variable placement { check_placement -verbose }
if {[regexp {ERROR|violation} $placement]} {
    puts $placement
    lappend failures "placement is not legal"
}

# SUPPLY PINS
puts "checks: [clock format [clock seconds] -format %T] supply"
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr unconnected
            if {$unconnected <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins are not on their net"
}

# M8 and M9 carry no resistance in the platform, and the grid check needs one.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $build_dir/reports/grid_$net.rpt} message]} {
        lappend failures "$net grid: $message"
    }
}

# VERDICT
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    error "flow checks: [llength $failures] failures on $stage.odb"
}
puts "flow checks: $stage.odb passes"

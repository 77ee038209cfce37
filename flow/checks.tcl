source flow/setup.tcl
source flow/util.tcl

set stage place
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
set mode func
if {[info exists ::env(CHECK_MODE)]} { set mode $::env(CHECK_MODE) }
set failures {}

# KIT
# The flop libraries are read through the copy that mended_liberty writes (flow/util.tcl), since the kit's
# clock gates pass no rising edge in shift mode as installed.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty [mended_liberty $lib]
}
read_db $build_dir/$stage.odb

# CONSTRAINTS
# Each mode is checked in a run of its own, because a delay or case value left over from another mode
# would hide one that this mode lacks. A list that reaches a constraint empty, or a start point that
# cannot start a path, only warns, so those warnings are failures here. A bound that ends on an inner
# pin (STA-1551) is meant and stays allowed.
sta::redirect_string_begin
set read_failed [catch {read_constraints $mode} read_error]
set read_messages [sta::redirect_string_end]
puts -nonewline $read_messages
if {$read_failed} {
    error $read_error
}
set unmatched [regexp -all -line -inline {^.*STA-(0473|1554|1555).*$} $read_messages]
if {[llength $unmatched]} {
    lappend failures "[expr {[llength $unmatched] / 2}] constraints of $mode mode match no valid object"
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# TIMING SETUP
# Shift mode is judged before the chains are stitched. Each SI pin then loops from its own flop, which is
# a real path once scan_en is high, so every endpoint, clock and port delay is held as in functional mode.
# Only the chains are left to the scan stage: scan_in drives nothing yet and scan_out is still tied low.
puts "checks: [clock format [clock seconds] -format %T] timing setup, $mode mode"
set report $build_dir/reports/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock -no_output_delay > $report
set file [open $report]
set unconstrained [read $file]
close $file

# check_setup lists an endpoint whose only start is an asynchronous input, which has no input delay, even
# when a crossing bound times it (the reset pins reach the register port's synchronizers). Such an endpoint
# is accepted once a path from a reset port to it is found under its set_max_delay, and any other line fails.
set left {}
set bounded {}
foreach line [split $unconstrained \n] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
    if {[regexp {^\s+(\S+)$} $line -> name] && [llength [get_pins -quiet $name]]} {
        set path [find_timing_paths -to [get_pins $name] -path_delay max]
        if {[llength $path] && [get_full_name [get_property $path startpoint]] in {rst_n reg_rst_n}
                && [get_property $path slack] ne "INF"} {
            lappend bounded "$name from [get_full_name [get_property $path startpoint]], slack [get_property $path slack]"
            continue
        }
    }
    if {[string trim $line] ne ""} {
        lappend left $line
    }
}
foreach line $bounded {
    puts "checks: bounded by a reset crossing only: $line"
}
if {[llength $left]} {
    puts [join $left \n]
    lappend failures "timing setup is incomplete"
}

# CROSSINGS
# Every path between the two clocks must be held by a crossing bound. A path that is timed edge to edge
# instead falls in the path group of its capture clock.
foreach {from to} {reg_clk clk clk reg_clk} {
    set timed [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_group $to -path_delay min_max -group_path_count 1]
    if {[llength $timed]} {
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_group $to -path_delay min_max
        lappend failures "a $from to $to path has no crossing bound"
    }
}

# The layout is judged once, in the functional run.
if {$mode eq "func"} {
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
}

# VERDICT
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    error "flow checks: [llength $failures] failures on $stage.odb in $mode mode"
}
puts "flow checks: $stage.odb passes in $mode mode"

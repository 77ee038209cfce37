proc read_kit {} {
    global tech_lef cell_lefs macro_lefs slow_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
}


# The kit's clock gates give their CLK to GCLK fall arc a condition on ENA and SE. Once scan_en holds SE
# high, the timer takes that condition as met and drops the unconditioned rise arc beside it, so no rising
# edge passes a gate in shift mode. A flop library is read through a copy in build/liberty with that
# condition removed; the copy is written under a name of its own and renamed, so that sessions side by
# side never read a half-written file. Other libraries are returned as they are.
proc mended_liberty {lib} {
    global build_dir
    if {![string match *_SEQ_* [file tail $lib]]} {
        return $lib
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set gates [regexp -all {clock_gating_integrated_cell} $text]
    set removed [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    if {$removed != $gates} {
        error "[file tail $lib]: $removed gate arc conditions removed for $gates clock gates"
    }
    file mkdir $build_dir/liberty
    set mended $build_dir/liberty/[file tail $lib]
    set partial $mended.[pid]
    set file [open $partial w]
    puts -nonewline $file $text
    close $file
    file rename -force $partial $mended
    return $mended
}

# While the SDC is read, a query that matches nothing stops the run, so a renamed register never
# silently drops a constraint. The tools' own scripts expect the plain commands afterwards.
set strict_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {mode} {
    global strict_commands
    namespace eval ::strict {}
    foreach command $strict_commands {
        rename ::$command ::strict::$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [uplevel 1 [list ::strict::COMMAND {*}$args]]
            if {![llength $found] && "-quiet" ni $args} {
                error "COMMAND $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc constraints/rre_$mode.sdc} message]
    foreach command $strict_commands {
        rename ::$command {}
        rename ::strict::$command ::$command
    }
    if {$failed} {
        error "constraints/rre_$mode.sdc: $message"
    }
}

proc load_stage {stage} {
    global build_dir
    read_kit
    read_db $build_dir/$stage.odb
    read_constraints func
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
}

proc report_stage {stage} {
    global build_dir
    set file $build_dir/reports/$stage.timing.txt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_design_area >> $file
    puts "$stage:"
    report_design_area
    report_wns -digits 1
    report_tns -digits 1
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# SPARE CELLS
proc is_spare {inst} {
    return [string match $::spare_prefix* [$inst getName]]
}

# The tie cell that drives a pin's net, or NULL
proc tie_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
            return [$other getInst]
        }
    }
    return NULL
}

yosys -import
source flow/setup.tcl

# READ
foreach lib [concat [kit_libs SS] $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --ignore-assertions --top $design_name]
foreach dir $::env(RTL_INCLUDE) {
    lappend slang_args -I$dir
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_name

# COARSE
# These are the steps of synth with two changes, so that every RTL register keeps a flop of its own name
# for the RTL check. memory_dff is not run, as it folds the read address flop of an array into the read
# port and brings it back unnamed. opt_dff gets -keepdc, as a flop without reset whose D simplifies to a
# constant would otherwise be replaced by that constant, which the RTL holds only after its first load.
proc did_something {} {
    return [string match true* [tee -q -s result.string scratchpad -get opt.did_something]]
}

# opt with -keepdc given to opt_dff alone. opt -keepdc also hands it to opt_expr, which then keeps the
# full width of the arithmetic and took 22 GB and 17 minutes.
proc opt_keep_flops {args} {
    set expr_args {}
    set reduce_args {}
    set dff_args {-keepdc}
    set clean_args {}
    if {"-full" in $args} {
        set expr_args -full
        set reduce_args -full
    }
    foreach option {-nodffe -nosdff} {
        if {$option in $args} { lappend dff_args $option }
    }
    if {"-purge" in $args} { set clean_args -purge }

    if {"-fast" in $args} {
        while 1 {
            opt_expr {*}$expr_args
            opt_merge
            scratchpad -unset opt.did_something
            opt_dff {*}$dff_args
            if {![did_something]} break
            opt_clean {*}$clean_args
        }
        opt_clean {*}$clean_args
        return
    }

    opt_expr {*}$expr_args
    opt_merge -nomux
    while 1 {
        scratchpad -unset opt.did_something
        opt_muxtree
        opt_reduce {*}$reduce_args
        opt_merge
        if {"-full" in $args} { opt_share }
        opt_dff {*}$dff_args
        opt_clean {*}$clean_args
        opt_expr {*}$expr_args
        if {![did_something]} break
    }
}

yosys proc
check
opt_expr
opt_clean
check
opt_keep_flops -nodffe -nosdff
fsm
opt_keep_flops
wreduce
peepopt
opt_clean
alumacc
share
opt_keep_flops
memory -nomap -nordff
opt_clean

# FINE
opt_keep_flops -fast -full

memory_map
opt_keep_flops -full

# The counter array has 11 words and is mapped as 16. The five words that are never written hold
# their undefined start state, so they are removed like any such word of an array.
opt_dff {n:$memory*}

techmap -map +/techmap.v -map $lcu_map
opt_keep_flops -fast
check

# Each flop is named after the register bit that it holds in its own module, before flattening
# merges that wire with the port it drives and the name moves to the parent.
splitnets -driver
yosys rename -wire -suffix _reg {t:$_*DFF*}

flatten
opt_keep_flops -full -purge

# FLOPS
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# GATES
setundef -zero
set lib_args {}
foreach lib [kit_libs SS] {
    lappend lib_args -liberty $lib
}
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

# NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# REPORTS
foreach lib $macro_libs {
    lappend lib_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$lib_args

proc count_cells {pattern} {
    return [llength [tee -q -s result.string select -list t:$pattern]]
}
set cells [count_cells *_ASAP7_75t_*]
set slvt [count_cells *_ASAP7_75t_SL]
set file [open $build_dir/reports/synth_cells.txt w]
puts $file "cells [expr {$cells + [count_cells fake*]}]"
puts $file "kit_cells $cells"
puts $file "macros [count_cells fake*]"
puts $file "flops [count_cells DFF*]"
puts $file "clock_gates [count_cells ICG*]"
puts $file "slvt_cells $slvt"
puts $file "slvt_share [format %.3f [expr {double($slvt) / $cells}]]"
close $file

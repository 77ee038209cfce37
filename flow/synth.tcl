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

# COARSE AND FINE
# memory_dff is kept out (-nordff), as it folds the read address flop of an array into the read port and
# brings it back unnamed, and the RTL check then finds no partner for the RTL's register.
synth -top $design_name -run :check -noabc -nordff -extra-map $lcu_map

# Each flop is named after the register bit that it holds in its own module, before flattening
# merges that wire with the port it drives and the name moves to the parent.
splitnets -driver
yosys rename -wire -suffix _reg {t:$_*DFF*}

flatten
opt -full -purge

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

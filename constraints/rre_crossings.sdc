# CROSSING REGISTERS
set port_side [get_pins {u_reg_port.*/CLK}]
set core_side [get_pins {u_regs.*/CLK}]
set resets [get_ports {rst_n reg_rst_n}]
set handshake_outputs {desc_ready cpl_tready hrd_valid rsp_tvalid err_valid reg_ack}

# The force-low gate of each output sits behind the port buffers, and each reset may be buffered on its way there.
proc past_buffers {net direction} {
    set found [list $net]
    while {1} {
        set pins [get_pins -quiet -of_objects [get_nets $net] -filter "direction == [expr {$direction eq {up} ? {output} : {input}}]"]
        set buffers [lsearch -all -inline -glob [lmap pin $pins {get_property [get_cells -of_objects $pin] ref_name}] BUF*]
        if {![llength $buffers] || [llength $pins] != 1} { return $found }
        set next [get_pins -of_objects [get_cells -of_objects $pins] -filter "direction == [expr {$direction eq {up} ? {input} : {output}}]"]
        set net [get_full_name [get_nets -of_objects $next]]
        lappend found $net
    }
}
set reset_nets [concat [past_buffers rst_n down] [past_buffers reg_rst_n down]]
set force_low {}
foreach output $handshake_outputs {
    set net [lindex [past_buffers $output up] end]
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {![llength $driver]} continue
    set gate [get_cells -of_objects $driver]
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        if {[get_full_name [get_nets -of_objects $pin]] in $reset_nets} { lappend force_low $pin }
    }
}

# REGISTER HANDSHAKE
# The request toggle and the held request cross into clk through a synchronizer, so they are bounded to one clk period instead of timed against reg_clk edges.
set_max_delay 900 -ignore_clock_latency -from $port_side -to [get_clocks clk]
# Hold is meaningless between asynchronous clocks; the synchronizer covers it.
set_false_path -hold -from $port_side -to [get_clocks clk]
# The response toggle and the held read data cross back into reg_clk the same way.
set_max_delay 900 -ignore_clock_latency -from $core_side -to [get_clocks reg_clk]
# Hold is meaningless between asynchronous clocks; the synchronizer covers it.
set_false_path -hold -from $core_side -to [get_clocks reg_clk]

# RESETS
# Both resets are asserted asynchronously, so every path from them is bounded rather than clocked.
set_max_delay 900 -ignore_clock_latency -from $resets -to [all_registers]
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from $resets -to [all_registers]
# The force-low of each handshake output is bounded up to the reset input of its gate, because the output delay of reg_ack alone exceeds the bound.
set_max_delay 900 -ignore_clock_latency -from $resets -to $force_low
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from $resets -to $force_low

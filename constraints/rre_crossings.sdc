# CROSSING REGISTERS
# The clock gates in u_regs match the register pattern too. A bound that starts on a gate's clock pin
# stops the clock there, so only register clock pins are taken.
set port_side [get_pins -filter is_register_clock {u_reg_port.*/CLK}]
set core_side [get_pins -filter is_register_clock {u_regs.*/CLK}]
set resets [get_ports {rst_n reg_rst_n}]
set handshake_outputs [get_ports {desc_ready cpl_tready hrd_valid rsp_tvalid err_valid reg_ack}]

# FORCE-LOW GATES
# The force-low gate of each output is the first cell behind its port buffers, and its reset pin is the
# input that a reset port reaches. Placement buffers both paths, so the gates are found by tracing, and
# an output without such a pin stops the read rather than dropping its bound.
set reset_names [lmap port $resets {get_full_name $port}]
set force_low {}
foreach output $handshake_outputs {
    set driver [get_pins -of_objects [get_nets [get_full_name $output]] -filter "direction == output"]
    while {[get_property [get_cells -of_objects $driver] is_buffer]} {
        set buffer_input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        set driver [get_pins -of_objects [get_nets -of_objects $buffer_input] -filter "direction == output"]
    }
    set reset_pins {}
    foreach pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs all] {
            if {[get_full_name $start] in $reset_names} {
                lappend reset_pins $pin
                break
            }
        }
    }
    if {![llength $reset_pins]} {
        error "no reset reaches the force-low gate of [get_full_name $output]"
    }
    lappend force_low {*}$reset_pins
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

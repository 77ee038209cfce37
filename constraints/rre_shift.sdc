# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 100 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# MODE
# The tester holds scan enable and test mode high while it shifts the chains.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# Both resets stay released while the chains shift.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

source constraints/rre_environment.sdc

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set core_inputs [get_ports {desc_valid desc_data[*] hrd_ready cpl_tvalid cpl_tdata[*] cpl_tuser[*] cpl_tlast rsp_tready scan_in[*]}]
set core_outputs [get_ports {desc_ready err_valid err_qp[*] err_cause[*] hrd_valid hrd_tag[*] hrd_addr[*] hrd_beats[*] cpl_tready rsp_tvalid rsp_tdata[*] rsp_tkeep[*] rsp_tlast rsp_stomp scan_out[*]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# REGISTER CLOCK PORTS
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 3000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 3000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

source constraints/rre_crossings.sdc

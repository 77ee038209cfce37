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
set core_inputs [get_ports {desc_valid desc_data[*] hrd_ready cpl_tvalid cpl_tdata[*] cpl_tuser[*] cpl_tlast rsp_tready}]
set core_outputs [get_ports {desc_ready err_valid err_qp[*] err_cause[*] hrd_valid hrd_tag[*] hrd_addr[*] hrd_beats[*] cpl_tready rsp_tvalid rsp_tdata[*] rsp_tkeep[*] rsp_tlast rsp_stomp}]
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

# SCAN PORTS
# Chain 0 shifts on reg_clk and chains 1 to 15 on clk.
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$register -max 3000 [get_ports {scan_out[0]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[0]}]

source constraints/rre_crossings.sdc

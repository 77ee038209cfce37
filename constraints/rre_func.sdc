# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 100 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# MODE
# Scan enable and test mode are held low by the tester in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/rre_environment.sdc

# DESCRIPTORS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 410 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 410 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# ERROR EVENTS
set_output_delay {*}$core -max 450 [get_ports {err_valid err_qp[*] err_cause[*]}]
set_output_delay {*}$core -min 0 [get_ports {err_valid err_qp[*] err_cause[*]}]

# HOST READS
set_input_delay {*}$core -max 360 [get_ports hrd_ready]
set_input_delay {*}$core -min 0 [get_ports hrd_ready]
set_output_delay {*}$core -max 360 [get_ports {hrd_valid hrd_tag[*] hrd_addr[*] hrd_beats[*]}]
set_output_delay {*}$core -min 0 [get_ports {hrd_valid hrd_tag[*] hrd_addr[*] hrd_beats[*]}]

# COMPLETIONS
set_input_delay {*}$core -max 360 [get_ports {cpl_tvalid cpl_tdata[*] cpl_tuser[*] cpl_tlast}]
set_input_delay {*}$core -min 0 [get_ports {cpl_tvalid cpl_tdata[*] cpl_tuser[*] cpl_tlast}]
set_output_delay {*}$core -max 360 [get_ports cpl_tready]
set_output_delay {*}$core -min 0 [get_ports cpl_tready]

# RESPONSES
set_input_delay {*}$core -max 410 [get_ports rsp_tready]
set_input_delay {*}$core -min 0 [get_ports rsp_tready]
set_output_delay {*}$core -max 410 [get_ports {rsp_tvalid rsp_tdata[*] rsp_tkeep[*] rsp_tlast rsp_stomp}]
set_output_delay {*}$core -min 0 [get_ports {rsp_tvalid rsp_tdata[*] rsp_tkeep[*] rsp_tlast rsp_stomp}]

# REGISTER PORT
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max 2000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN DATA
# Chain 0 holds the reg_clk flops and chains 1 to 15 the clk flops, so each chain's ports follow its clock.
# scan_en is held low here, so scan_in reaches no register; scan_out still carries its chain's last flop. Each
# port gets the budget of the functional ports on its clock, so that a neighbor reading scan_out in this mode
# has a figure to plan against.
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 410 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 410 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 2000 [get_ports {scan_in[0]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$register -max 2000 [get_ports {scan_out[0]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[0]}]

source constraints/rre_crossings.sdc

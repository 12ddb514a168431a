source $::env(BLOCK_SDC)

# scan stays free in the flow, so that shift paths get their hold repair as well
unset_case_analysis [get_ports {scan_en scan_mode}]
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]
set_input_delay {*}$core_edge -max 16.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -max 16.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$apb_edge -max 16.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[8]}]

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 8.547 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The requirements limit clock slew: 150 ps at every pin of the clock network,
# at every corner, which sign-off's electrical check then reads per corner.
set_max_transition 0.150 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the adc views carry the sheet's single figure at every corner, so the macro is derated as a typical-only view
set_timing_derate -early 0.90 -cell_delay [get_cells u_adc]
# late side of the same typical-only derate
set_timing_derate -late 1.10 -cell_delay [get_cells u_adc]

# scan is idle in functional mode, so the scan muxes pass functional data and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# results link on clk
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 3.4 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 3.85 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {res_valid res_data[*]}]

# apb and interrupt on pclk
set apb_edge [at_mean_arrival pclk]
set_input_delay {*}$apb_edge -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_edge -max 9.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# adc macro
# u_adc is timed through its Liberty arcs, so the sample bus and the gain code need no port delays.
# SMP pin to capture register: 8.547 - 5.55 x 1.10 - 0.25 - setup leaves about 1.9 ns at the slow corner.
# gain register to GAIN pin: 8.547 - 5.55 - 0.25 - clock-to-out leaves about 2.3 ns.

# clock domain crossings
# clk and pclk are asynchronous. Every crossing goes through the request and acknowledge
# synchronizers of the APB slave, whose address and data are held stable while the request
# is high, so only the wire delay into the first stage needs a bound, and hold has no meaning.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the same bound from pclk to clk, for the same reason
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# asynchronous clocks have no hold relation from clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# asynchronous clocks have no hold relation from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# rst_n and presetn assert asynchronously and are released through reset synchronizers,
# so their own paths need only a bound on the delay into the synchronizers' clear pins.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan ports keep a budget in functional mode too, since the partitions' chain pins are timed through their views
set scan_core_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set scan_core_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set_input_delay {*}$core_edge -max 3.4 [get_ports $scan_core_in]
set_input_delay {*}$core_edge -min 0.0 [get_ports $scan_core_in]
set_output_delay {*}$core_edge -max 3.4 [get_ports $scan_core_out]
set_output_delay {*}$core_edge -min 0.0 [get_ports $scan_core_out]
set_input_delay {*}$apb_edge -max 9.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_edge -max 9.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[8]}]

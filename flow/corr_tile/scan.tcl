source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/port_buffers.tcl

# two chains on clk, stitched by location
free_scan_outputs scan_out*
set_dft_config -max_chains 2 -clock_mixing no_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} -scan_out_name_pattern {scan_out[{}]}
report_dft_plan
execute_dft_plan
set scan_ins [block_ports scan_in*]
write_scan_chains $::env(REPORTS_DIR)/scan_chains.txt $scan_ins
check_scan_chains $scan_ins {}

# the chains' ports are joined after the flow has buffered the others
foreach port [block_ports {scan_in* scan_out*}] {
  buffer_port $port sg13g2_buf_1
}

# port buffers from this step onward need their supply pins joined
global_connect

source flow/lib/pins.tcl
source flow/lib/ties.tcl

# the reset pins of flops without a reset are tied high, eight to a tie cell
share_tie_cells 8

# scan flops from the first placement on; scan_replace fails once the grid exists
scan_replace

# pin group at the south end of the east edge, toward the centre column
set top [place_edge_pins east $::env(PIN_LAYER) 12.0 2 8 {
  {job_valid job_ready job_freq* job_tag* job_nms*}
  {smp_req smp_addr* smp_valid smp_data*}
  {clk rst_n scan_en scan_mode scan_in* scan_out*}
  {pk_valid pk_ready pk_tag* pk_value* pk_phase* pk_sum*}
}]
puts "pin group: east edge, y up to [format %.2f $top] um"

source flow/lib/macros.tcl

# sum SRAMs along the long edges, flush with the core's west edge, pins toward the middle
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
place_macro_at_edge [macros_of $sram *u_sum0*] south west
place_macro_at_edge [macros_of $sram *u_sum1*] north west

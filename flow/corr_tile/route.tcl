source flow/lib/tie_groups.tcl
source flow/lib/port_diodes.tcl

# the floorplan's layers; Metal2 and Metal3 carry the pin escapes, so they keep more room in reserve
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ties shared out by name before placement, regrouped where their loads lie far apart
set ties {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
regroup_tie_nets $ties 8 100.0
rename_tie_nets $ties

# The abstract carries no antenna data, so the top's long wires into the
# inputs are discharged here.
place_port_diodes sg13g2_antennanp A

global_connect
detailed_placement
check_placement -verbose

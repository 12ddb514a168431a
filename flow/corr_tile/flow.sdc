source constraints/corr_tile_func.sdc

# the flow leaves the scan controls free, so that shift paths get hold repair too
unset_case_analysis [get_ports {scan_en scan_mode}]

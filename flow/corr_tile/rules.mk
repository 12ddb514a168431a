corr_tile_MODES = func shift
corr_tile_CONTROL_PORTS = rst_n scan_en scan_mode

$(eval $(call orfs_block,corr_tile))

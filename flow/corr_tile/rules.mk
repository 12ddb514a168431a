corr_tile_MODES = func shift

$(eval $(call orfs_block,corr_tile))

read_db $::env(IMAGE_DB)
save_image -width 1600 $::env(IMAGE_OUT)

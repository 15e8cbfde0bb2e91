# Picture of the block, supply nets hidden
read_db $::env(INPUT_DB)
save_image -width 1500 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $::env(STAGE_DIR) $::env(IMAGE_NAME)]

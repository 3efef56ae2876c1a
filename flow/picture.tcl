source flow/setup.tcl

read_db $build/8_final.odb
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE)

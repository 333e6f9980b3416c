source flow/common.tcl
set stage $::env(STAGE)
read_physical
read_db $build/$stage.odb

# Cells by kind, without the supply straps that would cover them.
save_image -resolution 0.08 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)

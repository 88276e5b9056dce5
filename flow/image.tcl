# Picture of a placed layout

foreach lef $::env(SILKWORM_LEFS) {
  read_lef $lef
}
read_def $::env(SILKWORM_DEF)

# Show the cells and macros without the power grid
save_image -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(SILKWORM_IMAGE)

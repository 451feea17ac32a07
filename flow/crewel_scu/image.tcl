foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply mesh would hide the cells, so it is left out of the picture.
save_image -width 3200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages true} \
  $::env(IMAGE_FILE)

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells are drawn only at 0.25 um a pixel or finer; shrink_png.py brings the picture down to size afterwards.
# The supply grid would cover the cells, so it is left out.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_OUT)

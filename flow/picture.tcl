source $::env(DCAL_SETTINGS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DCAL_DEF)

# supply straps hidden, so that the signal routing shows
save_image -width $::env(DCAL_IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(DCAL_IMAGE)

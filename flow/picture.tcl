source $::env(DCAL_SETTINGS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DCAL_DEF)

save_image -width 640 $::env(DCAL_IMAGE)

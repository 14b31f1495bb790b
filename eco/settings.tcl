source [file join [file dirname [info script]] .. flow settings.tcl]

# the drive bus on the north edge, west of the free limit, from west to east; every other pin where it was
set drive_pins {drv_valid drv_chain[1] drv_chain[0] drv_data[63:0]}
set pin_table [lreplace $pin_table 0 0 [list north 40 426.78 $drive_pins]]
set pin_free_north_west 0

source [file join [file dirname [info script]] .. eco settings.tcl]

# clock tree
# the clock report takes a register clock pin on any other driver as one without a tree
set clock_buffer_pattern sg13g2_buf_*

source [file join [file dirname [info script]] .. eco settings.tcl]

# clock tree
# the clock report takes a register clock pin on any other driver as one without a tree
set clock_buffer_pattern sg13g2_buf_*

# scan
# the revision's clock gates split the registers into many trees, so each chain takes the flops behind one gate
# together; stitched by location alone, 324 shift paths between the delay line's entries needed hold cells
set scan_by_gate 1

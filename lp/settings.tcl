source [file join [file dirname [info script]] .. eco settings.tcl]

# clock tree
# the clock report takes a register clock pin on any other driver as one without a tree
set clock_buffer_pattern sg13g2_buf_*

# scan
# the revision's clock gates split the registers into many trees, so each chain takes the flops behind one gate
# together; stitched by location alone, 324 shift paths between the delay line's entries needed hold cells
set scan_by_gate 1

# clock tree for power
# at the kit's pace the leaves aim at a slew of 92 ps and drive three registers on average; an aim of 0.6 ns lets the
# tree use smaller cells, for 0.46 mW less tree power at the first tree of the re-spin's placement (record
# "Low-power re-spin, counted power"), while register pins still see under 0.45 ns
set cts_power_options {-max_slew 0.60}
# the flow's skew limit of 0.15 ns is below the 368 ps that the builder keeps back for cells and routing, so it built
# a tree balanced by large buffers alone, 33,906 um2, which with its hold cells put the layout over the floorplan
# check once the RTL mends moved the placement; at 0.5 ns, near the 515 ps at which the builder reports room, it spends
# skew on purpose for 22,183 um2 of tree and 11,159 um2 fewer hold cells (record "RTL mends, layouts")
set cts_max_skew 0.5
set post_tree_script [file join [file dirname [info script]] post_tree.tcl]
# at the slow corner, with room left for routing; at 0.26 ns eight pins behind the 0.5 ns tree's buf_1 leaves read
# 150.66 ps at typical in sign-off, over its 150 ps (record "RTL mends, layouts")
set tree_slew_bound 0.25

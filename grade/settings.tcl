source [file join [file dirname [info script]] .. eco settings.tcl]

# placement
set place_repair 1

# clock tree
# the estimate macros read earlier by about 0.4 ns, which the est read path needs at 7.69 ns; skew is taken only
# where each receiving end keeps 1.05 times it plus 0.1 ns
set post_tree_script [file join [file dirname [info script]] useful_skew.tcl]
set est_master RM_IHPSG13_1P_512x64*
set clock_buffer_pattern sg13g2_buf_*
set skew_target 0.4
set skew_factor 1.05
set skew_margin 0.1
# the flow's skew limit of 0.15 ns is below the 229 ps that the builder keeps back for cells and routing, so it
# balanced the tree with large buffers, 40,724 um2, and the layout went over the floorplan check once the RTL mends
# moved the placement; at 0.3 ns, just over the 271 ps at which the builder reports room, the tree takes 30,551 um2
# (record "RTL mends, layouts")
set cts_max_skew 0.3

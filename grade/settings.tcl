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

source [file join [file dirname [info script]] .. lp settings.tcl]
# the low-power revision's tree for power and skew limit are its own: the derivative keeps the tree it was released
# with, under the flow's limit
unset -nocomplain cts_power_options tree_slew_bound
set cts_max_skew 0.15

# kit
set macro_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
}
set macro_lefs [lmap master $macro_masters {
  expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$kit/sg13g2_sram/lef/$master.lef"}
}]
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} {
  set ${corner}_libs [list [lindex [set ${corner}_libs] 0] \
    {*}[lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_$name.lib }]]
}
set macro_gds [lmap master $macro_masters { string cat $kit/sg13g2_sram/gds/$master.gds }]

# floorplan
# 0.878 mm2 of cells in the stitched scan netlist and 2.688 mm2 of macros at 56% give a core of 6.368 mm2;
# a 3:2 die with the core 20 um inside it is then 3,140.6 by 2,093.7 um, rounded up to 3,141 by 2,094 um
set die_area {0 0 3141 2094}
set core_area {20 20 3121 2074}

# macros: instance, master, lower-left x and y in um, orientation
# the estimate macros stand flush with the west edge of the core, est1 facing north and est0 facing south into the
# canceller channel; the lanes are three columns of two pairs, each Q macro facing north and its I macro facing south
# across a 150 um lane channel; est2 and the hit memory face south into the update band and end on the top row.
# the west gap is 115 um, and the column gaps 80 and 64.5 um with the east column on the core's edge, because the
# lane read bus takes the west column gap on its way to the update engine and overflowed it at 58 um
set macro_table {
  {u_est1/u_macro          RM_IHPSG13_1P_1024x64_c2_bm_bist  20.16    183      MX}
  {u_est0/u_macro          RM_IHPSG13_1P_1024x64_c2_bm_bist  20.16    1041     R0}
  {u_lane0/u_acc_q/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist   920      28.68    MX}
  {u_lane0/u_acc_i/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist   920      398.45   R0}
  {u_lane1/u_acc_q/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist   1685.49  28.68    MX}
  {u_lane1/u_acc_i/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist   1685.49  398.45   R0}
  {u_lane2/u_acc_q/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist   2435.47  28.68    MX}
  {u_lane2/u_acc_i/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist   2435.47  398.45   R0}
  {u_lane3/u_acc_q/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist   920      634.22   MX}
  {u_lane3/u_acc_i/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist   920      1003.99  R0}
  {u_lane4/u_acc_q/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist   1685.49  634.22   MX}
  {u_lane4/u_acc_i/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist   1685.49  1003.99  R0}
  {u_lane5/u_acc_q/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist   2435.47  634.22   MX}
  {u_lane5/u_acc_i/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist   2435.47  1003.99  R0}
  {u_est2/u_macro          RM_IHPSG13_1P_1024x64_c2_bm_bist  920      1734.98  R0}
  {u_hits/u_mem/u_macro    RM_IHPSG13_2P_512x16_c2_bm_bist   1756     1851.67  R0}
}

# pins on the drive bus revision's edges and in its order along each edge
set pin_table {
  {north 40   426.78 {drv_valid drv_chain[1] drv_chain[0] drv_data[63:0]}}
  {west  1590 1427   {prb_en prb_data[15:0]}}
  {south 100  700    {obs_valid obs_data[27:0]}}
  {north 1724 1736   {clk rst_n}}
  {north 2400 2706   {test_mode scan_en scan_in[7:0] scan_out[7:0]}}
  {east  1240 2050   {ring_clk ring_rst_n ring_in_valid ring_in_data[63:0] ring_out_valid ring_out_data[63:0]}}
}

# placement
# region, highest density in percent
# the west gap carries the residual broadcast to the lanes and the update engine's links to est0 and est1, the
# column gaps the lane read bus on its way to the update band
set density_caps {
  {front_end {20 1383 920 2074} 50}
  {west_gap {804 20 920 1383} 40}
  {column_gap_west {1605 20 1685 1224} 40}
  {column_gap_east {2371 20 2435 1224} 40}
}
set canceller_channel {20 519 804 1041}

# clock tree
# the estimate macros read earlier on the built tree, since their read leaves 0.63 ns for wire, setup and skew;
# skew is taken only where each receiving end keeps 1.05 times it plus 0.1 ns
set post_tree_script [file join [file dirname [info script]] post_tree.tcl]
set est_master RM_IHPSG13_1P_1024x64*
set skew_target 0.35
set skew_factor 1.05
set skew_margin 0.1
# each pin is timed on every candidate net, because est2 got 0.108 ns of the 0.35 ns that its chosen net promised
set skew_by_trial 1
set clock_gate_pattern sg13g2_slgcp_*
set gate_buffer sg13g2_buf_4

# routing
# cuts across which the global route's track demand is reported: name, the axis that the cut crosses at a position,
# and its span along the other axis, in um
set channel_cuts {
  {west_gap_est0     y 1209   804.64  920}
  {over_est0         y 1209   20.16   804.64}
  {west_gap_est1     y 351    804.64  920}
  {over_est1         y 351    20.16   804.64}
  {column_gap_west_q y 744    1605.49 1685.49}
  {column_gap_east_q y 744    2370.98 2435.47}
  {column_gap_west   y 1108   1605.49 1685.49}
  {column_gap_east   y 1108   2370.98 2435.47}
  {over_lane_row_2   y 1108   920     3120.96}
  {lane_channel_1_a  x 862    248.45  398.45}
  {lane_channel_1_ab x 1645   248.45  398.45}
  {lane_channel_1_bc x 2403   248.45  398.45}
  {lane_channel_2_a  x 862    853.99  1003.99}
  {lane_channel_2_ab x 1645   853.99  1003.99}
  {lane_channel_2_bc x 2403   853.99  1003.99}
}

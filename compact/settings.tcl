source [file join [file dirname [info script]] .. lp settings.tcl]

# floorplan
# the die cap of 4,115,496 um2 takes the place of 56% starting utilization: a 3:2 die of 2,484 by 1,656 um in
# whole microns, with the core 20 um inside it and rows from 22.68 to 1,632.96 um
set die_area {0 0 2484 1656}
set core_area {20 20 2464 1636}
# the re-spin's stitched scan netlist over the compact core, macros included: 0.807 mm2 of cells and 1.663 mm2 of macros
set target_utilization 62.55

# macros: instance, master, lower-left x and y in um, orientation
# the released arrangement less the east strip and 15 um of the west margin, so that the west gap keeps its 139.5 um
# and the column gap its 99.17 um; the observation band gives up 90 um, so that the canceller channel and the front
# end keep their heights, and est2 and the hit memory end on the top row above an update band of 187.7 um
set macro_table {
  {u_est1/u_macro          RM_IHPSG13_1P_512x64_c2_bm_bist  25    93      MX}
  {u_est0/u_macro          RM_IHPSG13_1P_512x64_c2_bm_bist  25    807     R0}
  {u_lane0/u_acc_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  949   40      MX}
  {u_lane0/u_acc_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  949   296.97  R0}
  {u_lane1/u_acc_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  949   450     MX}
  {u_lane1/u_acc_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  949   706.97  R0}
  {u_lane2/u_acc_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  949   860     MX}
  {u_lane2/u_acc_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  949   1116.97 R0}
  {u_lane3/u_acc_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  1751  40      MX}
  {u_lane3/u_acc_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  1751  296.97  R0}
  {u_lane4/u_acc_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  1751  450     MX}
  {u_lane4/u_acc_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  1751  706.97  R0}
  {u_lane5/u_acc_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  1751  860     MX}
  {u_lane5/u_acc_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  1751  1116.97 R0}
  {u_est2/u_macro          RM_IHPSG13_1P_512x64_c2_bm_bist  909   1441.62 R0}
  {u_hits/u_mem/u_macro    RM_IHPSG13_2P_256x16_c2_bm_bist  1745  1495.99 R0}
}

# pins on the drive bus revision's edges and in metal revision 1's order along each edge: the drive bus on the north
# edge west of 427 um, the probe on the west edge beside the front end, clock and reset in the 51.5 um slot between
# est2 and the hit memory, test east of the hit memory, and the ring above the lane columns, beside the ring node
set pin_table {
  {north 40   426.78 {drv_valid drv_chain[1] drv_chain[0] drv_data[63:0]}}
  {west  1205 1042   {prb_en prb_data[15:0]}}
  {south 100  700    {obs_valid obs_data[27:0]}}
  {north 1715 1727   {clk rst_n}}
  {north 2200 2440   {test_mode scan_en scan_in[7:0] scan_out[7:0]}}
  {east  1270 1620   {ring_clk ring_rst_n ring_in_valid ring_in_data[63:0] ring_out_valid ring_out_data[63:0]}}
}

# placement
# region, highest density in percent; the gaps and the front end keep the released caps. The first global routes
# overflowed where the update engine spilled into the top lane channel of the west column, under est0's pins at the
# canceller's top and in the update band (record "Compact revision, first layouts"), so these are capped too, and
# the middle lane channel of the west column, which overflowed by a track at both ends once the RTL mends moved the
# placement (record "RTL mends, layouts")
set density_caps {
  {front_end {20 999 809 1636} 50}
  {west_gap {809 20 949 1636} 40}
  {column_gap {1652 20 1751 1254} 40}
  {lane_channel_3_a {949 997 1652 1117} 45}
  {lane_channel_2_a {949 587 1652 707} 45}
  {est0_pin_edge {20 740 809 807} 45}
  {update_band {809 1254 1745 1442} 50}
}
set canceller_channel {20 284 809 807}

# routing
# cuts across which the global route's track demand is reported: name, the axis that the cut crosses at a position,
# and its span along the other axis, in um
set channel_cuts {
  {west_gap_est0      y 900   809.48  949}
  {over_est0          y 900   25      809.48}
  {west_gap_est1      y 190   809.48  949}
  {over_est1          y 190   25      809.48}
  {west_gap_band      y 1300  809.48  949}
  {column_gap_low     y 370   1651.83 1751}
  {column_gap_high    y 1190  1651.83 1751}
  {lane_channel_1_a   x 1300  176.97  296.97}
  {lane_channel_2_a   x 1300  586.97  706.97}
  {lane_channel_3_a   x 1300  996.97  1116.97}
  {lane_channel_1_b   x 2100  176.97  296.97}
  {lane_channel_2_b   x 2100  586.97  706.97}
  {lane_channel_3_b   x 2100  996.97  1116.97}
  {update_band        x 1700  1253.94 1441.62}
  {ring_entry         x 2300  1253.94 1636}
}

# clock tree
# the tree for power aims its leaves at 0.45 ns, not the re-spin's 0.60 ns: at 0.60 ns the final layout kept four slew
# misses and its growth used the whole area budget (record "Compact revision, first layouts")
set cts_power_options {-max_slew 0.45}
# the re-spin's skew limit of 0.5 ns holds here too, near the 470 ps at which the builder reports room for skew on
# purpose; at the flow's 0.15 ns the tree took 40,946 um2 and the layout went over the floorplan check once the RTL
# mends moved the placement (record "RTL mends, layouts")
set post_tree_script [file join [file dirname [info script]] post_tree.tcl]
# each macro is clocked earlier by up to this much, or by what hold into it misses, where each receiving end keeps
# 1.05 times the skew plus 0.1 ns
set early_clock_target 0.6
# every macro is clocked apart, so the clock report takes them all
set est_master RM_IHPSG13_*
set skew_factor 1.05
set skew_margin 0.1

# repair
# area is the compact part's constraint: hold is repaired to 0.05 ns on the tree and global routes, and setup on the
# extracted wires to 0.1 ns, not 1.0 ns, since the router's timer reads setup up to 0.18 ns below sign-off and no
# later change is planned on this layout
set hold_margin 0.05
set routed_setup_margin 0.1

# kit
# the platform's LEF views, as sign-off reads them; the platform lacks the two-port macros, which come from the kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set macro_lefs [lmap master $macro_masters {
  expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$kit/sg13g2_sram/lef/$master.lef"}
}]
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  {*}[lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  {*}[lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]]
set typ_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  {*}[lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }]]
set corners {slow fast}
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set top dcal
set rc_script $platform/setRC.tcl

# floorplan
# 0.800 mm2 of cells in the stitched scan netlist and 1.663 mm2 of macros at 56% give a core of 4.398 mm2;
# a 3:2 die with the core 20 um inside it is then 2,619 by 1,746 um
set die_area {0 0 2619 1746}
set core_area {20 20 2599 1726}
set site CoreSite
set target_utilization 56
set utilization_tolerance 3
# layer, x pitch, x offset, y pitch, y offset; none on TopMetal2, which carries nothing
set tracks {
  {Metal1 0.48 0 0.42 0}
  {Metal2 0.48 0 0.42 0}
  {Metal3 0.48 0 0.42 0}
  {Metal4 0.48 0 0.42 0}
  {Metal5 0.48 0 0.42 0}
  {TopMetal1 2.28 1.46 2.28 1.46}
}

# macros: instance, master, lower-left x and y in um, orientation
# the lane pairs keep their rows, and the added height goes to the canceller channel, the front end and the update band;
# the top row ends at 1723.68 um on the site grid, so est2 and the hit memory sit there;
# the lane columns stand 139 um east of est0 and 99 um apart, because the gap beside est0 carries the vertical
# nets between the canceller channel, the front end and the update band, and at 99 um it overflowed
set macro_table {
  {u_est1/u_macro         RM_IHPSG13_1P_512x64_c2_bm_bist   40    183    MX}
  {u_est0/u_macro         RM_IHPSG13_1P_512x64_c2_bm_bist   40    897    R0}
  {u_lane0/u_acc_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  964   40     MX}
  {u_lane0/u_acc_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  964   296.97 R0}
  {u_lane1/u_acc_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  964   450    MX}
  {u_lane1/u_acc_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  964   706.97 R0}
  {u_lane2/u_acc_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  964   860    MX}
  {u_lane2/u_acc_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  964   1116.97 R0}
  {u_lane3/u_acc_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  1766  40     MX}
  {u_lane3/u_acc_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  1766  296.97 R0}
  {u_lane4/u_acc_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  1766  450    MX}
  {u_lane4/u_acc_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  1766  706.97 R0}
  {u_lane5/u_acc_q/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  1766  860    MX}
  {u_lane5/u_acc_i/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist  1766  1116.97 R0}
  {u_est2/u_macro         RM_IHPSG13_1P_512x64_c2_bm_bist   924   1532.34 R0}
  {u_hits/u_mem/u_macro   RM_IHPSG13_2P_256x16_c2_bm_bist   1760  1586.71 R0}
}
# placement keep-out around each macro, in um
set macro_halo 6
# row pieces narrower or lower than this are cut, so that no sliver of rows is left beside a macro
set row_min_size 30

# pins: edge, first and last position along the edge in um, ports in order; the north edge west of 800 um stays free
set pin_free_north_west 800
set pin_layers {north Metal2 south Metal2 west Metal3 east Metal3}
set pin_table {
  {west  1713 1326 {drv_valid drv_chain[1] drv_chain[0] drv_data[63:0]}}
  {west  1295 1132 {prb_en prb_data[15:0]}}
  {south 100  700  {obs_valid obs_data[27:0]}}
  {north 1730 1742 {clk rst_n}}
  {north 2244 2550 {test_mode scan_en scan_in[7:0] scan_out[7:0]}}
  {east  102  1673 {ring_clk ring_rst_n ring_in_valid ring_in_data[63:0] ring_out_valid ring_out_data[63:0]}}
}

# power grid
set rail_width 0.44
# Metal5 straps lie midway between rails; a pitch under 38 um puts a VDD strap in both supply bands of every macro
set metal5_strap {-width 2.0 -pitch 30.24 -offset 0.89}
set topmetal1_strap {-width 4.0 -pitch 60.0 -offset 20.0}
set supply_pins {{VDD ^VDD$} {VSS ^VSS$} {VDD ^VDD!$} {VDD ^VDDARRAY!$} {VSS ^VSS!$}}

# scan
set scan_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# chain, clock; chains on one clock are balanced
set scan_chains {{0 clk} {1 clk} {2 clk} {3 clk} {4 clk} {5 clk} {6 clk} {7 ring_clk}}
# first stages of the bit and reset synchronizers, whose flops are named stage; none may end a chain
set sync_first_stages {{*.stage\[0\]*}}

# placement
set place_density 0.62
# region, highest density in percent
# the two gaps carry the vertical nets between the update band, the front end and the canceller channel, and the
# lane bus; filled like the channels, they overflowed at lane 2 in global routing
set density_caps {
  {front_end {20 1089 825 1726} 50}
  {west_gap {825 20 964 1726} 40}
  {column_gap {1667 20 1766 1254} 40}
}
set canceller_channel {20 375 825 897}

# spare cells
# groups on a grid of this pitch in um keep every cell within reach of a group; the two kinds of group
# alternate like the squares of a chessboard
set spare_pitch 200
set spare_reach 150
set spare_reach_allowance 10
# the largest fix that every unit must find among the groups within reach of its cells: gates, then flops
set spare_fix_gates 20
set spare_fix_flops 4
set spare_kinds {
  {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand3_1 sg13g2_mux2_1 sg13g2_dfrbp_1}
  {sg13g2_buf_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_nor3_1 sg13g2_xor2_1 sg13g2_dfrbp_1}
}
# every input is tied low, the flops' clocks and resets too, so that no spare switches and the clock
# trees carry none; the kit allows a fanout of 8
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
# a group is laid out in rows of this width in um, and its centre keeps this gap in um above and below every
# macro's keep-out, which leaves the pin edges to the registers that capture the macros' outputs
set spare_row_width 20
set spare_macro_gap 30

# clock tree
# the kit's fanout limit of 8 holds on clock nets too, so no leaf cluster is larger
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.15

# repair
# hold into the macros is about 0.7 ns at the slow corner and tight on short paths, so both corners keep a margin
set hold_margin 0.1
set setup_margin 0.05

# routing
set signal_layers Metal1-TopMetal1
# Metal1 is left to the cells' pins; nothing goes on TopMetal2, which belongs to the top
set route_layers Metal2-TopMetal1
# capacity held back by the global router for the detailed router's pin access: the cells' and macros' pins
# are reached on Metal2 and through Metal3, and no pin lies higher, so Metal4 to TopMetal1 hold nothing back
set layer_adjustments {Metal2 0.35 Metal3 0.45 Metal4 0 Metal5 0 TopMetal1 0}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
# extraction with the kit's rules, as sign-off reads them: the slow corner with 12% more capacitance than
# nominal and the fast corner with 12% less
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
# hold and setup repair on the extracted routing, whose timer reads setup up to 0.18 ns below sign-off.
# the hold margin is kept for flat timing at the top; at 0.09 ns it took 1,525 more buffers and put the
# routed revision over its utilization. the setup margin holds setup where a change upstream, such as new
# scan chains, moves the worst paths by 0.15 ns, for a few dozen resized cells
set routed_hold_margin 0.05
set routed_setup_margin 1.0

# finishing
# decap cells break the kit's rule M1.b, so the rows are filled with plain fill cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set layer_map $platform/sg13g2.map
set cell_gds $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set macro_gds [lmap master $macro_masters { string cat $kit/sg13g2_sram/gds/$master.gds }]

# hand-off views
# corner, libraries and capacitance scale, as sign-off's extraction and timing name and scale them;
# one extraction serves all three, with its capacitance unit scaled
set view_corners {
  slow_1p08V_125C slow 1.12
  typ_1p20V_25C   typ  1.0
  fast_1p32V_m40C fast 0.88
}
# cut resistances in ohms, which sign-off's extraction sets in place of the technology LEF's
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

source [file join [file dirname [info script]] common.tcl]

read_stage 6_place $corners
set_dont_use $dont_use

# a buffer at every port that switches, which later repairs keep
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs

# each port buffer takes its port's name, so that later scripts and the revision's frozen list can name them
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match {input*} [$inst getName]] && ![string match {output*} [$inst getName]]} continue
  $inst rename "[string map {[ _ ] {}} [$bterm getName]]_buffer"
}
detailed_placement
estimate_parasitics -placement

# one balanced tree a clock, through the clock gates; clk enters from its pin on the north edge. A settings file may
# add options that build the tree for power
if {![info exists cts_power_options]} {
  set cts_power_options {}
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew {*}$cts_power_options
report_cts -out_file $build/reports/cts_tree.txt

# port delays now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts_built

# a settings file may name a step on the built tree, ahead of repair
if {[info exists post_tree_script]} {
  source $post_tree_script
}

# limits, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {[catch {check_placement -verbose -report_file_name $build/reports/cts_check_placement.txt} message]} {
  stop "placement is not legal after the tree: $message"
}

estimate_parasitics -placement
report_stage cts
save_stage 7_cts

source [file join [file dirname [info script]] common.tcl]

# the database holds a built tree, so port delays count from its mean arrival
set ::clock_tree_built 1
read_stage 7_cts $corners
set_dont_use $dont_use
set_routing_layers -signal $route_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# any overflow stops the flow, also one within the tracks that the router holds back for detailed
# routing; the router writes the crowded places to the congestion report only when there are some
set congestion_report $build/reports/grt_congestion.rpt
proc stop_on_overflow {step} {
  if {[file exists $::congestion_report] && [regexp {violation type} [read [set file [open $::congestion_report]]][close $file]]} {
    stop "global routing leaves overflow $step, see $::congestion_report"
  }
}
file delete -force $congestion_report
if {[catch {global_route -congestion_report_file $congestion_report -keep_to_tracks -verbose} message]} {
  stop "global routing fails: $message"
}
stop_on_overflow "in the first route"
estimate_parasitics -global_routing
report_stage grt_routed

# repair on the routes' wires, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
stop_on_overflow "after timing repair"

# antenna diodes on the global routes
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
stop_on_overflow "after antenna repair"
check_antennas -report_file $build/reports/grt_antennas.txt
if {[catch {check_placement -verbose -report_file_name $build/reports/grt_check_placement.txt} message]} {
  stop "placement is not legal after repair: $message"
}

estimate_parasitics -global_routing
report_stage grt
save_stage 8_grt

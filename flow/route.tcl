source [file join [file dirname [info script]] common.tcl]

# the database holds a built tree, so port delays count from its mean arrival
set ::clock_tree_built 1
read_stage 8_grt $corners
set_dont_use $dont_use
set_routing_layers -signal $route_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# the guides of the global route stage, or new ones if the database holds none
if {[catch {global_route -start_incremental; global_route -end_incremental} message]} {
  global_route -congestion_report_file $build/reports/route_congestion.rpt
}
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
set violations [router_violations $build/reports/route_drc_check.rpt]
puts "router violations after detailed routing: $violations"
set antennas [check_antennas -report_file $build/reports/route_antennas.txt]
puts "antenna violations after detailed routing: $antennas"

# extraction drops the router's patches, so the stage is saved first
save_stage 9_route
read_corner_parasitics
report_stage route

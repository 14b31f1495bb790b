source [file join [file dirname [info script]] common.tcl]

# the database holds a built tree, so port delays count from its mean arrival
set ::clock_tree_built 1
read_stage 10_repair $corners
set_dont_use $dont_use

# fill and supplies
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose -report_file_name $build/reports/final_check_placement.txt} message]} {
  stop "placement is not legal after fill: $message"
}
check_supplies $build/reports/final_power_grid
set violations [router_violations $build/reports/final_drc.rpt]
puts "router violations after fill: $violations"
if {$violations > 0} { stop "the router's checker finds $violations violations after fill, see $build/reports/final_drc.rpt" }

file mkdir $build/final
write_db $build/final/$top.odb
write_def $build/final/$top.def
write_verilog $build/final/$top.v
write_sdc $build/final/$top.sdc

read_corner_parasitics
report_stage final

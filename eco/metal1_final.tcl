source [file join [file dirname [info script]] .. flow common.tcl]

# the patched DEF with the changed nets' wiring, read back and checked as a whole
set ::clock_tree_built 1
read_kit $corners
read_def $build/work/spliced.def
read_constraints

if {[catch {check_placement -verbose -report_file_name $build/reports/metal1_check_placement.txt} message]} {
  stop "placement is not legal: $message"
}
check_supplies $build/reports/metal1_power_grid
set violations [router_violations $build/reports/metal1_drc.rpt]
puts "router violations: $violations"
if {$violations > 0} { stop "the router's checker finds $violations violations, see $build/reports/metal1_drc.rpt" }
set antennas [check_antennas -report_file $build/reports/metal1_antennas.txt]
puts "antenna violations: $antennas"
if {$antennas > 0} { stop "the changed nets break antenna rules, see $build/reports/metal1_antennas.txt" }

file mkdir $build/final
write_db $build/final/$top.odb
write_def $build/final/$top.def
write_verilog $build/final/$top.v
write_sdc $build/final/$top.sdc

# limits on the changed nets
read_corner_parasitics
report_stage metal1
report_checks -path_delay min -group_path_count 3 -digits 3 -fields {fanout cap slew} > $build/reports/metal1_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $build/reports/metal1_limits.txt
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set hold [sta::worst_slack -min]
if {$limits > 0 || $hold < 0} {
  file delete {*}[glob $build/final/$top.*]
  stop "the revision breaks $limits slew, capacitance or fanout limits and has [format %.3f $hold] ns of hold slack, see $build/reports/metal1_limits.txt and metal1_hold_ends.txt"
}

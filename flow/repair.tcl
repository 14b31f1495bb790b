source [file join [file dirname [info script]] common.tcl]

# the database holds a built tree, so port delays count from its mean arrival
set ::clock_tree_built 1
read_stage 9_route $corners
set_dont_use $dont_use
set_routing_layers -signal $route_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]

read_corner_parasitics
report_stage repair_before

# cells by master and place, to tell which the repair adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] ||
        [dict get $::before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# limits, setup and hold at both corners on the extracted wires; only the new and resized cells are legalized
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
set changed [dict create]
foreach inst [changed_cells] { dict set changed $inst 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# new wires for every net of a changed cell
set touched [dict create]
foreach inst [changed_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched $net 1 }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "cells changed by the repair: [llength [changed_cells]], nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $build/reports/repair_drc.rpt -verbose 1
set violations [router_violations $build/reports/repair_drc_check.rpt]
puts "router violations after the repair: $violations"

# a violation left by the router's patches goes with new wires for the nets that the checker names
if {$violations > 0} {
  set text [read [set file [open $build/reports/repair_drc_check.rpt]]][close $file]
  set nets [lsort -unique [regexp -all -inline {net:\S+} $text]]
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
    if {$net eq "NULL"} { stop "the checker names $name, which the design lacks" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "nets routed again for the checker: [llength $nets]"
  global_route -end_incremental
  detailed_route -output_drc $build/reports/repair_drc_again.rpt -verbose 1
  set violations [router_violations $build/reports/repair_drc_check.rpt]
  puts "router violations after routing them again: $violations"
}
if {$violations > 0} { stop "the router's checker finds $violations violations after the repair, see $build/reports/repair_drc_check.rpt" }
set antennas [check_antennas -report_file $build/reports/repair_antennas.txt]
puts "antenna violations after the repair: $antennas"

# extraction drops the router's patches, so the stage is saved first
save_stage 10_repair
read_corner_parasitics
report_stage repair

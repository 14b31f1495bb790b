source [file join [file dirname [info script]] .. flow common.tcl]

# the base database holds a built tree, so port delays count from its mean arrival
set ::clock_tree_built 1
read_kit $corners
read_db $::env(DCAL_BASE_DB)
read_constraints
set_dont_use $dont_use
set_opt_config -keep_port_buffers 1
set_routing_layers -signal $route_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
file mkdir $build/reports $build/final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# worst slack at each corner on the drive inputs and probe outputs; returns the least of them
proc report_interfaces {label} {
  set file [open $::build/reports/interfaces.txt a]
  set least inf
  foreach corner [sta::corners] {
    foreach {kind delay} {setup max hold min} {
      set drive [find_timing_paths -from [get_ports {drv_valid drv_chain[*] drv_data[*]}] -path_delay $delay -corner [$corner name]]
      set probe [find_timing_paths -to [get_ports {prb_en prb_data[*]}] -path_delay $delay -corner [$corner name]]
      set drive_slack [get_property [lindex $drive 0] slack]
      set probe_slack [get_property [lindex $probe 0] slack]
      puts $file [format "%-6s %-4s %-5s drive %+.3f ns, probe %+.3f ns" $label [$corner name] $kind $drive_slack $probe_slack]
      set least [expr {min($least, $drive_slack, $probe_slack)}]
    }
  }
  close $file
  return $least
}

file delete -force $build/reports/interfaces.txt
read_corner_parasitics
report_interfaces base

# the base cells by master and place, fill aside, to tell which are added, resized or moved
remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::base_cells $name] ||
        [dict get $::base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# every unchanged cell is locked, so that only added, resized and moved cells are legalized
proc legalize {{moving {}}} {
  set changed [concat [changed_cells] $moving]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

global_route -start_incremental

# drive bus on the north edge, west of 800 um, from west to east
# the order goes on from the west edge round the north-west corner at the base pitch, so that every bit stays
# next to its register in the column below
set drive_order {drv_valid drv_chain[1] drv_chain[0]}
for {set bit 63} {$bit >= 0} {incr bit -1} { lappend drive_order "drv_data\[$bit\]" }
set drive_first 40.0
set drive_pitch 5.86
set north [expr {[lindex $die_area 3]}]
set core_top [expr {round([lindex $core_area 3] * $dbu)}]
set port_buffers {}
set index 0
foreach port $drive_order {
  set x [expr {$drive_first + $index * $drive_pitch}]
  if {$x >= $pin_free_north_west} { stop "$port would sit east of $pin_free_north_west um" }
  place_pin -pin_name $port -layer Metal2 -location [list $x $north] -force_to_die_boundary

  # the port buffer follows its pin
  set iterms [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $iterms] != 1} { stop "$port feeds [llength $iterms] cells, not one port buffer" }
  set buffer [[lindex $iterms 0] getInst]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {$core_top - [[$buffer getMaster] getHeight]}]
  lappend port_buffers $buffer
  incr index
}
legalize $port_buffers

# new wires for every net whose cells or pins changed
set touched [dict create]
foreach port $drive_order { dict set touched [[$block findBTerm $port] getNet] 1 }
foreach inst [changed_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched $net 1 }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "nets rerouted: [dict size $touched]"
global_route -end_incremental

estimate_parasitics -global_routing
report_interfaces moved

# cells added, resized and moved against the base
set file [open $build/reports/eco_cells.txt w]
set counts {added 0 resized 0 moved 0}
foreach inst [changed_cells] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $base_cells $name]} {
    set kind added
  } elseif {[lindex [dict get $base_cells $name] 0] ne $master} {
    set kind resized
  } else {
    set kind moved
  }
  dict incr counts $kind
  puts $file "$kind $name $master"
}
close $file
puts "cells [join $counts {, }]"
if {[dict get $counts added] + [dict get $counts resized] + [dict get $counts moved] > 600} {
  stop "the revision adds or moves more than 600 cells, see $build/reports/eco_cells.txt"
}

detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1
set violations [router_violations $build/reports/eco_route_drc_check.rpt]
puts "router violations after detailed routing: $violations"
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
puts "antenna violations after detailed routing: $antennas"
if {$violations > 0 || $antennas > 0} { stop "the new wires leave router or antenna violations, see $build/reports" }

# fill and supplies
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose -report_file_name $build/reports/eco_check_placement.txt} message]} {
  stop "placement is not legal after fill: $message"
}
check_supplies $build/reports/eco_power_grid
set violations [router_violations $build/reports/eco_final_drc.rpt]
puts "router violations after fill: $violations"
if {$violations > 0} { stop "the router's checker finds $violations violations after fill, see $build/reports/eco_final_drc.rpt" }

write_db $build/final/$top.odb
write_def $build/final/$top.def
write_verilog $build/final/$top.v
write_sdc $build/final/$top.sdc

# the moved bus keeps its port buffers as they are, so limits and the tighter delays must hold without repair;
# the views are taken back where they do not
read_corner_parasitics
set least [report_interfaces eco]
report_stage eco
puts [read [set file [open $build/reports/interfaces.txt]]][close $file]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
if {$limits > 0 || $least < 0} {
  file delete {*}[glob $build/final/$top.*]
  stop "the revision breaks $limits limits and its interfaces have [format %.3f $least] ns of slack, see $build/reports/eco.txt and interfaces.txt"
}

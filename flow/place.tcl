source [file join [file dirname [info script]] common.tcl]

proc region_density {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}
}

# the first pass spreads the cells for scan stitching; the second, after stitching, places for timing
if {$::env(DCAL_PASS) eq "first"} {
  read_stage 3_scan
  set_dont_use $dont_use
  foreach cap $density_caps {
    lassign $cap name box percent
    create_blockage -region $box -max_density $percent
  }
  global_placement -density $place_density
  save_stage 4_gplace
  exit 0
}

read_stage 5_stitch
set_dont_use $dont_use
check_constraints $build/reports/place_check_setup.txt
global_placement -incremental -timing_driven -density $place_density
source [file join [file dirname [info script]] spares.tcl]

# legal sites, so that the keep-outs hold and check_placement can judge macros and cells; the legalizer
# takes a density cap for a hard blockage, so the caps go first and their regions are measured below
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
if {[catch {check_placement -verbose -report_file_name $build/reports/place_check_placement.txt} message]} {
  stop "placement is not legal: $message"
}

# spares keep their sites, so that no later legalization moves them
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}

# the grade drives and sizes its nets at placement, so that its first timing judges each stage's logic and not
# fanout left unbuffered until the clock tree
if {[info exists place_repair] && $place_repair} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
}

# placed timing at the slow corner, with ideal clocks
estimate_parasitics -placement
set report $build/reports/place.txt
set file [open $report w]
puts $file [format "setup WNS %.3f ns" [sta::worst_slack -max]]
puts $file [format "setup TNS %.3f ns" [sta::total_negative_slack -max]]
puts $file [format "setup failing ends %d" [sta::endpoint_violation_count max]]
puts $file [format "utilization over the core %.1f%%" [utilization]]
puts $file "spare cells $spares, ties included"
puts $file [format "canceller channel density %.1f%%" [region_density $canceller_channel]]
foreach cap $density_caps {
  lassign $cap name box percent
  puts $file [format "%s density %.1f%% (cap %s%%)" $name [region_density $box] $percent]
}
close $file
report_checks -path_delay max -group_path_count 5 -format end > $build/reports/place_setup_ends.txt
report_checks -path_delay max > $build/reports/place_setup_path.txt
puts [read [set file [open $report]]][close $file]

foreach cap $density_caps {
  lassign $cap name box percent
  if {[region_density $box] > $percent} { stop "$name is over its density cap" }
}
save_stage 6_place

# nets that the global route takes across each cut of the settings' channel_cuts, by layer, against the tracks there
source [file join [file dirname [info script]] .. flow common.tcl]

read_kit
read_db $build/8_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tracks across a cut: a vertical layer crosses a horizontal cut, and a horizontal layer a vertical one
set pitches {}
foreach layer $tracks {
  lassign $layer name x_pitch x_offset y_pitch y_offset
  dict set pitches $name [list $x_pitch $y_pitch]
}
set directions {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { dict set directions [$layer getName] [$layer getDirection] }
}

# macros block Metal1 to Metal4 where they stand
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
  }
}
proc open_length {low high position across} {
  set length [expr {$high - $low}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$across eq "y"} {
      if {$position <= $y0 || $position >= $y1} continue
      set length [expr {$length - max(0.0, min($high, $x1) - max($low, $x0))}]
    } else {
      if {$position <= $x0 || $position >= $x1} continue
      set length [expr {$length - max(0.0, min($high, $y1) - max($low, $y0))}]
    }
  }
  return $length
}

# guides by layer: a net counts once on each layer whose guide spans the cut
set guides {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$net getName] [[$guide getLayer] getName] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
  }
}

if {[llength $guides] == 0} { stop "$build/8_grt.odb holds no routing guides" }

set report [open $build/reports/grt_channels.txt w]
puts $report [format "%-22s %-26s %-10s %7s %7s %6s" cut where layer nets tracks share]
foreach cut $channel_cuts {
  lassign $cut name across position low high
  set crossing {}
  foreach guide $guides {
    lassign $guide net layer x0 y0 x1 y1
    if {$across eq "y"} {
      set spans [expr {$y0 < $position && $y1 > $position && $x1 > $low && $x0 < $high}]
    } else {
      set spans [expr {$x0 < $position && $x1 > $position && $y1 > $low && $y0 < $high}]
    }
    if {$spans} { dict set crossing $layer $net 1 }
  }
  set where [format "%s %.0f, %.0f to %.0f" $across $position $low $high]
  set total_nets 0
  set total_tracks 0.0
  foreach {layer share} $layer_adjustments {
    set direction [dict get $directions $layer]
    if {($across eq "y") != ($direction eq "VERTICAL")} continue
    lassign [dict get $pitches $layer] x_pitch y_pitch
    set pitch [expr {$across eq "y" ? $x_pitch : $y_pitch}]
    set length [expr {$layer in {Metal1 Metal2 Metal3 Metal4} ? [open_length $low $high $position $across] : $high - $low}]
    set usable [expr {floor($length / $pitch) * (1.0 - $share)}]
    set nets [expr {[dict exists $crossing $layer] ? [dict size [dict get $crossing $layer]] : 0}]
    incr total_nets $nets
    set total_tracks [expr {$total_tracks + $usable}]
    puts $report [format "%-22s %-26s %-10s %7d %7.0f %5.0f%%" $name $where $layer $nets $usable \
      [expr {$usable > 0 ? 100.0 * $nets / $usable : 0}]]
  }
  puts $report [format "%-22s %-26s %-10s %7d %7.0f %5.0f%%" $name $where all $total_nets $total_tracks \
    [expr {$total_tracks > 0 ? 100.0 * $total_nets / $total_tracks : 0}]]
}
close $report
puts [read [set file [open $build/reports/grt_channels.txt]]][close $file]

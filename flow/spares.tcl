# sourced by the final placement pass, after global placement and before legalization
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($spare_pitch * $dbu)}]
set half_width [expr {round($spare_row_width * $dbu / 2)}]
set gap [expr {round($spare_macro_gap * $dbu)}]

# keep-outs: every macro with its halo, and any hard blockage
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL" && [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the spans of each row where a group centre may go: half a group's width from the row's ends and the sides
# of every keep-out, and the gap from its top and bottom
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set free [list [list [expr {[$box xMin] + $half_width}] [expr {[$box xMax] - $half_width}]]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y + $gap <= $y0 || $y - $gap >= $y1} continue
    set cut {}
    foreach span $free {
      lassign $span low high
      if {$x0 - $half_width >= $low} { lappend cut [list $low [expr {min($high, $x0 - $half_width)}]] }
      if {$x1 + $half_width <= $high} { lappend cut [list [expr {max($low, $x1 + $half_width)}] $high] }
    }
    set free $cut
  }
  foreach span $free {
    lassign $span low high
    if {$high >= $low} { lappend pieces [list $low $high $y $row] }
  }
}
if {$pieces eq ""} { stop "no row is free for spare cells" }

# group centres on a grid centred on the core; a centre off the free rows goes to the nearest free point,
# and one that lands within half a pitch of an earlier centre is dropped
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_first [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_first [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
set centres {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_first + $column * $pitch}]
    set y [expr {$y_first + $line * $pitch}]
    set best {}
    foreach piece $pieces {
      lassign $piece low high row_y row
      set px [expr {min(max($x, $low), $high)}]
      set distance [expr {abs($px - $x) + abs($row_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $row_y $row] }
    }
    lassign $best distance px py row
    set near 0
    foreach centre $centres {
      if {hypot([lindex $centre 1] - $px, [lindex $centre 2] - $py) < $pitch / 2} { set near 1 }
    }
    if {!$near} { lappend centres [list [expr {($line + $column) % 2}] $px $py $row] }
  }
}
set grid_groups [llength $centres]

# more groups for the cells that the grid leaves out of reach, such as those in narrow gaps between macros;
# legalization moves a group's cells, so the flow aims a little inside the reach, and a cell that global
# placement left off the rows is judged only after legalization
set aim [expr {($spare_reach - $spare_reach_allowance) * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
}
set outside {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set on_row 0
  if {[dict exists $row_spans [expr {$y / $row_height}]]} {
    foreach span [dict get $row_spans [expr {$y / $row_height}]] {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { set on_row 1 }
    }
  }
  if {!$on_row} continue
  set nearest inf
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y))}]
  }
  if {$nearest > $aim} { lappend outside [list $nearest $x $y] }
}
while {$outside ne ""} {
  lassign [lindex [lsort -real -decreasing -index 0 $outside] 0] distance x y
  set best {}
  foreach piece $pieces {
    lassign $piece low high row_y row
    set px [expr {min(max($x, $low), $high)}]
    set distance [expr {hypot($px - $x, $row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $row_y $row] }
  }
  lassign $best distance px py row
  if {$distance > $aim} { stop "a cell at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um has no free row within reach for spares" }
  lappend centres [list [expr {[llength $centres] % 2}] $px $py $row]
  set outside [lmap cell $outside {
    lassign $cell nearest x y
    if {hypot($px - $x, $py - $y) <= $aim} continue
    set cell
  }]
}

# each group at its centre, inputs tied low with at most the kit's fanout on each tie
set low_master [$db findMaster $spare_tie]
foreach mterm [$low_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} { set low_pin [$mterm getName] }
}
set spare_cells {}
set spare_nets {}
set spare_flops {}
set group 0
foreach centre $centres {
  lassign $centre kind x y row
  set name [format spare_g%02d $group]

  set inputs {}
  set counts [dict create]
  set cells {}
  foreach master_name [lindex $spare_kinds $kind] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { stop "spare master $master_name is not in the library" }
    regsub {^sg13g2_(.*)_\d+$} $master_name {\1} type
    dict incr counts $type
    set inst [odb::dbInst_create $block $master ${name}_${type}_[expr {[dict get $counts $type] - 1}]]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq "INPUT"} { lappend inputs $iterm }
    }
    if {[$inst findITerm CLK] ne "NULL"} { lappend spare_flops $inst } else { lappend spare_cells $inst }
  }
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set index [expr {$first / $spare_tie_fanout}]
    set tie [odb::dbInst_create $block $low_master ${name}_tie_$index]
    set net [odb::dbNet_create $block ${name}_low_$index]
    [$tie findITerm $low_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] { $iterm connect $net }
    lappend cells $tie
    lappend spare_cells $tie
    lappend spare_nets $net
  }

  # side by side in rows of a group's width, from the centre row upward; legalization then finds them
  # free sites close by
  set left [expr {$x - $half_width}]
  set bottom [[$row getBBox] yMin]
  set orient [$row getOrient]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$left + $width > $x + $half_width} {
      set left [expr {$x - $half_width}]
      incr bottom $row_height
      set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
    }
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    incr left $width
  }
  incr group
}
global_connect

# the gates and ties are never sized or removed; the flops are left free, as they must be once clocked from
# the tree, whose builder stops on a register that it may not touch
set_dont_touch [lmap inst $spare_cells { $inst getName }]
set_dont_touch [lmap net $spare_nets { $net getName }]
puts "spare groups: $group, [expr {$group - $grid_groups}] of them for cells out of reach of the grid, spare cells: [expr {[llength $spare_cells] + [llength $spare_flops]}] with ties, flops: [llength $spare_flops]"

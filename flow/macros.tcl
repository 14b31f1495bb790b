# each row of the macro table must find exactly one instance of its master, and every macro a row
proc same_path {name path} {
  expr {[string map {\\ "" / .} $name] eq [string map {/ .} $path]}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed {}
foreach row $macro_table {
  lassign $row path master x y orientation
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [same_path [$inst getName] $path]} { lappend found $inst }
  }
  if {[llength $found] != 1} { stop "macro $path of $master found [llength $found] times" }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $placed} { stop "macro [$inst getName] has no place in the table" }
}

# legality: inside the core, on the manufacturing grid, apart from each other with their halos
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stop "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} { stop "macro [$inst getName] is off the manufacturing grid" }
  foreach other $placed {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] + $halo && [$next xMin] < [$box xMax] + $halo &&
        [$box yMin] < [$next yMax] + $halo && [$next yMin] < [$box yMax] + $halo} {
      stop "macros [$inst getName] and [$other getName] overlap with their halos"
    }
  }
}

# keep-outs
foreach inst $placed {
  set box [$inst getBBox]
  set region [list [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
                   [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
  create_blockage -region [lmap value $region { expr {double($value) / $dbu} }] -inst [$inst getName]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_size -row_min_height $row_min_size

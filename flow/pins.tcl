proc expand_ports {names} {
  set ports {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus high low]} {
      set step [expr {$high >= $low ? -1 : 1}]
      for {set bit $high} {$bit != $low + $step} {incr bit $step} { lappend ports "$bus\[$bit\]" }
    } else {
      lappend ports $name
    }
  }
  return $ports
}

lassign $die_area die_x0 die_y0 die_x1 die_y1
set placed_ports {}
foreach group $pin_table {
  lassign $group edge first last names
  set ports [expand_ports $names]
  set count [llength $ports]
  set step [expr {$count > 1 ? double($last - $first) / ($count - 1) : 0}]
  set layer [dict get $pin_layers $edge]
  set index 0
  foreach port $ports {
    set along [expr {$first + $index * $step}]
    switch $edge {
      west  { set location [list $die_x0 $along] }
      east  { set location [list $die_x1 $along] }
      south { set location [list $along $die_y0] }
      north { set location [list $along $die_y1] }
    }
    if {$edge eq "north" && $along < $pin_free_north_west} { stop "$port would sit on the north edge west of $pin_free_north_west um" }
    if {[get_ports -quiet $port] eq ""} { stop "pin table names $port, which the design lacks" }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    lappend placed_ports $port
    incr index
  }
}

foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_ports} { stop "port [get_full_name $port] has no place in the pin table" }
}

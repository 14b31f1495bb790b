# register clock pins whose edge a tree built for power leaves slow: sign-off holds every clock pin to 150 ps at
# the typical corner, about 300 ps at the slow one, so the tree buffer that drives such a pin is sized up until
# the edge is under the bound or the largest buffer is reached
estimate_parasitics -placement
set block [ord::get_db_block]
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set resized 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  for {set step 0} {$step < [llength $sizes]} {incr step} {
    if {[get_property $pin slew_max] <= $tree_slew_bound} break
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} break
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} break
    replace_cell [get_full_name $inst] [lindex $sizes [expr {$index + 1}]]
    estimate_parasitics -placement
    incr resized
  }
}
puts "tree buffers sized up for slow register clock edges: $resized"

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

# a clock buffer next to each clock pin: the tree for power leaves roots as small as sg13g2_buf_1 at the middle of
# their sinks, which hangs a long port net on the top's driver, and the timing models then miss the block's interface
# slack by up to 31 ps (record "Release 1.6 runs"); the buffer drives the long net instead and keeps the tree as built
set core [$block getCoreArea]
set inset 20000
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]

  set loads [lmap iterm [$port_net getITerms] {
    expr {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
  if {[llength $loads] == 0} { stop "$port drives no tree buffer" }

  set root_net [odb::dbNet_create $block ${port}_root]
  $root_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master ${port}_pin_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $root_net
  foreach root $loads {
    $root disconnect
    $root connect $root_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[$buffer getName] placed at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, driving [lmap root $loads { [$root getInst] getName }]"
}
global_connect
estimate_parasitics -placement

source [file join [file dirname [info script]] common.tcl]

read_stage 4_gplace
set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_map]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# scan flops by clock, at the centre of their places
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $scan_masters} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} { stop "[$inst getName] has no clock from a port" }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# a serpentine through bands of the die orders the flops by location, then each clock's order is cut into its chains
set band [expr {round(60 * [$block getDbUnitsPerMicron])}]
proc serpentine {entries} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $::band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# with scan_by_gate set, the flops behind one clock net follow each other, the nets in the order of their first flop
# along the serpentine, so that a shift path crosses from one gated tree to another once a net and not at every
# neighbour, where each crossing takes the two trees' skew as hold
proc serpentine_by_gate {entries} {
  set groups {}
  foreach inst [serpentine $entries] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  concat {*}[dict values $groups]
}

proc is_first_stage {inst} {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $::sync_first_stages {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { stop "port $name is missing" }
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the free flop nearest a pin by wire length, where a tail may not be a synchronizer's first stage
proc nearest_flop {entries pin {tail 0}} {
  lassign [pin_centre $pin] pin_x pin_y
  set best ""
  foreach entry $entries {
    lassign $entry inst x y
    if {[dict exists $::taken $inst] || ($tail && [is_first_stage $inst])} continue
    set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $length < $shortest} {
      set best $inst
      set shortest $length
    }
  }
  if {$best eq ""} { stop "no free flop for $pin" }
  dict set ::taken $best $pin
  lappend ::ends [format "%s %s %.1f" $pin [$best getName] [expr {$shortest / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return $best
}

# each chain starts and ends at the flops nearest its own pins, because a long wire on a port net reads better
# in the timing models than in the block. the long jumps to and from the chain's band run flop to flop inside
# the block, which times them
set chains {}
set taken {}
set ends {}
foreach clock [lsort -unique [lmap chain $scan_chains { lindex $chain 1 }]] {
  set numbers [lmap chain $scan_chains { expr {[lindex $chain 1] eq $clock ? [lindex $chain 0] : [continue]} }]
  if {![dict exists $flops $clock]} { stop "no scan flop on $clock" }
  set entries [dict get $flops $clock]
  foreach number $numbers {
    dict set heads $number [nearest_flop $entries "scan_in\[$number\]"]
    dict set tails $number [nearest_flop $entries "scan_out\[$number\]" 1]
  }
  set free [lmap entry $entries { expr {[dict exists $taken [lindex $entry 0]] ? [continue] : $entry} }]
  if {[info exists scan_by_gate] && $scan_by_gate} {
    set order [serpentine_by_gate $free]
  } else {
    set order [serpentine $free]
  }
  set count [llength $numbers]
  set total [llength $order]
  set start 0
  foreach number $numbers {
    set position [lsearch -exact $numbers $number]
    set length [expr {$total / $count + ($position < $total % $count)}]
    set chain [list [dict get $heads $number] {*}[lrange $order $start [expr {$start + $length - 1}]] [dict get $tails $number]]
    incr start $length
    dict set chains $number [list $clock $chain]
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { stop "port $name is missing" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"] }
  $q getNet
}

# stitch: scan_in to SCD, Q to the next SCD, the last Q through a buffer to scan_out
set buffer [$db findMaster sg13g2_buf_2]
set report [open $build/reports/scan_chains.txt w]
puts $report "chain clock flops first last"
foreach number [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $number] clock chain
  set net [port_net "scan_in\[$number\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }
  set out [port_net "scan_out\[$number\]"]
  set driver [driver_of $out]
  if {$driver ne ""} {
    set old [$driver getInst]
    $driver disconnect
    if {[llength [lmap iterm [$old getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? 1 : [continue]} }]] == 0} {
      odb::dbInst_destroy $old
    }
  }
  set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$number"]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  puts $report "$number $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $report
set report [open $build/reports/scan_ends.txt w]
puts $report "pin flop distance_um"
puts $report [join $ends \n]
close $report
set stages [llength [lmap inst [$block getInsts] { expr {[is_first_stage $inst] ? 1 : [continue]} }]]
puts "synchronizer first stages: $stages"
if {$stages == 0} { stop "no synchronizer first stage matches $sync_first_stages" }

# every scan input is driven
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && [[$inst findITerm SCD] getNet] eq "NULL"} {
    stop "[$inst getName] is on no chain"
  }
}

global_connect
check_supplies $build/reports/stitch_power_grid
save_stage 5_stitch

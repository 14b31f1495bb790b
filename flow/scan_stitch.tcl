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
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} { stop "[$inst getName] has no clock from a port" }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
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

proc is_first_stage {inst} {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $::sync_first_stages {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set chains {}
foreach clock [lsort -unique [lmap chain $scan_chains { lindex $chain 1 }]] {
  set numbers [lmap chain $scan_chains { expr {[lindex $chain 1] eq $clock ? [lindex $chain 0] : [continue]} }]
  if {![dict exists $flops $clock]} { stop "no scan flop on $clock" }
  set order [serpentine [dict get $flops $clock]]
  set count [llength $numbers]
  set total [llength $order]
  set start 0
  foreach number $numbers {
    set position [lsearch -exact $numbers $number]
    set length [expr {$total / $count + ($position < $total % $count)}]
    set chain [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    # a chain must not end on a synchronizer's first stage: swap it with the nearest earlier flop that is none
    set last [expr {[llength $chain] - 1}]
    for {set other [expr {$last - 1}]} {[is_first_stage [lindex $chain $last]] && $other >= 0} {incr other -1} {
      if {![is_first_stage [lindex $chain $other]]} {
        set swap [lindex $chain $other]
        lset chain $other [lindex $chain $last]
        lset chain $last $swap
      }
    }
    if {[is_first_stage [lindex $chain $last]]} { stop "chain $number can only end on a synchronizer's first stage" }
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

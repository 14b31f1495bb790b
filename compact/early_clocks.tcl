# earlier clocks at every macro, on the built tree and ahead of repair. Hold into the macros misses by about 0.6 ns at
# the slow corner and takes most of the hold delay cells, so each macro's clock pins move together to a tree net nearer
# the root, under the same clock gate, and the registers stay on the later branches. A macro gets no more skew than
# its receiving ends allow: setup into it and hold out of it keep 1.05 times the skew plus 0.1 ns
set block [ord::get_db_block]
set report_file [open $build/reports/early_clocks.txt w]

proc note {text} {
  puts $::report_file $text
  puts $text
}

proc macro_arrival {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] arrival_max_rise])}]
  }
  return $worst
}

proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { return 1e9 }
  get_property [lindex $paths 0] slack
}

# the receiving ends of one macro: setup into its pins and hold out of it
proc receiving_margins {name} {
  set macro [get_cells $name]
  list [path_slack -to [get_pins $name/*] -path_delay max] [path_slack -from $macro -path_delay min]
}

proc tree_cell {master} {
  expr {[string match sg13g2_inv_* $master] || [string match $::clock_buffer_pattern $master]}
}

proc net_driver {net} {
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return $other }
  }
  return ""
}

# upstream nets of a clock net through buffers and inverters, each with its sense. The output net of a clock gate is
# left out: the gate is a weak driver, and a macro's clock pins on it read up to 0.76 ns of slew at the slow corner
# once routed, against 0.12 ns on placement wires and a limit of 0.595 ns (record "RTL mends, layouts")
proc upstream_nets {net} {
  set found {}
  set inverted 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set master [[[$driver getInst] getMaster] getName]
    if {![tree_cell $master]} break
    if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} break
    set upper [net_driver $net]
    if {$upper eq "" || ![tree_cell [[[$upper getInst] getMaster] getName]]} break
    lappend found [list $net $inverted]
  }
  return $found
}

# nets upstream of every clock pin of a macro, with the same sense and room under the fanout limit for its pins
proc early_candidates {clocks} {
  set common ""
  foreach iterm $clocks {
    set nets [lmap entry [upstream_nets [$iterm getNet]] { expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]} }]
    set common [expr {$common eq "" ? $nets : [lmap net $common { expr {$net in $nets ? $net : [continue]} }]}]
  }
  lmap net $common {
    expr {[llength [$net getITerms]] - 1 + [llength $clocks] <= $::cts_cluster_size ? $net : [continue]}
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clocks {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend clocks $iterm }
  }
  if {[llength $clocks] == 0} { stop "[$inst getName] has no clock pin on the tree" }
  lappend macros [list [$inst getName] $clocks]
}
note "[llength $macros] macros, target [format %.3f $early_clock_target] ns earlier"

set total 0.0
foreach entry $macros {
  lassign $entry name clocks
  lassign [receiving_margins $name] setup_into hold_out
  set allowed [expr {min(($setup_into - $skew_margin) / $skew_factor, ($hold_out - $skew_margin) / $skew_factor)}]

  # a macro whose inputs miss hold by more than the target gets what they miss, as far as its receiving ends allow
  set hold_into [path_slack -to [get_pins $name/*] -path_delay min]
  set target [expr {min(max($early_clock_target, $hold_margin - $hold_into), $allowed)}]
  set start [lmap iterm $clocks { $iterm getNet }]
  set before [macro_arrival $clocks]
  note [format "%s on %s at %.3f ns: hold into %.3f, setup into %.3f, hold out %.3f, allowed %.3f, target %.3f ns" \
    $name [lsort -unique [lmap net $start { $net getName }]] $before $hold_into $setup_into $hold_out $allowed $target]
  if {$target <= 0} continue

  # each net is tried with the pins on it, since a net that runs far from the macro arrives later than its own loads
  set best ""
  set best_error $target
  foreach net [early_candidates $clocks] {
    foreach iterm $clocks { $iterm disconnect; $iterm connect $net }
    estimate_parasitics -placement
    set skew [expr {$before - [macro_arrival $clocks]}]
    note [format "  on %s: earlier by %.3f ns" [$net getName] $skew]
    if {$skew <= $allowed && abs($skew - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($skew - $target)}]
    }
  }
  if {$best eq ""} {
    foreach iterm $clocks net $start { $iterm disconnect; $iterm connect $net }
    estimate_parasitics -placement
    note "  kept on its own nets"
    continue
  }
  foreach iterm $clocks { $iterm disconnect; $iterm connect $best }
  estimate_parasitics -placement
  set skew [expr {$before - [macro_arrival $clocks]}]
  lassign [receiving_margins $name] setup_after hold_after
  note [format "  taken %s: earlier by %.3f ns, setup into %.3f, hold out %.3f ns" [$best getName] $skew $setup_after $hold_after]
  set needed [expr {0.05 * $skew + $skew_margin}]
  if {$skew > 0 && ($setup_after < $needed || $hold_after < $needed)} {
    stop "$name: the skew taken leaves its receiving ends under their margin"
  }
  set total [expr {$total + $skew}]
}
note [format "mean skew taken %.3f ns over %d macros" [expr {$total / [llength $macros]}] [llength $macros]]
close $report_file

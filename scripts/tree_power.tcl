# clock tree power by gated group at the typical corner, from an activity file of the workload run; a group is a clock
# port or a clock gate's output with the tree buffers below it down to its sinks, a gate in it counting as a sink
source [file join [file dirname [info script]] .. flow common.tcl]
set report $::env(DCAL_OUT)
file delete -force $report

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $typ_libs { read_liberty $lib }
read_db $::env(DCAL_DB)
set block [ord::get_db_block]
foreach sdc $::env(DCAL_SDC) { read_sdc $sdc }
if {[info exists ::env(DCAL_SPEF)] && $::env(DCAL_SPEF) ne ""} {
  read_spef $::env(DCAL_SPEF)
} else {
  estimate_parasitics -placement
}

# the tree buffers below an annotated gate output take their activity from it, as the clocks are left out
delete_clock [all_clocks]
read_saif -scope dcal_tb/dut $::env(DCAL_ACTIVITY)

proc is_gate {inst} {
  string match *lgcp* [[$inst getMaster] getName]
}

# a tree built for a larger slew pairs inverters below some clock gates, so inverters count as tree cells too
if {![info exists clock_inverter_pattern]} { set clock_inverter_pattern sg13g2_inv_* }
proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match $::clock_buffer_pattern $master] || [string match $::clock_inverter_pattern $master]}
}

# walk one group from its root net: buffers, sinks and gates below it
proc walk {net} {
  set buffers {}
  set sinks 0
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend buffers $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {[is_gate $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend gates $inst; incr sinks }
      } else {
        incr sinks
      }
    }
  }
  list $buffers $sinks $gates
}

# every tree buffer's power, by name as the database gives it
proc buffer_powers {path} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_tree_buffer $inst]} { lappend names [$inst getName] }
  }
  report_power -instances [get_cells $names] -format json -digits 9 > $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  set powers [dict create]
  set pattern {"name": "([^"]*)",\s*"internal": ([-0-9.e+]+),\s*"switching": ([-0-9.e+]+),}
  foreach {match name internal switching} [regexp -all -inline $pattern $text] {
    dict set powers [string map {\\ {}} $name] [list $internal $switching]
  }
  if {[dict size $powers] != [llength $names]} { stop "power of [dict size $powers] of [llength $names] tree buffers read" }
  return $powers
}

set roots {}
foreach clock {clk ring_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} { stop "no clock port $clock" }
  lappend roots [list $clock [$bterm getNet]]
}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set out [$inst findITerm GCLK]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} { stop "clock gate [$inst getName] drives nothing" }
  lappend roots [list [$inst getName] [$out getNet]]
}

set powers [buffer_powers $report.buffers.json]
set lines {}
set total_internal 0.0
set total_switching 0.0
set total_buffers 0
foreach root $roots {
  lassign $root name net
  lassign [walk $net] buffers sinks gates
  set internal 0.0
  set switching 0.0
  foreach inst $buffers {
    set name_db [string map {\\ {}} [$inst getName]]
    if {![dict exists $powers $name_db]} { stop "no power for tree buffer $name_db" }
    lassign [dict get $powers $name_db] internal_w switching_w
    set internal [expr {$internal + $internal_w}]
    set switching [expr {$switching + $switching_w}]
  }
  set total_internal [expr {$total_internal + $internal}]
  set total_switching [expr {$total_switching + $switching}]
  incr total_buffers [llength $buffers]
  lappend lines [format "%-50s %6d %6d %5d %9.4f %9.4f %9.4f" $name $sinks [llength $buffers] [llength $gates] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {($internal + $switching) * 1e3}]]
}

set out [open $report.new w]
puts $out "# $::env(DCAL_DB), typical corner, activity $::env(DCAL_ACTIVITY)"
puts $out [format "%-50s %6s %6s %5s %9s %9s %9s" group sinks bufs gates "int mW" "sw mW" "mW"]
foreach line [lsort -real -decreasing -index end $lines] { puts $out $line }
puts $out [format "tree buffers %d, internal %.3f mW, switching %.3f mW, all %.3f mW" $total_buffers \
  [expr {$total_internal * 1e3}] [expr {$total_switching * 1e3}] [expr {($total_internal + $total_switching) * 1e3}]]
close $out
file rename -force $report.new $report
puts "tree power written to $report"

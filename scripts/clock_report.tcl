# clock insertion delay and skew of a routed database at one corner, with any macros clocked apart reported on their own;
# the report is written only at the end, so a session that stops on the way leaves no report
source [file join [file dirname [info script]] .. flow common.tcl]
set corner $::env(DCAL_CORNER)
set report $::env(DCAL_OUT)
file delete -force $report
set spef ""
foreach {name role scale} $view_corners {
  if {$role eq $corner} { set spef $::env(DCAL_VIEWS)/${top}_$name.spef }
}
if {$spef eq ""} { stop "no view corner for $corner" }

read_kit $corner
read_db $::env(DCAL_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach sdc $::env(DCAL_SDC) { read_sdc $sdc }

# the master that drives each clocked pin, by the pin's name as the timer gives it, without the database's escapes
set drivers [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
    set driver port
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
    }
    dict set drivers [string map {\\\[ \[ \\\] \]} [$iterm getName]] $driver
  }
}

proc is_macro {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  [[ord::get_db] findMaster $master] isBlock
}

# macros clocked apart by a step after the tree, by the master that the settings name; the database must hold every
# one that the macro table places
set macros {}
if {[info exists est_master]} {
  foreach inst [$block getInsts] {
    if {[string match $est_master [[$inst getMaster] getName]]} { lappend macros [$inst getName] }
  }
  set planned [llength [lsearch -all -index 1 $macro_table $est_master]]
  if {$planned == 0 || [llength $macros] != $planned} {
    stop "expected $planned macros of $est_master as the macro table places them, found [llength $macros]"
  }
}

# register clock pins of each clock, macros left out; each must hang on a tree buffer or inverter, since a tree built
# for a larger slew pairs inverters below some clock gates (the low-power revision's leaves are inverters)
if {![info exists clock_inverter_pattern]} { set clock_inverter_pattern sg13g2_inv_* }
set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
set sinks [dict create]
foreach clock $clocks {
  set pins {}
  set bare 0
  set bare_drivers [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
    if {[is_macro $pin]} continue
    set name [get_full_name $pin]
    if {![dict exists $drivers $name]} { stop "$name is not a clocked pin of the database" }
    set driver [dict get $drivers $name]
    if {![string match $clock_buffer_pattern $driver] && ![string match $clock_inverter_pattern $driver]} {
      incr bare
      dict incr bare_drivers $driver
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} { stop "$clock reaches no register" }
  if {$bare > 0} {
    set by_driver [lmap {driver count} [lsort -stride 2 -index 1 -integer -decreasing $bare_drivers] { string cat "$driver $count" }]
    stop "$clock has no clock tree: $bare of [llength $pins] register clock pins hang on no tree buffer ($clock_buffer_pattern) or inverter ($clock_inverter_pattern); their drivers: [join [lrange $by_driver 0 4] {, }]"
  }
  dict set sinks $clock $pins
}

# the views' parasitics, which equal sign-off's; the derates of the constraints are taken off, so that the
# figures are the tree's own delays
read_spef $spef
unset_timing_derate

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc spread {pins} {
  set values [lmap pin $pins { arrival $pin }]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

set lines {}
lappend lines [format "# %s at the %s corner, parasitics %s, no derates" $::env(DCAL_DB) $corner $spef]
lappend lines [format "utilization over the core %.1f%%" [utilization]]
lappend lines ""
lappend lines "register clock pins: latest rising arrival in ns, macros left out"
lappend lines [format "%-10s %9s %9s %9s %9s %9s" clock registers earliest mean latest skew]
foreach clock $clocks {
  lassign [spread [dict get $sinks $clock]] earliest mean latest
  lappend lines [format "%-10s %9d %9.3f %9.3f %9.3f %9.3f" $clock [llength [dict get $sinks $clock]] \
    $earliest $mean $latest [expr {$latest - $earliest}]]
}

# each clock pin of those macros against the registers that the read data of its port reaches
lappend lines ""
if {[llength $macros] == 0} {
  lappend lines "macros clocked apart: none in the settings"
} else {
  set target [expr {[info exists skew_target] ? [format ", %.3f ns earlier planned" $skew_target] : ""}]
  lappend lines "macros clocked apart ($est_master$target): clock arrival against the registers that their outputs reach, in ns"
  lappend lines [format "%-32s %9s %9s %9s %9s" pin arrival registers mean earlier]
}
foreach macro $macros {
  set rows 0
  foreach pin [get_pins $macro/*] {
    if {![get_property $pin is_register_clock]} continue
    set port [lindex [split [get_property $pin lib_pin_name] _] 0]
    set outputs [get_pins -quiet $macro/${port}_DOUT*]
    if {$outputs eq ""} continue
    set capture {}
    foreach end [get_fanout -from $outputs -flat -endpoints_only] {
      set cell [get_cells -of_objects $end]
      if {[is_macro $end] || ![get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
      set register_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$register_pin eq ""} { stop "register [get_full_name $cell], reached from $macro, has no CLK pin" }
      lappend capture [get_full_name $register_pin]
    }
    if {$capture eq ""} continue
    set capture [lsort -unique $capture]
    lassign [spread [get_pins $capture]] earliest mean latest
    set macro_arrival [arrival $pin]
    lappend lines [format "%-32s %9.3f %9d %9.3f %9.3f" [get_full_name $pin] $macro_arrival [llength $capture] \
      $mean [expr {$mean - $macro_arrival}]]
    incr rows
  }
  if {$rows == 0} { stop "the outputs of $macro reach no register, or it has no clock pin on a clock" }
}
lappend lines "end of the $corner corner"

set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

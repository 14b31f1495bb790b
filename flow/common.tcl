# shared by the stage scripts; the make file passes the paths in the environment
if {[info exists ::env(DCAL_SETTINGS)]} {
  source $::env(DCAL_SETTINGS)
} else {
  source [file join [file dirname [info script]] settings.tcl]
}
set build $::env(DCAL_BUILD)

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

# with corners named, each reads its own libraries, so that hold is repaired at both
proc read_kit {{corners {}}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs { read_lef $lef }
  if {$corners eq ""} {
    foreach lib $::slow_libs { read_liberty $lib }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] { read_liberty -corner $corner $lib }
  }
}

# constraints that name nothing or warn stop the flow
proc read_constraints {} {
  set ::dcal_scan_free 1
  foreach sdc $::env(DCAL_SDC) {
    with_output_to_variable text { read_sdc $sdc }
    puts -nonewline $text
    if {[regexp {WARNING|ERROR} $text]} { stop "$sdc does not read cleanly" }
  }
  source $::rc_script
}

proc read_stage {name {corners {}}} {
  read_kit $corners
  read_db $::build/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  write_verilog $::build/$name.v
}

# unconstrained endpoints, unclocked registers and loops stop the flow
proc check_constraints {report} {
  check_setup -verbose > $report
  set text [string trim [read [set file [open $report]]][close $file]]
  if {$text ne ""} {
    puts $text
    stop "the constraints leave gaps, see $report"
  }
}

proc check_supplies {report} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $report.$net} message]} {
      stop "supply $net is not connected: $message"
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        stop "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
  expr {100.0 * $cells / $core_area}
}

proc cell_count_and_area {} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* [$master getName]]} continue
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  list $count $area
}

# slack at each corner, limits, cells and clocks of a stage, in its report and the log
proc report_stage {name} {
  set report $::build/reports/$name.txt
  set file [open $report w]
  foreach corner [sta::corners] {
    foreach {kind delay} {setup max hold min} {
      puts $file [format "%s %s WNS %.3f ns, TNS %.3f ns" [$corner name] $kind \
        [expr {1e9 * [sta::worst_slack_scene $corner $delay]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $delay]}]]
    }
  }
  puts $file [format "setup WNS %.3f ns, TNS %.3f ns, failing ends %d" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
  puts $file [format "hold WNS %.3f ns, TNS %.3f ns, failing ends %d" \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
  puts $file [format "slew, capacitance and fanout violations %d %d %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  lassign [cell_count_and_area] count area
  puts $file [format "standard cells %d, area %.0f um2, utilization over the core %.1f%%" $count $area [utilization]]
  close $file
  foreach corner [sta::corners] {
    set file [open $report a]
    puts $file "\nclocks at the [$corner name] corner"
    close $file
    report_clock_skew -corner [$corner name] >> $report
    report_clock_latency -corner [$corner name] >> $report
  }
  puts [read [set file [open $report]]][close $file]
  report_checks -path_delay max -group_path_count 5 -format end > $::build/reports/${name}_setup_ends.txt
  report_checks -path_delay min -group_path_count 5 -format end > $::build/reports/${name}_hold_ends.txt
  report_checks -path_delay max -fields {slew capacitance fanout} > $::build/reports/${name}_setup_path.txt
  report_checks -path_delay min -fields {slew capacitance fanout} > $::build/reports/${name}_hold_path.txt
}

# extracted wires at each corner: one extraction at nominal, and each corner's copy of it with that corner's capacitance
proc read_corner_parasitics {} {
  set spef $::build/reports/routed.spef
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  set text [read [set file [open $spef]]][close $file]
  set at [string first "*C_UNIT" $text]
  set end [string first "\n" $text $at]
  if {$at < 0 || ![regexp {^\*C_UNIT\s+(\S+)\s+(\S+)$} [string range $text $at $end-1] -> value unit]} {
    stop "$spef has no capacitance unit"
  }
  foreach corner [sta::corners] {
    set name [$corner name]
    set scaled [expr {$value * [dict get $::corner_capacitance $name]}]
    set file [open $::build/reports/routed_$name.spef w]
    puts -nonewline $file [string replace $text $at $end-1 "*C_UNIT $scaled $unit"]
    close $file
    read_spef -corner $name $::build/reports/routed_$name.spef
  }
}

# the router's checker on the wires as they stand; a report that is not written counts as a failure
proc router_violations {report} {
  file delete -force $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} { stop "the router's checker wrote no report $report" }
  regexp -all {violation type} [read [set file [open $report]]][close $file]
}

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

proc read_kit {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs { read_lef $lef }
  foreach lib $::slow_libs { read_liberty $lib }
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

proc read_stage {name} {
  read_kit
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

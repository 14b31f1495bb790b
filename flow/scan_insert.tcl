source [file join [file dirname [info script]] common.tcl]

read_stage 2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# every flop becomes its mux-D twin under the same name, with the scan enable on SCE and SCD left for stitching;
# the twin has two more pins, so the flop is made anew rather than swapped
proc replace_flop {inst twin} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [ord::get_db_block] $twin $name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SCE] connect $::scan_en
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_map $master]} {
    replace_flop $inst [$db findMaster [dict get $scan_map $master]]
    incr swapped
  } elseif {[regexp {^sg13g2_(df|dl)} $master]} {
    stop "[$inst getName] is a $master, which has no scan twin"
  }
}
puts "scan flops swapped in: $swapped"
if {$swapped == 0} { stop "no flop was swapped" }

global_connect
check_supplies $build/reports/scan_power_grid
puts [format "utilization over the core %.1f%%" [utilization]]
save_stage 3_scan

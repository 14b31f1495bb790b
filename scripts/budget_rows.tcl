# worst setup slack of each timing budget row of the plan, and of the register-to-register paths of each unit, on one
# stage database at the slow corner; clocks are ideal before the tree and propagated after it
source $::env(DCAL_SETTINGS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(DCAL_DB)
set ::clock_tree_built $::env(DCAL_PROPAGATED)
foreach sdc $::env(DCAL_SDC) { read_sdc $sdc }
source $rc_script
# placement or global routing estimates, or the extracted parasitics of the slow corner
switch -glob -- $::env(DCAL_PARASITICS) {
  placement { estimate_parasitics -placement }
  routing { estimate_parasitics -global_routing }
  *.spef { read_spef $::env(DCAL_PARASITICS) }
  default { puts "ERROR: DCAL_PARASITICS is placement, routing or a SPEF file"; exit 1 }
}

# flip-flops and latches by name, macros left out
proc registers {pattern} {
  set cells {}
  foreach cell [get_cells -quiet $pattern] {
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} { lappend cells $cell }
  }
  return $cells
}

set est_macros [get_cells {u_est0.u_macro u_est1.u_macro u_est2.u_macro}]
set acc_macros [get_cells {u_lane*.u_acc_*.u_macro}]
set rows [list \
  [list "est read to u_cancel" $est_macros [registers u_cancel.*]] \
  [list "est read to u_update" $est_macros [registers u_update.*]] \
  [list "firmware read data" [registers u_ctrl.read_wait*] [registers u_ctrl.mem_rdata*]] \
  [list "acc read to capture" $acc_macros [all_registers]] \
  [list "register to est inputs" [registers *] $est_macros] \
  [list "register to acc inputs" [registers *] $acc_macros] \
  [list "drive pin to register" [get_ports {drv_*}] [all_registers]] \
  [list "probe register to pin" [all_registers] [get_ports {prb_*}]] \
  [list "observation pin to register" [get_ports {obs_*}] [all_registers]] \
]
foreach unit {u_align u_cancel u_lane u_hits u_update u_ctrl u_regs u_ring u_probe} {
  set unit_registers [registers $unit*]
  lappend rows [list "$unit register to register" [registers *] $unit_registers]
}

# the report is written only once every row is timed
set lines [list "# row\tslack (ns)\tstart\tend"]
foreach row $rows {
  lassign $row name from to
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts "ERROR: budget row $name matches nothing"
    exit 1
  }
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "ERROR: budget row $name has no timed path"
    exit 1
  }
  set worst [lindex $ends 0]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  lappend lines [format "%s\t%.3f\t%s\t%s" $name [get_property $worst slack] $start $end]
}
set file [open $::env(DCAL_OUT) w]
puts $file [join $lines \n]
close $file

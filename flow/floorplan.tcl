source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $::env(DCAL_NETLIST)
link_design $top
read_constraints
set_dont_use $dont_use
check_constraints $build/reports/floorplan_check_setup.txt

# die, core and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# tracks
foreach layer $tracks {
  lassign $layer name x_pitch x_offset y_pitch y_offset
  make_tracks $name -x_pitch $x_pitch -x_offset $x_offset -y_pitch $y_pitch -y_offset $y_offset
}
align_tracks
set_routing_layers -signal $signal_layers

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]

check_supplies $build/reports/floorplan_power_grid
puts [format "utilization over the core %.1f%%" [utilization]]
save_stage 2_floorplan

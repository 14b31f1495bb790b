# transition at every register clock pin of a final layout at the typical corner, propagated clocks
source $::env(DCAL_SETTINGS)

foreach lib $typ_libs { read_liberty $lib }
read_verilog $::env(DCAL_NETLIST)
link_design dcal
read_spef $::env(DCAL_SPEF)
foreach sdc $::env(DCAL_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

set out [open $::env(DCAL_OUT).new w]
puts $out "instance\tcell\tnet\trise_ns\tfall_ns"
foreach cell [get_cells -filter "ref_name =~ sg13g2_*df*" *] {
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  set net [get_full_name [get_nets -of_objects $pin]]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  puts $out "[get_full_name $cell]\t[get_property $cell ref_name]\t$net\t$rise\t$fall"
}
close $out
file rename -force $::env(DCAL_OUT).new $::env(DCAL_OUT)

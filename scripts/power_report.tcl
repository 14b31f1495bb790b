# power of each cell of a final layout at the typical corner, from an activity file of the workload run
source $::env(DCAL_SETTINGS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $typ_libs { read_liberty $lib }
read_db $::env(DCAL_DB)
read_spef $::env(DCAL_SPEF)
foreach sdc $::env(DCAL_SDC) { read_sdc $sdc }

# without clocks every clock pin takes the activity that the file gives it, gated or not
delete_clock [all_clocks]
read_saif -scope dcal_tb/dut $::env(DCAL_ACTIVITY)

proc write_table {path} {
  set cells [get_cells -filter "ref_name !~ sg13g2_fill* && ref_name !~ sg13g2_decap*" *]
  report_power -instances $cells -format json -digits 6 > $path.new
  file rename -force $path.new $path
}

# every cell, then the registers and macros again with their clock pins still, which leaves the clock pins' own
# share out
set out $::env(DCAL_OUT)
write_table $out/cells.json
report_power > $out/groups.txt

set registers [get_cells -filter "is_sequential == 1 && ref_name =~ sg13g2_*df*" *]
set clock_pins [get_pins -filter "name == CLK" -of_objects $registers]
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set macro_clocks [concat [get_pins -filter "name == A_CLK" -of_objects $macros] \
  [get_pins -filter "name == B_CLK" -of_objects $macros]]
puts "registers: [llength $registers], clock pins: [llength $clock_pins], macros: [llength $macros], macro clock pins: [llength $macro_clocks]"
set_power_activity -pins [concat $clock_pins $macro_clocks] -activity 0 -duty 0
write_table $out/still_clocks.json
puts "power report written to $out"

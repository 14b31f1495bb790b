# inputs come from the environment that tools.mk sets; the first word is netlist or units
set task [lindex $argv 0]
set top $env(DCAL_TOP)
set out $env(DCAL_SYNTH_DIR)

set_thread_count $env(DCAL_THREADS)
foreach lib $env(DCAL_LIBS) { read_liberty $lib }
read_lef $env(DCAL_TECH_LEF)
set_dont_use $env(DCAL_DONT_USE)

# registers pair by name with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the count by unit keeps each unit a group of cells, the netlist is flat
if {$task eq "units"} {
  set_keep_hierarchy -all -across
}

read_rtl -top $top {*}$env(DCAL_RTL)
read_sdc -read_dir $env(DCAL_SDC_DIR) $env(DCAL_SDC)

if {$task eq "units"} {
  synthesize
  report_cell_usage > $out/units_by_module.txt
  write_netlist -flat -paths $out/units.v
  exit 0
}

file delete -force $out/stages
synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/$top.v

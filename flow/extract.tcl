source $::env(DCAL_SETTINGS)
set views $::env(DCAL_VIEWS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DCAL_DEF)

# one extraction with sign-off's rules and cut resistances
dict for {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/work/$top.spef

# each corner scales the capacitance unit of the same file
set text [read [set file [open $views/work/$top.spef]]][close $file]
foreach {corner role scale} $view_corners {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [format %g $scale] PF" scaled]} {
    puts "ERROR: $views/work/$top.spef has no capacitance unit of 1 PF"
    exit 1
  }
  set file [open $views/${top}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
file delete $views/work/$top.spef

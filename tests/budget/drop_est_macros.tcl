# a broken copy for the budget report's failing step: the placed database without its estimate macros
source $::env(DCAL_SETTINGS)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(DCAL_BUILD)/no_macros.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $est_master [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
write_db $::env(DCAL_BUILD)/no_macros.odb

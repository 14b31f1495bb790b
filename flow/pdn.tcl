# supply nets
foreach rule $supply_pins {
  lassign $rule net pattern
  add_global_connection -net $net -pin_pattern $pattern {*}[expr {$net eq "VDD" ? "-power" : "-ground"}]
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 {*}$topmetal1_strap
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

# Metal5 straps go in a second pass: in the same grid as the rails they block the rails' via stacks;
# they join only TopMetal1 over the rows, so they are kept untrimmed
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 {*}$metal5_strap
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# each macro's Metal4 supply stripes meet the Metal5 straps over it
define_pdn_grid -macro -name macros -cells [join $macro_masters |] -grid_over_boundary
add_pdn_connect -grid macros -layers {Metal4 Metal5}
pdngen -skip_trim

# the paths of sign-off's worst endpoints, timed again on the database and parasitics that sign-off timed, one
# corner a session, to show the cells of each; the endpoints come from worst_paths.py ends
source $::env(DCAL_SETTINGS)
set run $::env(DCAL_RUN)
set corner $::env(DCAL_CORNER)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $run/layout/final.def
read_spef [glob $run/parasitics/${corner}_*.spef]
set ::clock_tree_built 1
foreach sdc $::env(DCAL_SDC) { read_sdc $sdc }

proc pins {name} {
  set name [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] < 0} { return [get_ports $name] }
  set pins [get_pins $name]
  if {[llength $pins] != 1} { error "no pin $name" }
  return $pins
}

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set file [open $::env(DCAL_ENDS)]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] slack start end
  puts "sign-off slack $slack"
  report_checks -path_delay $delay -from [pins $start] -to [pins $end] -fields {fanout} -digits 3
}
close $file

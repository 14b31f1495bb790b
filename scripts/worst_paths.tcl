# the worst setup paths at the slow corner and hold paths at the fast corner of one mode, on the database and
# parasitics that sign-off timed; one corner a session, as sign-off times them
source $::env(DCAL_SETTINGS)
set run $::env(DCAL_RUN)
set corner $::env(DCAL_CORNER)
set count $::env(DCAL_COUNT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $run/layout/final.def
read_spef [glob $run/parasitics/${corner}_*.spef]
set ::clock_tree_built 1
foreach sdc $::env(DCAL_SDC) { read_sdc $sdc }

set delay [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack -fields {fanout} -digits 3

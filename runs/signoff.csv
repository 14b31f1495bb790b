name,figure,value
dcal,bench_sample_rate_pct,100
dcal,bench_update_cycles,1048
dcal,cell_area_um2,941469
dcal,core_area_um2,4.38613e+06
dcal,die_area_um2,4.57277e+06
dcal,excepted_endpoints,2466
dcal,exceptions,20
dcal,hold_slack_ns,0.086591
dcal,max_delays_ns,48.7
dcal,period_ns,8.7
dcal,power_mw,50.5763
dcal,setup_slack_ns,0.923754
dcal,synth_cells,38461
dcal,timed_endpoints,53631
dcal,wire_length_um,3.74457e+06
dcal-b128,bench_sample_rate_pct,100
dcal-b128,bench_update_cycles,1310
dcal-b128,cell_area_um2,1.02802e+06
dcal-b128,core_area_um2,6.3528e+06
dcal-b128,die_area_um2,6.57725e+06
dcal-b128,excepted_endpoints,2466
dcal-b128,exceptions,20
dcal-b128,hold_slack_ns,0.091693
dcal-b128,max_delays_ns,48.7
dcal-b128,period_ns,8.7
dcal-b128,power_mw,35.304
dcal-b128,setup_slack_ns,0.655795
dcal-b128,synth_cells,43086
dcal-b128,timed_endpoints,57498
dcal-b128,wire_length_um,4.32288e+06
dcal-compact,bench_sample_rate_pct,100
dcal-compact,bench_update_cycles,1048
dcal-compact,cell_area_um2,935811
dcal-compact,core_area_um2,3.93501e+06
dcal-compact,die_area_um2,4.1135e+06
dcal-compact,excepted_endpoints,2460
dcal-compact,exceptions,20
dcal-compact,hold_slack_ns,0.009686
dcal-compact,max_delays_ns,48.7
dcal-compact,period_ns,8.7
dcal-compact,power_mw,35.6999
dcal-compact,setup_slack_ns,0.706062
dcal-compact,synth_cells,38967
dcal-compact,timed_endpoints,53889
dcal-compact,wire_length_um,4.40034e+06
dcal-eco,bench_sample_rate_pct,100
dcal-eco,bench_update_cycles,1048
dcal-eco,cell_area_um2,941469
dcal-eco,core_area_um2,4.38613e+06
dcal-eco,die_area_um2,4.57277e+06
dcal-eco,excepted_endpoints,2466
dcal-eco,exceptions,20
dcal-eco,hold_slack_ns,0.086591
dcal-eco,max_delays_ns,48.7
dcal-eco,period_ns,8.7
dcal-eco,power_mw,50.6575
dcal-eco,setup_slack_ns,0.923754
dcal-eco,synth_cells,38461
dcal-eco,timed_endpoints,53631
dcal-eco,wire_length_um,3.76529e+06
dcal-lp,bench_sample_rate_pct,100
dcal-lp,bench_update_cycles,1048
dcal-lp,cell_area_um2,939115
dcal-lp,core_area_um2,4.38613e+06
dcal-lp,die_area_um2,4.57277e+06
dcal-lp,excepted_endpoints,2460
dcal-lp,exceptions,20
dcal-lp,hold_slack_ns,0.100068
dcal-lp,max_delays_ns,48.7
dcal-lp,period_ns,8.7
dcal-lp,power_mw,34.6916
dcal-lp,setup_slack_ns,1.00531
dcal-lp,synth_cells,38967
dcal-lp,timed_endpoints,53889
dcal-lp,wire_length_um,4.01294e+06
dcal-m1,bench_sample_rate_pct,100
dcal-m1,bench_update_cycles,1048
dcal-m1,cell_area_um2,941469
dcal-m1,core_area_um2,4.38613e+06
dcal-m1,die_area_um2,4.57277e+06
dcal-m1,excepted_endpoints,2466
dcal-m1,exceptions,20
dcal-m1,hold_slack_ns,0.086591
dcal-m1,max_delays_ns,48.7
dcal-m1,period_ns,8.7
dcal-m1,power_mw,50.6699
dcal-m1,setup_slack_ns,0.923754
dcal-m1,synth_cells,38478
dcal-m1,timed_endpoints,53637
dcal-m1,wire_length_um,3.79103e+06
dcal130,bench_sample_rate_pct,100
dcal130,bench_update_cycles,1048
dcal130,cell_area_um2,939066
dcal130,core_area_um2,4.38613e+06
dcal130,die_area_um2,4.57277e+06
dcal130,excepted_endpoints,2460
dcal130,exceptions,20
dcal130,hold_slack_ns,0.087071
dcal130,max_delays_ns,47.69
dcal130,period_ns,7.69
dcal130,power_mw,53.3278
dcal130,setup_slack_ns,0.279321
dcal130,synth_cells,38847
dcal130,timed_endpoints,53631
dcal130,wire_length_um,3.78484e+06

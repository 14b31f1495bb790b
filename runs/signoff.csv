name,figure,value
dcal,bench_sample_rate_pct,100
dcal,bench_update_cycles,1048
dcal,cell_area_um2,933523
dcal,core_area_um2,4.38613e+06
dcal,die_area_um2,4.57277e+06
dcal,excepted_endpoints,2466
dcal,exceptions,20
dcal,hold_slack_ns,0.090423
dcal,max_delays_ns,48.7
dcal,period_ns,8.7
dcal,power_mw,49.4249
dcal,setup_slack_ns,1.02363
dcal,synth_cells,38563
dcal,timed_endpoints,53631
dcal,wire_length_um,3.74941e+06
dcal-b128,bench_sample_rate_pct,100
dcal-b128,bench_update_cycles,1310
dcal-b128,cell_area_um2,1.01671e+06
dcal-b128,core_area_um2,6.3528e+06
dcal-b128,die_area_um2,6.57725e+06
dcal-b128,excepted_endpoints,2466
dcal-b128,exceptions,20
dcal-b128,hold_slack_ns,0.075721
dcal-b128,max_delays_ns,48.7
dcal-b128,period_ns,8.7
dcal-b128,power_mw,34.625
dcal-b128,setup_slack_ns,0.689677
dcal-b128,synth_cells,43067
dcal-b128,timed_endpoints,57498
dcal-b128,wire_length_um,4.27724e+06
dcal-compact,bench_sample_rate_pct,100
dcal-compact,bench_update_cycles,1048
dcal-compact,cell_area_um2,932133
dcal-compact,core_area_um2,3.93501e+06
dcal-compact,die_area_um2,4.1135e+06
dcal-compact,excepted_endpoints,2460
dcal-compact,exceptions,20
dcal-compact,hold_slack_ns,0.051533
dcal-compact,max_delays_ns,48.7
dcal-compact,period_ns,8.7
dcal-compact,power_mw,35.2052
dcal-compact,setup_slack_ns,0.576119
dcal-compact,synth_cells,38915
dcal-compact,timed_endpoints,53889
dcal-compact,wire_length_um,4.46977e+06
dcal-eco,bench_sample_rate_pct,100
dcal-eco,bench_update_cycles,1048
dcal-eco,cell_area_um2,933523
dcal-eco,core_area_um2,4.38613e+06
dcal-eco,die_area_um2,4.57277e+06
dcal-eco,excepted_endpoints,2466
dcal-eco,exceptions,20
dcal-eco,hold_slack_ns,0.090423
dcal-eco,max_delays_ns,48.7
dcal-eco,period_ns,8.7
dcal-eco,power_mw,49.513
dcal-eco,setup_slack_ns,1.02363
dcal-eco,synth_cells,38563
dcal-eco,timed_endpoints,53631
dcal-eco,wire_length_um,3.77062e+06
dcal-lp,bench_sample_rate_pct,100
dcal-lp,bench_update_cycles,1048
dcal-lp,cell_area_um2,925066
dcal-lp,core_area_um2,4.38613e+06
dcal-lp,die_area_um2,4.57277e+06
dcal-lp,excepted_endpoints,2460
dcal-lp,exceptions,20
dcal-lp,hold_slack_ns,0.093223
dcal-lp,max_delays_ns,48.7
dcal-lp,period_ns,8.7
dcal-lp,power_mw,33.8276
dcal-lp,setup_slack_ns,1.31725
dcal-lp,synth_cells,38915
dcal-lp,timed_endpoints,53889
dcal-lp,wire_length_um,3.99985e+06
dcal-m1,bench_sample_rate_pct,100
dcal-m1,bench_update_cycles,1048
dcal-m1,cell_area_um2,933523
dcal-m1,core_area_um2,4.38613e+06
dcal-m1,die_area_um2,4.57277e+06
dcal-m1,excepted_endpoints,2466
dcal-m1,exceptions,20
dcal-m1,hold_slack_ns,0.090423
dcal-m1,max_delays_ns,48.7
dcal-m1,period_ns,8.7
dcal-m1,power_mw,49.5304
dcal-m1,setup_slack_ns,1.02363
dcal-m1,synth_cells,38473
dcal-m1,timed_endpoints,53637
dcal-m1,wire_length_um,3.80204e+06
dcal130,bench_sample_rate_pct,100
dcal130,bench_update_cycles,1048
dcal130,cell_area_um2,934309
dcal130,core_area_um2,4.38613e+06
dcal130,die_area_um2,4.57277e+06
dcal130,excepted_endpoints,2460
dcal130,exceptions,20
dcal130,hold_slack_ns,0.054869
dcal130,max_delays_ns,47.69
dcal130,period_ns,7.69
dcal130,power_mw,52.1063
dcal130,setup_slack_ns,0.765845
dcal130,synth_cells,39199
dcal130,timed_endpoints,53631
dcal130,wire_length_um,3.71561e+06

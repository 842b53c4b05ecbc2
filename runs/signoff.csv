name,figure,value
orontes_tm,bench_accept_mdps,41.09
orontes_tm,bench_release_mdps,41.07
orontes_tm,cell_area_um2,427203
orontes_tm,core_area_um2,6.77972e+06
orontes_tm,die_area_um2,6.83862e+06
orontes_tm,excepted_endpoints,332
orontes_tm,exceptions,16
orontes_tm,hold_slack_ns,-0.003927
orontes_tm,max_delays_ns,12
orontes_tm,period_ns,12.121
orontes_tm,power_mw,145.902
orontes_tm,setup_slack_ns,-0.325727
orontes_tm,synth_cells,42445
orontes_tm,timed_endpoints,24362
orontes_tm,wire_length_um,2.74442e+06
orontes_tm-base,bench_accept_mdps,41.09
orontes_tm-base,bench_release_mdps,41.1
orontes_tm-base,cell_area_um2,449893
orontes_tm-base,core_area_um2,6.75543e+06
orontes_tm-base,die_area_um2,6.81391e+06
orontes_tm-base,excepted_endpoints,332
orontes_tm-base,exceptions,16
orontes_tm-base,hold_slack_ns,0.061621
orontes_tm-base,max_delays_ns,12
orontes_tm-base,period_ns,12.121
orontes_tm-base,power_mw,128.314
orontes_tm-base,setup_slack_ns,0.048168
orontes_tm-base,synth_cells,43505
orontes_tm-base,timed_endpoints,24537
orontes_tm-base,wire_length_um,2.92006e+06
orontes_tm-eco,bench_accept_mdps,41.09
orontes_tm-eco,bench_release_mdps,41.1
orontes_tm-eco,cell_area_um2,451736
orontes_tm-eco,core_area_um2,6.75543e+06
orontes_tm-eco,die_area_um2,6.81391e+06
orontes_tm-eco,eco_cells_changed,229
orontes_tm-eco,excepted_endpoints,334
orontes_tm-eco,exceptions,16
orontes_tm-eco,hold_slack_ns,0.06497
orontes_tm-eco,max_delays_ns,12
orontes_tm-eco,period_ns,12.121
orontes_tm-eco,power_mw,128.378
orontes_tm-eco,setup_slack_ns,0.047286
orontes_tm-eco,synth_cells,43322
orontes_tm-eco,timed_endpoints,24566
orontes_tm-eco,wire_length_um,2.95177e+06

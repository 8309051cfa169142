name,figure,value
qrd_tile,bench_cycles_per_update,29
qrd_tile,bench_tiles,5
qrd_tile,cell_area_um2,2.68477e+06
qrd_tile,core_area_um2,3.67763e+06
qrd_tile,die_area_um2,3.69572e+06
qrd_tile,excepted_endpoints,0
qrd_tile,exceptions,3
qrd_tile,hold_slack_ns,0.01902
qrd_tile,period_ns,7.44
qrd_tile,power_mw,127.892
qrd_tile,setup_slack_ns,-0.832152
qrd_tile,synth_cells,158279
qrd_tile,timed_endpoints,61121
qrd_tile,wire_length_um,8.15022e+06
qrd_top,bench_cycles_per_update,29
qrd_top,bench_tiles,5
qrd_top,cell_area_um2,1.0612e+06
qrd_top,core_area_um2,2.42862e+07
qrd_top,die_area_um2,2.47452e+07
qrd_top,excepted_endpoints,1358
qrd_top,exceptions,10
qrd_top,hold_slack_ns,0.090305
qrd_top,max_delays_ns,7.44
qrd_top,period_ns,7.44
qrd_top,power_mw,78.4786
qrd_top,setup_slack_ns,0.004349
qrd_top,synth_cells,32609
qrd_top,timed_endpoints,40680
qrd_top,update_cycles_over_target,0
qrd_top,wire_length_um,5.49154e+06

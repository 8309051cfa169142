name,figure,value
qrd_tile,bench_cycles_per_update,29
qrd_tile,bench_tiles,5
qrd_tile,cell_area_um2,2.65613e+06
qrd_tile,core_area_um2,3.7321e+06
qrd_tile,die_area_um2,3.74769e+06
qrd_tile,excepted_endpoints,0
qrd_tile,exceptions,3
qrd_tile,hold_slack_ns,0.017181
qrd_tile,period_ns,7.44
qrd_tile,power_mw,216.008
qrd_tile,setup_slack_ns,-0.559885
qrd_tile,synth_cells,167052
qrd_tile,timed_endpoints,60716
qrd_tile,wire_length_um,7.83694e+06

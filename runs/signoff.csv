name,figure,value
pga,bench_iteration_cycles,24706
pga,bench_rtw_latency_cycles,12
pga,cell_area_um2,18259
pga,core_area_um2,61725.9
pga,die_area_um2,63900.1
pga,excepted_endpoints,0
pga,exceptions,2
pga,hold_slack_ns,0.000197
pga,period_ns,0.889
pga,power_mw,113.054
pga,setup_slack_ns,0.002581
pga,synth_cells,130016
pga,timed_endpoints,54576
pga,wire_length_um,959759

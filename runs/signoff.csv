name,figure,value
pga,bench_iteration_cycles,24706
pga,bench_rtw_latency_cycles,12
pga,cell_area_um2,18363.7
pga,core_area_um2,66895.4
pga,die_area_um2,69162.9
pga,excepted_endpoints,0
pga,exceptions,2
pga,hold_slack_ns,0.004767
pga,period_ns,0.889
pga,power_mw,114.16
pga,setup_slack_ns,0.00533
pga,synth_cells,130416
pga,timed_endpoints,54560
pga,wire_length_um,972026

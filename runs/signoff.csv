name,figure,value
cpr_tile,bench_loop_cycles,14
cpr_tile,bench_symbols_per_cycle,72
cpr_tile,cell_area_um2,3347.28
cpr_tile,core_area_um2,5488.85
cpr_tile,die_area_um2,5813.8
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.011482
cpr_tile,period_ns,0.941
cpr_tile,power_mw,15.4301
cpr_tile,setup_slack_ns,0.035859
cpr_tile,synth_cells,21853
cpr_tile,timed_endpoints,11400
cpr_tile,wire_length_um,87385.2

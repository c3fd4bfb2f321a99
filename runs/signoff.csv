name,figure,value
cpr,bench_loop_cycles,14
cpr,bench_symbols_per_cycle,72
cpr,cell_area_um2,7263.35
cpr,core_area_um2,72898.6
cpr,die_area_um2,72898.6
cpr,excepted_endpoints,882
cpr,exceptions,18
cpr,hold_slack_ns,0.005006
cpr,max_delays_ns,14.941
cpr,period_ns,0.941
cpr,power_mw,225.908
cpr,setup_slack_ns,0.026418
cpr,synth_cells,24050
cpr,timed_endpoints,50513
cpr,wire_length_um,1.06755e+06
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

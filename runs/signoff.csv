name,figure,value
cpr,bench_loop_cycles,14
cpr,bench_symbols_per_cycle,72
cpr,cell_area_um2,7287.96
cpr,core_area_um2,72692.4
cpr,die_area_um2,72898.6
cpr,excepted_endpoints,882
cpr,exceptions,18
cpr,hold_slack_ns,0.006413
cpr,max_delays_ns,14.941
cpr,period_ns,0.941
cpr,power_mw,234.25
cpr,setup_slack_ns,0.045952
cpr,synth_cells,24052
cpr,timed_endpoints,50549
cpr,wire_length_um,1.03904e+06
cpr_tile,bench_cycles,4029
cpr_tile,cell_area_um2,3286.99
cpr_tile,core_area_um2,5488.85
cpr_tile,die_area_um2,5813.8
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.009479
cpr_tile,period_ns,0.941
cpr_tile,power_mw,16.6159
cpr_tile,setup_slack_ns,0.030025
cpr_tile,synth_cells,21853
cpr_tile,timed_endpoints,11400
cpr_tile,wire_length_um,86613.9

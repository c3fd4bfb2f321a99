name,figure,value
cpr,bench_loop_cycles,14
cpr,bench_symbols_per_cycle,72
cpr,cell_area_um2,6153.65
cpr,core_area_um2,72692.4
cpr,die_area_um2,72898.6
cpr,excepted_endpoints,31797
cpr,exceptions,19
cpr,hold_slack_ns,0.005408
cpr,max_delays_ns,14.941
cpr,period_ns,0.941
cpr,power_mw,219.892
cpr,setup_slack_ns,0.048005
cpr,synth_cells,24229
cpr,timed_endpoints,60911
cpr,wire_length_um,980202
cpr_eco,bench_loop_cycles,14
cpr_eco,bench_symbols_per_cycle,72
cpr_eco,cell_area_um2,6167.91
cpr_eco,core_area_um2,72692.4
cpr_eco,die_area_um2,72898.6
cpr_eco,excepted_endpoints,31820
cpr_eco,exceptions,19
cpr_eco,hold_slack_ns,0.004245
cpr_eco,max_delays_ns,14.941
cpr_eco,period_ns,0.941
cpr_eco,power_mw,219.977
cpr_eco,setup_slack_ns,0.046934
cpr_eco,synth_cells,24299
cpr_eco,timed_endpoints,60936
cpr_eco,wire_length_um,1.00052e+06
cpr_tile,bench_cycles,4029
cpr_tile,cell_area_um2,3105.53
cpr_tile,core_area_um2,5488.85
cpr_tile,die_area_um2,5813.8
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,1
cpr_tile,hold_slack_ns,0.008996
cpr_tile,period_ns,0.941
cpr_tile,power_mw,15.552
cpr_tile,setup_slack_ns,0.031707
cpr_tile,synth_cells,21473
cpr_tile,timed_endpoints,11704
cpr_tile,wire_length_um,83763.6

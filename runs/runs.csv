run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
tile_place_1,2026-12-19,606ccc8,cpr_tile,place,4.4,0.0,6.8,,,21576,3186,"ideal clock, slow corner only"
tile_cts_1,2026-12-19,606ccc8,cpr_tile,cts,27.6,0.0,6.6,,,,3278,"LVT BUFx12 tree, ICGx1 gates with a buffer behind each; latest register 231.7 ps against 190"
tile_cts_2,2026-12-19,606ccc8,cpr_tile,cts,27.5,0.0,6.6,,,,3266,gates sized to ICGx4; latest 224.0 ps
tile_cts_3,2026-12-19,606ccc8,cpr_tile,cts,27.2,0.0,6.8,,,,3266,clock slew limit 70 to 85 ps at slow; latest 214.1 ps
tile_cts_4,2026-12-19,606ccc8,cpr_tile,cts,27.2,0.0,6.8,,,,3266,"buffer spacing of 100 um; tree unchanged, not kept"
tile_cts_5,2026-12-19,606ccc8,cpr_tile,cts,27.7,0.0,6.3,,,,3257,"leaf clusters of 64 sinks within 30 um; latest 217.7 ps, not kept"
tile_cts_6,2026-12-19,606ccc8,cpr_tile,cts,29.4,0.0,6.4,,,22287,3265,"SLVT buffers and gates; latest 173.4 ps, kept"
tile_route_1,2026-12-19,23f04fc,cpr_tile,route,35.5,0.0,6.9,0,0,22469,3285,first routed tile
tile_signoff_1,2026-12-19,23f04fc,cpr_tile,signoff timing,41.7,0.0,8.1,,,,,"slack, electrical and clocks pass; latency 144.6 ps, skew 16.0 ps"
tile_route_2,2026-12-19,0106fc0,cpr_tile,route,11.5,0.0,7.3,0,0,22297,3284,scan outputs gated by scan_en; worst register path 21.2 ps
tile_signoff_2,2026-12-19,0106fc0,cpr_tile,signoff timing,28.4,0.0,7.3,,,,,"slack, electrical and clocks pass; latency 130.6 ps, skew 15.7 ps"
tile_route_3,2026-12-19,7281b96,cpr_tile,route,11.0,0.0,9.3,0,0,23654,3377,rotator sums in carry-save form; worst register path 31.5 ps
tile_signoff_3,2026-12-19,7281b96,cpr_tile,signoff timing,36.1,0.0,11.7,,,,,"slack, electrical and clocks pass; latency 147.6 ps, skew 25.2 ps"
top_place_1,2026-12-19,603bb00,cpr,place,-70.6,-698,18.3,0,,,,"spine widened from 36 to 44 um; loop filter -52.8, base phases -24.7; ideal clocks"
top_place_2,2026-12-19,63d314f,cpr,place,-32.3,-140.9,18.1,0,,44519,6504,"netlist of the current RTL, ideal clocks, slow corner, area is the top's own cells and taps"
top_place_3,2026-12-19,f948539,cpr,place,-91.2,-174.0,18.2,0,,44787,6610,"SLVT libraries read and barred, worst path scan_in[6] to tile 3 in the functional mode"
top_cts_1,2026-12-19,f948539,cpr,cts,-127.6,-1303.1,-142.9,,,,,"tree built in one call below four taps, gated registers up to 666 ps, 9655 hold buffers"
top_cts_2,2026-12-19,f948539,cpr,cts,12.2,0.0,3.5,,,,,"trees behind the clock gates built first, macros on register leaves at 511 ps, 9754 hold buffers"
top_cts_3,2026-12-19,f948539,cpr,cts,14.6,0.0,7.2,,,49555,7162,"each macro gets a buffer beside its leaf, tile pins 262 to 267 ps, registers 414 to 465 ps, 7224 hold buffers, kept"
top_route_1,2026-12-19,f948539,cpr,global route,,,,124737,,,,"repair on global routes added 63034 buffers against crosstalk over the tiles, core 86% full, stopped"
top_route_2,2026-12-19,c9832a9,cpr,global route,-49.6,-405.2,0.8,0,,,,"crosstalk cures off, trunk detoured on lower layers, tile pins at 349 ps, stopped at the gate"
top_route_3,2026-12-19,c9832a9,cpr,global route,-84.3,-2025.4,-1.5,0,,,,"trunk on M6 and M7, tile pins back at 266 ps, SLVT barred from repairs, not kept"
top_route_4,2026-12-19,88a0535,cpr,route,14.3,0.0,8.4,0,1,,,"one marker where a wire ends in tile 1's M5 obstruction beside sym_data[110], stopped at the rule check"
top_route_5,2026-12-19,b32018c,cpr,route,14.3,0.0,8.4,0,0,52239,7392,"nets of markers routed again, no marker, gate at global route -41.0 ps on scan inputs"
top_signoff_1,2026-12-19,b32018c,cpr,signoff timing,8.7,0.0,8.3,,,,,"slack and electrical pass, clocks fail on clock slew 63.5 ps at TT against 60 at two pins of one leaf"
top_route_6,2026-12-19,b32018c,cpr,route,11.9,0.0,7.6,0,0,,,"clock slew limit also read by the routing stage, which leaves clock nets alone, leaf still 61.7 ps at TT"
top_cts_4,2026-12-19,4ed99e1,cpr,cts,8.0,0.0,6.9,,,,,"clock slew limit 70 ps, leaves aim at 53.9 ps, registers 413 to 457 ps, 6886 hold buffers"
top_route_7,2026-12-19,4ed99e1,cpr,route,10.6,0.0,8.8,0,0,52557,7426,"no register clock pin over 33 ps at TT, flat clock 481.7 ps insertion and 68.2 ps skew at SS"
top_signoff_2,2026-12-19,4ed99e1,cpr,signoff timing,17.8,0.0,4.5,,,,,"slack, electrical and clocks pass, latency 421.2 ps, skew 47.1 ps, port skew 19.7 ps, clock slew 31.8 ps"
tile_route_4,2026-12-20,879f069,cpr_tile,route,11.96,0.0,6.29,0,0,,3355,"core sized at 55% of the synthesized area, 58% routed, 81.216 x 75.6 um; M5 straps 0.504 um"
tile_ir_1,2026-12-20,879f069,cpr_tile,signoff ir,,,,,,,,"fed at the 21.6 um mesh: VDD 2.16%, VSS 0.64% (0.216 um straps); fed at rows 11.95 um apart with 0.504 um straps: 0.39%"
top_route_8,2026-12-20,206fc4d,cpr,global route,-80.5,-80.5,31.7,0,,,,"die 390.5 um with the larger tile; far feeder stage 1 to 2 of tile 7 at 260 um, stopped at the gate; tile sized back"
tile_signoff_4,2026-12-20,3cb4564,cpr_tile,signoff whole,35.9,0.0,11.5,0,0,23618,3347,"SIGNOFF PASS, 26 checks; IR 0.37% fed at the 84+84 mesh landings; latency 148.5 ps, skew 25.6 ps; 15.43 mW"
top_signoff_3,2026-12-20,3cb4564,cpr,signoff whole,27.2,0.0,-30.7,0,0,51390,,"flat setup and FF hold +2.3 ps; shift hold -30.7 ps on scan_in[17]; IR 12.1% VDD; drc, lvs, clocks, rtl, equiv pass"
top_route_9,2026-12-20,9114899,cpr,route,21.9,0.0,9.2,0,0,,57714,"valid flags copied in the RTL, hold kept on the scan ports, M8 rows split and M5 straps at 2.7 um; 7.6% of the die over the adjusted capacity, no edge short; flow's own timer"
tile_signoff_5,2026-12-20,af3de17,cpr_tile,signoff whole,35.9,0.0,11.5,0,0,23618,3347,"SIGNOFF PASS, 26 checks; unchanged tile, drop 0.24% fed at the 168+154 landings of the split mesh"
top_signoff_4,2026-12-20,fc4d29d,cpr,signoff whole,31.2,0.0,8.6,0,0,52679,,"27 checks pass; slack and ir fail only on pending rows that no longer match a failure (shift hold met, drop 1.54%); rows removed"
top_signoff_5,2026-12-20,814544f,cpr,signoff whole,31.2,0.0,8.6,0,0,52679,,"SIGNOFF PASS, 29 checks; drop 1.54% VDD, 1.22% VSS; 225.9 mW; mutants 93%; run of record at RTL freeze"
tile_signoff_6,2026-12-20,6a7f975,cpr_tile,signoff whole,35.9,0.0,11.5,0,0,23618,3347,"SIGNOFF PASS, 26 checks; bench with reset_pulse and stopped_copy; mutants 93% and 85% of control; survivors 2, 25 and control 96, 109, 111 change no port"
top_signoff_6,2026-12-20,2619e86,cpr,signoff whole,31.2,0.0,8.6,0,0,52679,,"SIGNOFF PASS, 29 checks; same layout as top_signoff_5 with the new bench runs; mutants 93% and 100% of control; survivor 94 killed, 22 and 31 change no port"
top_bench_7,2026-12-20,0910b7b,cpr,signoff design and bench,,,,,,,,"--only design,bench: 16 of 16 bench items pass with the new run sparse_valid (every fourth cycle valid); it fails on a scratch copy that adds P on the upcoming block's valid"
tile_bench_7,2026-12-20,0910b7b,cpr_tile,signoff design and bench,,,,,,,,"--only design,bench: 15 of 15 bench items pass with sparse_valid"
tile_area_0,2026-12-20,c82155f,cpr_tile,route,10.7,0.0,9.1,0,0,,3374.3,"layout of record at RTL freeze rebuilt unchanged; 61.48% of the core; 755 hold buffers, 313 chains on input registers"
tile_area_2,2026-12-20,c82155f,cpr_tile,signoff slack and electrical,30.5,0.0,9.6,0,,,3315.0,"bus inputs get the minimum delays the top's layout shows (25 ps, dly_data 100 ps) in both modes; 92 hold buffers; 60.40%; withdrawn: the tile's limits hold input minimum delays at 0 or below (sdc)"
tile_area_3,2026-12-20,c82155f,cpr_tile,route,11.1,0.0,9.6,0,,,3313.1,"tile_area_2 with area recovery after setup repair (size down and unbuffer only); 60.36%, within the spread of placement; not kept"
tile_area_4,2026-12-20,25fc4d1,cpr_tile,route,10.6,0.0,8.8,0,,,3373.8,"layout of record with area recovery after setup repair (size down and unbuffer only, no threshold swaps); 61.47%; not kept"
tile_signoff_7,2026-12-20,d6aa879,cpr_tile,signoff whole,35.9,0.0,11.5,0,0,23618,3347.3,"SIGNOFF PASS, 28 checks; make signoff in a clean checkout; layout of record unchanged; IR 0.20% VDD, 0.24% VSS; 15.41 mW; mutants 93% and 85%"
top_signoff_7,2026-12-20,d6aa879,cpr,signoff whole,30.3,0.0,5.5,0,0,52070,7197.7,"SIGNOFF PASS, 30 checks; make signoff in a clean checkout; crossing change; IR 1.60% VDD, 1.30% VSS; 225.4 mW; mutants 97% and 95%; own checks fail on tile utilization, flat hold at FF (-1.9 ps) and the hand-off GDS outline"
tile_release_1,2026-12-20,d6aa879,cpr_tile,signoff release,35.9,0.0,11.5,0,0,23618,3347.3,"signoff run --release in the clean checkout of v1.0: SIGNOFF PASS, 28 checks, figures as tile_signoff_7"
top_release_1,2026-12-20,d6aa879,cpr,signoff release,30.3,0.0,5.5,0,0,52070,7197.7,"signoff run --release in the clean checkout of v1.0: SIGNOFF PASS, 30 checks, figures as top_signoff_7"
tile_area_5,2026-12-20,a4ea794,cpr_tile,route,10.9,0.0,9.6,0,0,,3314.0,"layout of record: input minimum delays from the top's layout at FF less the plan's margins (25 ps bus, 145 ps delay-line data, 30 ps reset, 85 ps scan) in both modes; 82 hold buffers; 60.38% of the core"
tile_area_6,2026-12-20,a4ea794,cpr_tile,route,11.1,0.0,10.3,0,0,,3319.8,"tile_area_5 with the netlist kept through timing-driven placement (no repair passes there): 562 failing endpoints at the tree stage, more design repair and 166 padding hold buffers; 60.48%; not kept"
top_route_10,2026-12-20,374b1c8,cpr,route,37.4,0.0,7.6,0,0,53170,,"core one row inside the die at north and south, on tile_area_5; ten clock leaf nets closed rings twice and were opened by the router's finish step; GDS within the abstract's outline"
tile_signoff_8,2026-12-20,378b051,cpr_tile,signoff whole,30.0,0.0,9.5,0,0,22930,3287.0,"SIGNOFF PASS, 27 checks, --record; tile's own bench (mutants 100% and 100%, coverage 100%); IR 0.21% VDD, 0.25% VSS; 16.62 mW from the tile bench's workload"
top_signoff_8,2026-12-20,378b051,cpr,signoff whole,46.0,0.0,6.4,0,0,53170,7288.0,"SIGNOFF PASS, 29 checks, --record; IR 1.55% VDD, 1.31% VSS; 234.25 mW; mutants 96.7% and 100% (survivor 22, equivalent); flat check SS +29.2/+32.2 ps, FF hold +6.4 ps; clock 497.7 ps, skew 71.0 ps"
tile_signoff_9,2026-12-20,d7de9ae,cpr_tile,signoff whole,30.0,0.0,9.5,0,0,22930,3287.0,"SIGNOFF PASS, 28 checks; make signoff in a clean checkout with an empty build folder (80 minutes); DEFs identical to tile_signoff_8; own geometry check fails at 60.4%"
top_signoff_9,2026-12-20,d7de9ae,cpr,signoff whole,46.0,0.0,6.4,0,0,53170,7288.0,"SIGNOFF PASS, 30 checks, record within 2%; same run; own checks all pass but the tile's utilization: flat SS +29.2/+32.2 ps, FF hold +6.4 ps, views and GDS outline pass; make lec-top-final equivalent"
tile_release_2,2026-12-20,d7de9ae,cpr_tile,signoff release,30.0,0.0,9.5,0,0,22930,3287.0,"signoff run --release in the clean checkout of v1.1: SIGNOFF PASS, 28 checks, figures as tile_signoff_9"
top_release_2,2026-12-20,d7de9ae,cpr,signoff release,46.0,0.0,6.4,0,0,53170,7288.0,"signoff run --release in the clean checkout of v1.1: SIGNOFF PASS, 30 checks, figures as top_signoff_9"
tile_area_7,2026-12-21,c521e62,cpr_tile,route,30.7,0.0,10.1,0,0,22530,3121.4,"RTL area recovery (sign and magnitude tables, rotator product register 18 flops an output, detector difference at cycle 3), but the floorplan sized the core from the new netlist: die 76.842 x 71.28 um, not the frozen outline; the top on it overflowed at global route (36148 tracks); not kept"
tile_area_8,2026-12-21,e206d17,cpr_tile,route,25.7,0.0,9.7,0,0,22560,3120.8,"tile_area_7 in the frozen outline (264 rows of 1426 sites): 56.86% of the core; sign-off slack, electrical and sdc pass; SLVT 0.7%"
top_route_11,2026-12-21,08bc90f,cpr,route,31.8,0.0,5.3,0,0,,,"top on the recovered tile (tile input budgets of release 1.1, scan_en timed in shift mode, macro read at 0.684 early): sign-off slack, electrical and sdc pass at both levels; tile input arrivals measured here for the new budgets (bus 38.2 ps, dly_data 151.6 ps with the read at 149.1 ps, rst_n 40.5 ps, scan_in 78.3 ps, scan_en -20.8 ps)"
tile_signoff_10,2026-12-21,5557797,cpr_tile,signoff whole,31.7,0.0,9.0,0,0,22647,3105.5,"SIGNOFF PASS, 28 checks; make signoff in a clean checkout with an empty build folder; recovered RTL, scan_en timed in shift mode, budgets from top_route_11; 57.07% of the core (geometry check passes); mutants 100% and 100%; IR 0.24% VDD, 0.26% VSS; 15.55 mW"
top_signoff_10,2026-12-21,5557797,cpr,signoff whole,41.4,0.0,5.8,0,0,52529,7259.6,"SIGNOFF PASS, 30 checks, record within 2%; same run (make signoff, 93 minutes); own checks all pass: tile 57.1%, flat SS +31.7/+28.8 ps, FF hold +5.7 ps, scan_en shift setup +2794.7 ps, hold +19.0 ps; clock 515.6 ps, skew 79.2 ps; IR 1.59% VDD, 1.23% VSS; 226.4 mW; mutants 93.3% and 100% (survivors 22 and 30, no port differs); make lec-top-final equivalent"
tile_release_3,2026-12-21,5557797,cpr_tile,signoff release,31.7,0.0,9.0,0,0,22647,3105.5,"signoff run --release in the clean checkout of 5557797 after make signoff: SIGNOFF PASS, 28 checks, figures as tile_signoff_10 (12 minutes, ten threads)"
top_release_3,2026-12-21,5557797,cpr,signoff release,41.4,0.0,5.8,0,0,52529,7259.6,"signoff run --release in the clean checkout of 5557797 after tile_release_3: SIGNOFF PASS, 30 checks, figures as top_signoff_10 (32 minutes, fourteen threads)"
rebuild_1_2,2026-12-21,5557797,cpr,route,,,,0,0,52529,,"make tile top in a clean checkout of 5557797 (release 1.2) with an empty build folder, on this machine, to compare DEFs: tile and top final DEFs identical byte for byte to those of tile_signoff_11 and top_signoff_11 (runs/release_1_3.rst)"
tile_signoff_11,2026-12-21,b99264c,cpr_tile,signoff whole,31.7,0.0,9.0,0,0,22647,3105.5,"SIGNOFF PASS, 28 checks; make signoff in a clean checkout with an empty build folder (release 1.3's run of record); the tile of release 1.2, figures as tile_signoff_10"
top_signoff_11,2026-12-21,b99264c,cpr,signoff whole,41.4,0.0,5.8,0,0,52529,7259.6,"SIGNOFF PASS, 30 checks, record within 2%; same run; the top of release 1.2, figures as top_signoff_10; own checks all pass"
eco_signoff_1,2026-12-21,b99264c,cpr,signoff whole,38.9,0.0,6.0,0,0,52711,7269.8,"changed top of release 1.3 (loop hold), same run: 30 checks pass, record fails (no figures of the change recorded yet); frozen no change; cells added 596, removed 414, resized 0, moved 0, nets rerouted 3534; 226.5 mW; IR 1.59% VDD, 1.23% VSS; mutants 93.3% and 100%; make eco-checks all pass (flat +31.7/+5.9 ps, 28017 scan flops, HELD known after reset); make lec-eco-final equivalent"
eco_locked_1,2026-12-21,b99264c,cpr,signoff bench,,,,,,,,"release 1.2's locked top bench unchanged on the changed top (-D bench=cpr_eco_locked --only bench,gatesim): bench 16 of 16, gatesim 24 of 24 on the RTL, synthesized and routed netlists"
tile_release_4,2026-12-21,13f90c0,cpr_tile,signoff release,31.7,0.0,9.0,0,0,22647,3105.5,"signoff run --release on a checkout of 13f90c0 in the build folder of the run of record of release 1.3: SIGNOFF PASS, 28 checks, figures as tile_signoff_11 (14 minutes, eight threads, while the CI trial shared the machine)"
top_release_4,2026-12-21,13f90c0,cpr,signoff release,41.4,0.0,5.8,0,0,52529,7259.6,"signoff run --release after tile_release_4: SIGNOFF PASS, 30 checks, record within 2%, figures as top_signoff_11 (50 minutes, eight threads)"
eco_release_1,2026-12-21,13f90c0,cpr,signoff release,38.9,0.0,6.0,0,0,52711,7269.8,"signoff run signoff/cpr_eco.toml --release after top_release_4: SIGNOFF PASS, 31 checks, record within 2%, frozen no change, goals met (596 added, 414 removed, 0 resized, 0 moved, 3534 nets rerouted); figures as eco_signoff_1 (48 minutes, eight threads)"
ci_trial_1_3,2026-12-21,13f90c0,,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME: 15 of 15 steps passed in 1280 s, with tile_release_4 sharing the machine"
top_cts_5,2026-12-21,3fdbe47,cpr,cts,,,,,,49163,,"census of release 1.2's tree before hold repair (its placement, the tree of top_cts_4's flow): 1,748 endpoints under the 5 ps hold margin at FF, 855 input registers (worst -43.1 ps), 618 macro pins (-46.1 ps), 275 scan inputs (-39.7 ps); the tree's hold repair then took 6,445 buffers (trial of the flow changes of 5bac37e before their commit, on 3fdbe47)"
top_cts_6,2026-12-21,3fdbe47,cpr,cts,42.2,0.0,7.0,,,43471,,"planned skew (input gates 5 ps ahead of the mean, macros 20 ps ahead of their writers), chains stitched again by leaf, HB4xp67 eq_ port buffers, placer's repair still kept: 63 endpoints under the margin before repair, 473 hold buffers; top registers and macros 380.2 to 470.8 ps at SS (trial of the flow changes of 5bac37e before their commit, on 3fdbe47)"
top_route_12,2026-12-21,3fdbe47,cpr,route,25.8,0.0,7.5,0,0,46148,,"top_cts_6 routed: global route's hold repair put 2,881 buffers on 192 ends; a 94 um branch inside tile 7's stage-1 gate tree took 70 ps at FF on lower layers (55 ps over its estimate); 3,384 hold buffers (trial of the flow changes of 5bac37e before their commit, on 3fdbe47)"
top_route_13,2026-12-21,3fdbe47,cpr,route,29.1,0.0,6.0,0,0,45075,,"top_route_12 with the tree's inner nets on M6-M7: 4 ends under the margin at global route before repair, but its hold repair padded 1,839 buffers for 25 ends; 2,319 hold buffers (trial of the flow changes of 5bac37e before their commit, on 3fdbe47)"
top_cts_7,2026-12-21,3fdbe47,cpr,cts,32.3,0.0,6.5,,,36377,,"as top_cts_6 with the placer's repair not kept: repair after placement 6,574 buffers for limits, 1,685 setup buffers; 595 hold buffers; 0 late scan hops over 308, 368 and 9 leaves (trial of the flow changes of 5bac37e before their commit, on 3fdbe47)"
top_route_14,2026-12-21,3fdbe47,cpr,route,30.3,0.0,9.0,0,0,39450,,"top_cts_7 routed: global route's hold repair padded 2,854 buffers for 194 ends; 3,602 hold buffers (trial of the flow changes of 5bac37e before their commit, on 3fdbe47)"
top_cts_8,2026-12-21,3fdbe47,cpr,global route,12.6,0.0,-2.0,0,,,,"top_cts_7's placement with hold repair padding only missed ends at the tree too (251 buffers): 354 ends at global route, and two setup-bound ends left at -2.0 ps; stopped at the routing gate, not kept (trial of the flow changes of 5bac37e before their commit, on 3fdbe47)"
top_route_15,2026-12-21,3fdbe47,cpr,global route,13.9,0.0,-7.9,0,,,,"top_cts_7 with global route's hold repair padding only missed ends: 229 buffers met +5.4 ps, and the incremental route left -7.9 ps at FF; stopped at the routing gate (trial of the flow changes of 5bac37e before their commit, on 3fdbe47)"
top_route_16,2026-12-21,3fdbe47,cpr,route,34.8,0.0,5.1,0,0,36933,,"top_route_15 with hold repaired again after the incremental route (108 more buffers): 1,085 hold buffers, 36,933 own cells; top registers and macros 388.5 to 487.7 ps at SS (trial of the flow changes of 5bac37e before their commit, on 3fdbe47)"
top_cts_9,2026-12-21,5bac37e,cpr,cts,45.4,0.0,6.5,,,36495,,"design review T1 to T4 and T6 fixed (sinks move only under the same root and gates, write clock alone moved, reach 40 um): 592 hold buffers; top clock pins with macros spread 42.7 ps at SS after the moves; 0, 1 and 0 late scan hops (trial of the next commit's flow on 5bac37e's placement)"
top_cts_10,2026-12-21,5bac37e,cpr,cts,,,,,,,,"top_cts_9 with the mover's gate rule taken out on purpose: the stage stopped, 9 clock sinks changed their gates (the macros' write clocks hung under feeder, capture and broadcast gates), as design review T1 found on the trial layouts"
top_route_17,2026-12-21,5bac37e,cpr,route,26.8,0.0,5.2,0,0,37047,6198,"top_cts_9 routed: 1,137 hold buffers (input registers 465, other 446, scan 178, macros 48), 37,047 own cells; top registers and macros 441.0 to 495.0 ps at SS"
tile_signoff_12,2026-12-21,d39f238,cpr_tile,signoff whole,31.7,0.0,9.0,0,0,22647,3105.5,"SIGNOFF PASS, 28 checks, record within 2%; the unchanged tile (final DEF e870fc17) signed off again in the working build, so that the top's power counts the tiles by a run on this build's tile GDS"
top_signoff_12,2026-12-21,d39f238,cpr,signoff whole,37.2,0.0,0.4,0,0,37047,6198.0,"SIGNOFF PASS, 29 checks, figures recorded (--record); release 1.4's top in the working build, final DEF 3d1a31eb as top_route_17; 1,137 hold buffers; 221.0 mW with the tiles by tile_signoff_12; IR 1.36%/1.23%; own checks all pass: clock 500.6 ps, skew 65.5 ps at SS; flat +31.7/+0.6 ps; stages worst 31.7/11.3 ps; scan shift 28,012 flops on the final netlist; make lec-top-final equivalent. An earlier whole run on the same layout was stopped: its power counted the tiles as zero, since the tile's run then in the build was of another build's GDS"
eco_signoff_2,2026-12-21,2bfa638,cpr_eco,signoff whole,37.2,0.0,2.0,0,0,37272,6209.2,"SIGNOFF PASS, 30 checks, figures recorded (--record); the loop hold laid onto release 1.4's top: 570 added, 345 removed, 0 resized, 0 moved, 2,513 nets routed again, frozen items unchanged; 221.0 mW; own checks all pass: clock 500.0/65.1 ps, flat +31.7/+1.2 ps, stages 31.7/11.3 ps, scan shift 28,017 flops, reset x with HELD known; make lec-eco-final equivalent"
eco_locked_2,2026-12-21,2bfa638,cpr_eco,signoff bench,,,,,,,,"release 1.2's locked bench, unchanged, on the changed top of release 1.4: bench 16 of 16, gatesim 24 of 24 (SIGNOFF PARTIAL, these two checks only)"
ci_trial_1_4,2026-12-21,d8fdbf2,ci,ci,,,,,,,,"test command (.ci/run) in a fresh clone of d8fdbf2 with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set: 15 of 15 steps passed in 20 min 29 s; the later commits of the session change documents only"
top_release_5,2026-12-21,4f11f2a,cpr,signoff release,37.2,0.0,0.4,0,0,37047,6198.0,"signoff run --release on release 1.4's top in the working build, after tile_signoff_12 and with top_signoff_12's figures recorded: SIGNOFF PASS, 30 checks, record within 2% (55 minutes, eight threads); not a run on the run of record's clean checkout"
top_route_18,2026-12-22,87dbf25,cpr,route,40.8,0.0,5.5,0,0,36927,6153.6,"the repaired crossing's top with release 1.4's flow (final DEF 8fb4f6a9): 772 hold buffers (input registers 340, scan 218, other 152, macros 62), 36,927 own cells; flow's own figures at SS and FF"
tile_signoff_13,2026-12-22,66e4964,cpr_tile,signoff whole,31.7,0.0,9.0,0,0,22647,3105.5,"SIGNOFF PASS, 28 checks, record within 2%; the unchanged tile (final DEF e870fc17) in the working build of release 1.5, run on the working tree before the repair was committed (tile inputs as 66e4964), so that the top's power counts the tiles by a run on this build's tile GDS"
top_signoff_13,2026-12-22,87dbf25,cpr,signoff whole,48.0,0.0,5.4,0,0,36927,6153.6,"SIGNOFF PASS, 29 checks, figures recorded (--record); release 1.5's top in the working build; 219.89 mW with the tiles by their run; mutants 93.3% and 100%; IR 1.57% VDD, 1.23% VSS"
eco_signoff_3,2026-12-22,62becab,cpr_eco,signoff whole,46.9,0.0,4.2,0,0,37164,6167.9,"SIGNOFF PASS, 30 checks, figures recorded (--record); the loop hold on release 1.5's top: 582 added, 345 removed, 0 resized or moved, 2,712 nets routed again, 219.98 mW"
eco_locked_3,2026-12-22,a0d9fba,cpr_eco,signoff bench,,,,,,,,"the top bench of the unchanged design on release 1.5's changed top: bench 16 of 16, gatesim 24 of 24 (SIGNOFF PARTIAL, these two checks only); working build"
tile_signoff_14,2026-12-22,a0d9fba,cpr_tile,signoff whole,31.7,0.0,9.0,0,0,22647,3105.5,"SIGNOFF PASS, 28 checks, record within 2%; make signoff in a clean checkout of a0d9fba with an empty build folder (release 1.5's run of record); final DEF e870fc17 as release 1.2"
top_signoff_14,2026-12-22,a0d9fba,cpr,signoff whole,48.0,0.0,5.4,0,0,36927,6153.6,"SIGNOFF PASS, 30 checks, record within 2%; release 1.5's run of record (final DEF 8fb4f6a9, as top_signoff_13); 219.89 mW with the tiles by tile_signoff_14; 772 hold buffers; clock 470.3 ps, skew 50.9 ps at SS; IR 1.57% VDD, 1.23% VSS; every own check passed (make signoff, 66 min in all)"
eco_signoff_4,2026-12-22,a0d9fba,cpr_eco,signoff whole,46.9,0.0,4.2,0,0,37164,6167.9,"SIGNOFF PASS, 31 checks, record within 2%; the loop hold on release 1.5's top in the run of record: 582 added, 345 removed, 0 resized or moved, 2,712 nets routed again, frozen items unchanged, 219.98 mW; make eco-checks passed (flat hold +3.0 ps at FF)"
eco_locked_4,2026-12-22,a0d9fba,cpr_eco,signoff bench,,,,,,,,"the top bench of the unchanged design on release 1.5's changed top in the run of record: bench 16 of 16, gatesim 24 of 24 (SIGNOFF PARTIAL, these two checks only)"
tile_release_5,2026-12-22,a0d9fba,cpr_tile,signoff release,31.7,0.0,9.0,0,0,22647,3105.5,"signoff run --release in the build of release 1.5's run of record after make signoff: SIGNOFF PASS, 28 checks, figures as tile_signoff_14"
top_release_6,2026-12-22,a0d9fba,cpr,signoff release,48.0,0.0,5.4,0,0,36927,6153.6,"signoff run --release in the build of release 1.5's run of record: SIGNOFF PASS, 30 checks, figures as top_signoff_14; then make lec-top-final equivalent and make timing-groups passed in the same build"
eco_release_2,2026-12-22,a0d9fba,cpr_eco,signoff release,46.9,0.0,4.2,0,0,37164,6167.9,"signoff run --release in the build of release 1.5's run of record: SIGNOFF PASS, 31 checks, figures as eco_signoff_4; then make lec-eco-final equivalent in the same build"
ci_trial_1_5,2026-12-22,99f2ccd,ci,ci,,,,,,,,"test command (.ci/run) in a fresh clone of 99f2ccd with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set: 15 of 15 steps passed in 10 minutes"

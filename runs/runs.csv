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

Routed tile and its views
=========================

Runs ``tile_route_1`` to ``tile_route_3`` took the tile from placement to GDS, its abstract and
its three timing views, each followed by a sign-off run of slack, electrical and clocks. The
current one is ``tile_route_3``: the committed RTL of 7281b96, in which the rotator keeps its sums
in carry-save form and the scan outputs leave through an AND with ``scan_en``, laid out by the
flow of 23f04fc. The tile is 79.2 by 73.4 um with 23,654 cells, 62% used. The report excerpts
and pictures in ``tile_place/``, ``tile_cts/`` and ``tile_route/`` are from this run.

Route
-----

- Global routing used 25.3% of the M2 to M5 tracks with no overflow. The fullest gcells reached
  86% of what detailed routing can fill. The map in ``tile_route/congestion.png`` is OpenROAD's
  own global route of the same placement, since the router's routes are not kept in the DEF.
- Repair at global route left setup at 8.6 ps and hold at 7.5 ps, which passed the gate into
  detailed routing.
- Detailed routing on M1 to M5 converged in six iterations with no marker. One round of repair on
  extracted wires took fast-corner hold from 5.5 to 9.3 ps.
- The antenna check, the router's check of the filled layout and its wiring check found nothing.
  The rows hold 75,963 fillers, and the 927 taps stayed in place.

Paths
-----

- Sign-off's worst setup (36.1 ps at SS) runs from ``second_base[0][1]`` to lane 3's
  ``second_phase[14]``, the lane phase ``base + j*freq``, through five majority gates and nine
  full adders. The launch register hangs on a free branch at 155 ps and the capture register
  behind lane 3's second-phase gate at 107 ps, so the path gives up about 48 ps to the tree.
- Sign-off's worst hold (11.7 ps at FF) runs from ``ph1_freq[4]`` into ``first_freq[2][4]``, a
  phase input register at the north edge.
- The flow's own worst setup (11.0 ps) is ``scan_en`` to ``scan_out`` through the new output
  gate. The flow leaves ``scan_en`` free and times this path against the 941 ps clock with both
  port budgets. Sign-off holds ``scan_en`` low in the functional mode and times the path at
  10 ns in shift mode. The flow's register paths start at 31.5 ps.

Results
-------

==============  =============  ============  =========  =========  ======  ========
Run             Setup SS (ps)  Hold FF (ps)  Mean (ps)  Skew (ps)  Cells   Source
==============  =============  ============  =========  =========  ======  ========
tile_route_1    35.5           6.9           144.9                 22,469  flow
tile_signoff_1  41.7           8.1           144.6      16.0               sign-off
tile_route_2    11.5           7.3           131.5                 22,297  flow
tile_signoff_2  28.4           7.3           130.6      15.7               sign-off
tile_route_3    11.0           9.3           147.9                 23,654  flow
tile_signoff_3  36.1           11.7          147.6      25.2               sign-off
==============  =============  ============  =========  =========  ======  ========

Mean is the mean clock arrival at the slow corner. In ``tile_route_3`` the latest register is
reached at 172.9 ps with the late derate, against the tile's 190 ps. Sign-off read the ports'
registers within 12.1 ps of the mean and a clock slew of 36 ps at the typical corner. In
``tile_signoff_2`` the worst setup path was the rotator's sum (``q_sine`` to ``out_i``), which the
carry-save rotator moved off the top of the list.

Open points
-----------

- Sign-off ran slack, electrical and clocks only. Placement, routing, antennas, the grid, IR drop,
  DRC and LVS were not run, so the GDS has not yet been held to the decks.
- ASAP7 has no antenna rules, so the antenna check cannot find a fault here.
- The views are not compared with the layout by sign-off. Flat timing and the flat insertion
  delay across both levels wait for the top.
- The outline grew from 77.9 by 72.4 um to 79.2 by 73.4 um with the carry-save rotator, since the
  floorplan sizes the core from the netlist.

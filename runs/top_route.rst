Routed top
==========

Runs ``top_route_1`` to ``top_route_7`` took the clock trees of ``top_cts_3`` and ``top_cts_4``
through global and detailed routing to the final layout and GDS, and ``top_signoff_1`` and
``top_signoff_2`` read slack, electrical limits and clocks on the results. The current run is
``top_route_7``, laid out by the flow of 4ed99e1. The map in ``top_route/congestion.png``, the
picture in ``top_route/cpr.png`` and the report excerpts beside them are from this run.

Global route
------------

- ``top_route_1`` stopped in the repair on global routes. The repair buffered every net that ran
  over or into a tile against its switching neighbours, 63,034 buffers in 57,021 nets, which no
  sign-off limit asks for. The core filled to 86%, the incremental route left 124,737 gcell edges
  short of tracks, and setup fell to -5.5 ns. Those cures are now turned off for the top.
- ``top_route_2`` reached the tile pins at 349 ps and the registers at up to 582 ps, 87 ps and
  117 ps later than on placement estimates. The trunk's nets had taken the spine's lower layers
  and detours around the macros (168 um of wire for a 90 um leg, 351 um for two legs of 91 um).
  The trunk now keeps to M6 and M7, and the tile pins came back to 266 ps.
- ``top_route_3`` also barred the two SLVT clock cells from the repairs, which then left the loop
  filter at -73 ps. The repairs use them again, as the tile's do.
- The tiles' scan inputs run up to 400 um from their ports at the west end of the south edge.
  The functional constraints time them with the 380 ps budget of the scan ports, so they missed
  by 50 to 80 ps at global route. Their buffer chains keep to M6 and M7 too.

In ``top_route_7`` no gcell edge was short of free tracks. 7.1% of the die stayed above the
capacity left by the 0.25 adjustment, worst 136% at (155.0, 70.7) um, at the south edge of the
spine in column 1. The map shows the same pattern over the spine of columns 0 to 2 and along the
tile pins at both of its edges, and little in column 3. The router's final report:

::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
    M2        562685   198081      35.20%      4 /  0 /  3960
    M3        790703   264295      33.43%      0 /  3 /   397
    M4        579936   277050      47.77%      3 /  0 /  3521
    M5        636439   197186      30.98%      0 /  3 /   285
    M6       1332763   524665      39.37%      3 /  0 / 14289
    M7       1336951   364252      27.24%      0 /  3 /  6380
    [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 136%
    near (155.0, 70.7) um. With 2787 tracks over 115% and 0 gcell edges short of free tracks

After repair at global route the slow corner stood at -43.3 ps, all of it on the scan inputs of
tiles 2, 3, 6 and 7. Hold was met at both corners. The routing gate lets detailed routing start
within 5% of the period, because routed wires and their repair have gained 20 to 45 ps on global
routes in this kit.

Detailed route
--------------

- Detailed routing on M1 to M7 takes two to four minutes. In ``top_route_4`` it left one marker: a
  wire of the net into ``u_tile1/sym_data[110]`` ended 0.1 um inside the tile's M5 obstruction
  beside the pin. The router does not move what meets an obstruction, so the stage now takes the
  wires off every net that a marker names and routes them again. That left no marker in
  ``top_route_5`` (one net) and ``top_route_7`` (two nets).
- After the repair on extracted wires and the second route of the marked nets, the stage's own
  extraction read 10.6 ps of setup and 8.8 ps of hold in ``top_route_7``.
- The antenna check, the wiring check and the router's check of the filled layout found nothing.
  The rows hold 184,976 fillers.

Clock slew at sign-off
----------------------

``top_signoff_1`` passed slack and electrical limits on ``top_route_5`` but failed clocks: two
register clock pins of one leaf read 63.5 ps at the typical corner, against 60 ps. The leaf is a
capture group of tile 7's error sum in ``u_reduce``, whose ten registers the placer spread over
68 um of the spine. It read 65.8 ps at the slow corner, so the typical corner saves only 6% on a
leaf whose edge the wire sets. The routing stage's repairs leave clock nets alone (``top_route_6``
read the clock limit and kept the leaf at 61.7 ps), so the tree itself now aims at 53.9 ps
(``top_cts_4``). In ``top_route_7`` no register clock pin reads over 33 ps at the typical
corner in the flow's extraction.

Results
-------

=============  =============  ============  ===========  ==========  ======  ========
Run            Setup SS (ps)  Hold FF (ps)  Tile pins    Registers   Cells   Source
=============  =============  ============  ===========  ==========  ======  ========
top_route_5    14.3           8.4           268 to 274   422 to 479  52,239  flow
top_signoff_1  8.7            8.3                        419.6 mean          sign-off
top_route_7    10.6           8.8           270 to 278   427 to 482  52,557  flow
top_signoff_2  17.8           4.5                        421.2 mean          sign-off
=============  =============  ============  ===========  ==========  ======  ========

Clock arrivals are late ones at the slow corner in ps, with the port driver and the derate, and
the tile pins' limit is 372.8 ps. Sign-off's figure is the mean over the top's registers. Cells
count the top's own cells without fillers and taps.

``top_signoff_2`` passed slack, electrical limits and clocks: skew 47.1 ps among the top's
registers, port registers within 19.7 ps of the mean, clock slew 31.8 ps at the typical corner.
Its worst setup path (17.8 ps) runs from ``integral_step`` into ``frequency_per_tile`` of the NCO,
with ``scan_in[7]`` into tile 3 next at 18.9 ps and the base-phase sums into the broadcast
registers at 24.7 to 28.6 ps. Its worst hold path (4.5 ps at FF) runs from ``scan_in[18]`` into
the first scan flop on ``reg_clk``.

Over both levels, the project's flat clock script on ``top_route_7`` (the flow's parasitics, the
tile's own from its final layout) read an insertion delay of 481.7 ps and a skew of 68.2 ps at
the slow corner, and 331.3 ps and 46.5 ps at the fast one, over 31,815 registers, against
595 ps and 100 ps. Flat timing read 10.6 ps of setup at the slow corner and 3.4 ps of hold at
the fast one, the latter from ``eq_data[15]`` into its input register.

Open points
-----------

- Sign-off ran slack, electrical and clocks only. Placement, routing, antennas, the grid, IR drop,
  DRC, LVS and levels were not run, so the GDS has not been held to the decks.
- The scan inputs of the far tiles meet only on routed wires, by 8.7 ps in ``top_signoff_1`` and
  18.9 ps in ``top_signoff_2``. Either a register at the head of each chain beside its port, or a
  functional budget for the scan ports that does not copy the equalizer bus's, would give them
  margin.
- The input registers take 3,702 hold buffers (see the clock tree record), which add to the
  spine's west end, the most crowded place at placement.
- The delay-line macro has a typical view only, so every path through it is an estimate.

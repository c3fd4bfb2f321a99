Top power grid after the first whole sign-off
=============================================

``top_signoff_3`` read 12.08% of static drop on VDD and 6.30% on VSS, against 2.5%. This record
says how the cause was found and which grid replaced the first one.

Diagnosis
---------

The drop was read from that run's voltage file, by region and in a 3 um by 24 um map of the
spine. The whole spine sat low, not one corner of it: VDD averaged 0.640 to 0.662 V across its
height and 0.617 V in its free bands above and below the macros, against 0.67 V just inside the
tiles. The instance powers of the same run put 95 of the top's 226 mW in the spine (macros 41 mW,
the logic between the macros 31 mW, the two bands 23 mW) on a sixth of the die.

A count of the grid's vias in the final layout showed 238 VDD stacks from M5 to M8 in the whole
spine. The VDD rows of M8 at the landing pitch (11.9525 um) fell at 83.5, 95.4 and 107.4 um, all
within the macros' height (82.08 to 110.08 um), so the bands' M5 straps, up to 10 um long and
0.12 um wide, reached M8 only through the rows over the gaps between macros. VSS had rows in both
bands, which is why it read half the drop.

Variants
--------

Each variant of the grid script was rebuilt on the placed top (``build/cpr/cts``) in a scratch
folder, outside the project, and solved by running again the analysis script that sign-off had
written for ``top_signoff_3`` (OpenROAD's ``analyze_power_grid`` under that run's instance powers
and M9 feed points), pointed at the rebuilt grid. That reuse served only to rank the variants; no
part of it is in the project, and the figures of record are those of sign-off's own runs. The first grid, rebuilt this way, read 11.73% and
6.12%, 0.35 points under sign-off's figure, so the table is an estimate for ranking, not a result.

===================================================  =========  =========
Grid (changes against the first one)                 VDD drop   VSS drop
===================================================  =========  =========
first grid                                           11.73%     6.12%
two cut rows more in each M5-M8 stack                11.30%     5.94%
M5 straps at 2.7 um                                  6.33%      2.31%
M8 rows halved to 5.976 um                           3.07%      3.30%
M8 rows halved, M5 straps 0.312 um wide              2.66%      2.28%
M8 rows halved, M5 straps at 2.7 um                  1.55%      1.29%
===================================================  =========  =========

Two findings came on the way. A second ``add_pdn_stripe`` for the same layer and net, as rows
for the bands alone would have needed, drew nothing and gave no message; and two single-net M8
specifications at the halved pitch drew the VDD rows only, which left every VSS pin of the tiles
and macros unconnected. One specification of both nets (``-spacing`` at half the pitch) draws
both, and the grid script now uses it.

Decision
--------

The last row went into ``flow/top/power_grid.tcl`` and ``flow/top/config.tcl`` (commit 9114899):
M8 rows of both nets every 5.976 um, every second VDD row still landing 1.9 um inside each tile's
spine edge, and the top's M5 straps at 2.7 um. Each stack keeps M6 and M7 at minimum width, so a
row over a tile row costs one M6 track, and the extra straps take about six M5 tracks in each
5.4 um of the strips and the spine, whose congestion was horizontal. The tile's sign-off now has
168 VDD and 154 VSS landings (from 84 and 84), and its own drop fell from 0.37% to 0.24% (run
``tile_signoff_5``). Sign-off's own run on the routed top, ``top_signoff_5``, reads 1.54% on VDD and 1.22% on VSS.

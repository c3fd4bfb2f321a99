Whole sign-off of the final layouts
===================================

The tile and the top were built from commit 3cb4564 (the tile at its first size with 0.504 um
M5 straps, the top's M8 rows centred on the spine) and run through the sign-off command whole,
in the functional and shift modes, the tile first.

Tile
----

``tile_signoff_4`` ended SIGNOFF PASS with 26 checks: setup +35.9 ps at SS, hold +11.5 ps, a
tree of 148.5 ps with 25.6 ps of skew, 15.43 mW on the bench's workload and 0.37% of static drop
fed at the 84 VDD and 84 VSS landings of the top's mesh. The figures are in ``runs/signoff.csv``.

Top
---

``top_signoff_3`` passed lock, placement, size, design, grid, equiv, bench, macros, coverage,
parasitics, electrical, corners, gatesim, power, rtl, routing, lvs, exceptions, clocks,
constrained, sdc and drc. It missed:

- structure and crossings, on the unread upper half of ``reg_wdata`` and on the tiles' scan
  inputs in the functional mode. Both are listed in the configuration now, with their reasons, and
  a run of those two checks alone passes (7 of 7 each).
- slack, on one path of the shift mode::

      fail hold/shift/SS: -0.030724 ns (at least 0), scan_in[17] to u_feed_in.g_tile[7].g_data[0].held[85]$_DFF_P_/SI

  The functional mode gives the scan inputs a bound of one shift period and no hold check, and
  the flow repairs hold with the functional constraints, so this path never reached hold repair.
- ir::

      fail drop/VDD: 12.079 % (at most 2.5), 84.6 mV at clkbuf_leaf_11__12363_ (229.392, 113.13)
      fail drop/VSS: 6.3031 % (at most 2.5), 44.1 mV at rebuffer19209 (175.041, 115.02)

  Both places lie in the free row band between the macros and the north tiles. The M8 rows were
  moved to land at each tile's spine edge, and none now crosses the spine's two row bands, which
  are fed only along their M2 rails. The first top never had this check run (its netlist could
  not be read), so the old mesh's figure is unknown.

The project's own checks on these layouts: flat timing +27.2 ps at SS and +2.3 ps of hold at FF,
clock insertion 503.3 ps and skew 79.5 ps at SS over 31,815 registers, every loop stage met
(``top_signoff/stage_table.txt``), SLVT 0.9%, channels 11.99 um, both scan shifts and both
four-state reset checks pass. The tile's utilization (61.5%), three top-level valid flags over
16 sinks, and the own pessimistic estimate of the tile's drop (0.90%) fail, and each stands in
``signoff/pending``.

Not rerun after the configuration entries: the whole top, whose next run follows the fixes of
the drop and the hold path.

Second pass: the tile's drop at the mesh landings
=================================================

The first routed top (``top_route_7``) fed each tile over the whole of its M5 pins. Review finding
R13 asks for the tile's own run to be fed where the top's mesh lands on those pins instead, so
that the drop along the M5 straps between landings is counted somewhere.

Cause
-----

``scripts/tile_supply_landings.py`` read the landings of the first top floorplan: M8 rows every
21.6 um, three VDD rows on a tile, the last 20.6 um short of the tile's spine edge. Fed there, the
tile's sign-off run read::

    fail drop/VDD: 2.1623 % (at most 0.5), 15.1 mV at _24612_ (77.895, 72.09)
    fail drop/VSS: 0.63871 % (at most 0.5), 4.47 mV at clkbuf_leaf_27_clk (61.29, 58.86)

The drop map rose from about 3 mV below the last landing to 14 mV at the spine edge, which is the
run of a 0.216 um M5 strap (0.463 ohm a square) carrying the top fifth of the tile's current.

Fixes
-----

- The tile's M5 straps went from 0.216 to 0.504 um (``tile_route_4``).
- The top's M8 rows were centred on the spine at a quarter of its width plus 0.95 um, so a VDD row
  lands 1.9 um inside every tile's spine edge in both rows and VSS rows lie halfway between. No
  M5 run is longer than 6.9 um.

Fed at the 98 VDD and 90 VSS landings of the new mesh, the tile read 0.39% (2.73 mV) on a tile
with the wider straps (``tile_ir_1``).

What failed
-----------

- Sign-off's drop fed at landings did not fall when feed points were added. One point a landing
  read VDD 0.40% and VSS 0.95%; the same points with two more a landing read VDD 0.86% and VSS
  0.33%. In each run one landing row fed nothing above it. The project's own estimate
  (``make check-tile-ir``) falls as points are added, as a resistive network must, and shows
  where each sign-off run lost a row. The run on the final mesh has one point a landing.
- Sized at 55% so that it would route at 58%, the tile grew to 81.2 x 75.6 um, and the top's
  global route then stopped at -80.5 ps on the feeder stage of tile 7 that the placer had left
  with a 260 um run (``top_route_8``). The tile went back to its first size, and its 61.5%
  utilization stays open.

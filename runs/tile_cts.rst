Tile clock tree against its insertion budget
============================================

Runs ``tile_cts_1`` to ``tile_cts_6`` built the tile's tree on the placed netlist of commit
606ccc8 (nine lanes, 2,806 registers behind 90 clock gates). The settings that they tried were
committed with the stage in 23f04fc. The budget is 190 ps at the slow corner with the 5% late
derate (Corbridge-CPR plan, Sizes and margins), and we hold the latest register to it, derate
included.

Cause
-----

The first tree (``tile_cts_1``) was built of LVT ``BUFx12`` and reached the latest register at
231.7 ps, with a mean of 198.7 ps. Its clock paths showed the reason:

- Each path had five buffers, about 35 to 50 ps each at the slow corner, and a gated register
  had the clock gate and one more buffer on top.
- The RTL's ``ICGx1`` could not drive the 9 to 64 registers of its pipeline group, so every
  gated branch had a buffer behind the gate, and the free registers got a level of their own to
  match it.
- The root buffer next to the pin drives a single buffer. The tree builder keeps it as the port's
  buffer.

Fixes
-----

- The gates are sized up to ``ICGx4`` before the tree is built, so the 72 gates of up to 18
  registers drive them directly (``tile_cts_2``, 224.0 ps).
- The clock slew limit at the slow corner went from 70 to 85 ps, which lets the leaves take more
  registers. The leaves now aim at 65 ps at the slow corner, and sign-off read 36 to 41 ps at
  the typical corner, against a limit of 60 ps (``tile_cts_3``, 214.1 ps).
- A buffer spacing of 100 um changed nothing (``tile_cts_4``), and leaf clusters of 64 sinks
  within 30 um came out later (``tile_cts_5``, 217.7 ps). Neither was kept.
- The tree and the gates are SLVT, which is about 15% faster at the slow corner
  (``tile_cts_6``, 173.4 ps). That is 171 to 177 cells, under 1% of the tile, against the
  specification's ceiling of 25% SLVT.

Results
-------

==========  ===========  =========  ==========  ===========  ==========
Run         Latest (ps)  Mean (ps)  Skew (ps)   Setup (ps)   Hold (ps)
==========  ===========  =========  ==========  ===========  ==========
tile_cts_1  231.7        198.7      60.0        27.6         6.6
tile_cts_2  224.0        193.5      54.4        27.5         6.6
tile_cts_3  214.1        187.9      48.4        27.2         6.8
tile_cts_5  217.7        187.6      52.7        27.7         6.3
tile_cts_6  173.4        151.2      40.9        29.4         6.4
==========  ===========  =========  ==========  ===========  ==========

Latest and mean are at the slow corner. Skew is the spread of the registers at the slow corner
with the early and late derates, so about 20 ps of it is the derates alone. Setup is at the slow
corner and hold at the fast one, both on placement estimates after repair.

Open points
-----------

- The budget check in the flow counts the tile alone. The flat figure over both levels waits for
  the top's tree.
- The root buffer with a single load costs about 20 ps. Removing it would leave the clk port
  without its own buffer, which sign-off asks for.

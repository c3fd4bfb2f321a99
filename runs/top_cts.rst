Top clock tree
==============

Runs ``top_place_2`` to ``top_cts_4`` took the top from the netlist of the current RTL (gains held
as recoded digits, ``LANES*F`` held, E and the loop's valid flags copied) through placement and
the clock tree. The tree's structure was committed in f948539. The budgets are those of the
Corbridge-CPR plan (Clocks and resets, Sizes and margins): the tile pins within 330 ps of the
clock port, which the timer shows as 1.05 x (25 + 330) = 372.8 ps with the port driver and the
late derate, and every register of both levels reached within 595 ps and within 100 ps of the
others.

Placement
---------

The new netlist has 23,949 cells, 10,151 of them registers. Placed with ideal clocks it reached
-32.3 ps against the old netlist's -70.6 ps (``top_place_2``). The loop-filter products were
still the worst register paths (``gain_digits`` into ``offset`` and ``proportional``, -32.3 ps)
and the feedforward sum the next (-19.0 ps). The spine held with no global-route edge short of
tracks, and 8% of the die asked for more than the capacity left by the 0.25 adjustment, worst
151% at (14.8, 77.5) um, the west end of the spine.

Reading the SLVT libraries for the tree and barring their cells changed the draw of the
timing-driven placement (``top_place_3``). Its worst path became ``scan_in[6]`` into tile 3's
scan input, 400 um east of the port, at -91.2 ps with ideal clocks. That placement is the one
the later runs start from.

Trunk and taps
--------------

The trunk is built by hand of ``BUFx16f`` SLVT buffers: a root beside the ``clk`` pin, one buffer
where the west strip meets the spine, two along the spine to its centre, one branch buffer for
each half and one tap for each column, between the clk pins of its two tiles. Every tap lies
behind six buffers and about 420 um of wire. The taps reached the tile pins at 262 to 267 ps in
every run, within the 372.8 ps.

Registers against the tile
--------------------------

- ``top_cts_1`` built the taps' trees and the 87 clock gates' trees in one call. The tap trees
  balanced each gate like a register, to the tile pin plus the tile view's insertion delay, and
  the gate's own tree then came on top. Gated registers were reached at up to 666 ps, and hold
  repair spent 9,655 buffers on the skew.
- ``top_cts_2`` builds the gates' trees first and the taps' trees after them. The tree builder
  then counts each gate's own tree, and the registers fell to 414 to 443 ps. The macros were hung
  on the nearest leaf of the register tree, but their clock pins add 50 fF to it, and they were
  clocked at 511 ps, 80 ps after the registers beside them. Hold repair reached its limit of 20%
  of the cells.
- ``top_cts_3`` gives each macro a ``BUFx12`` of its own, driven by the same net as the leaf's
  buffer. The macros are then clocked with their registers.
- ``top_cts_4`` lowers the clock slew limit from 85 to 70 ps, so the leaves aim at 53.9 ps at
  the slow corner. The routed tree of ``top_cts_3`` had one leaf of a capture group in ``u_reduce``
  whose ten registers lay 68 um apart, at 65.8 ps at the slow corner and 63.5 ps at the typical
  one in sign-off, against its limit of 60 ps. On such wire-bound leaves the typical corner reads
  only 6% below the slow one.

The strips' regions also kept the tree's buffers out of them. From the tree on they are
dissolved, which also let repair clear the five slew misses on the nets out of the register
block.

Results
-------

==========  ==============  ==============  ==============  ==========  =========  ============
Run         Tile pins (ps)  Registers (ps)  Macros (ps)     Setup (ps)  Hold (ps)  Hold buffers
==========  ==============  ==============  ==============  ==========  =========  ============
top_cts_1   262.4 to 264.2  425.8 to 666.0                  -127.6      -142.9     9,655
top_cts_2   261.9 to 267.0  414.0 to 465.4  up to 511.6     12.2        3.5        9,754
top_cts_3   261.9 to 267.0  414.5 to 465.4  with registers  14.6        7.2        7,224
top_cts_4   262.2 to 266.2  413.4 to 457.0  with registers  8.0         6.9        6,886
==========  ==============  ==============  ==============  ==========  =========  ============

Arrivals are late ones at the slow corner, with the port driver and the derate. Setup is at the
slow corner and hold at the fast one, on placement estimates after repair. The tile's registers
follow its pin by its own 146 to 173 ps (the tile's run record), so they lie at about 408 to
440 ps, among the top's.

Hold buffers
------------

Of the 7,224 hold buffers in ``top_cts_3``, 3,702 sit on the equalizer bus into its input
registers and 1,112 on scan paths between feeder stages. The input delay counts from the mean
register arrival, and with 5% early and late derates and no common path between the port and
the tree, the input registers in the west strip read 45 ps late at the fast corner. The macros'
50 ps hold took 1,430 buffers.

What went unchecked
-------------------

- The figures over both levels count the tile by its view, not by flat timing.
- The input registers are not clocked early on purpose, which would save most of the input
  hold buffers but move them off the mean that the port budgets use.

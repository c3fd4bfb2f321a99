Tile input arrivals across the top layouts
==========================================

The tile's input minimum budgets are each input group's earliest arrival on a top layout, less a
margin (plan, Sizes and margins). The margin was 15 ps for every group. Between release 1.1 and
``top_route_11`` the earliest ``scan_in`` arrival moved by 25.2 ps, so we collected the arrivals
of every top layout on record and derived the margins again from their spread.

What was run
------------

``make tile-arrivals`` ran in the clean checkout of commit 5557797 on the release 1.2 layouts, on
the netlists and parasitics that sign-off wrote into its ``build/signoff`` (``tile_release_3`` and
``top_release_3`` wrote them last, from the routed databases of ``tile_signoff_10`` and
``top_signoff_10``). Its output is ``top_signoff_10/tile_arrivals.txt``. The tile's mean register
clock was 93.94 ps at FF and 144.61 ps at SS. The three earlier layouts were not timed again for
the table. Their figures come from the runs that were made on them:

- Release 1.0 (``top_release_1``, commit d6aa879): the first run of the script, recorded in
  ``runs/tile_area.rst``. That layout is no longer built anywhere, so it could not be read again.
- Release 1.1 (``top_signoff_9``, commit d7de9ae): ``make tile-arrivals`` of commit 9f56476 on
  its layouts::

      group ph2_freq   earliest    38.4 ps (u_tile2/ph2_freq[10]), latest   138.9 ps (u_tile4/ph2_freq[15])
      group rst_n      earliest    36.8 ps (u_tile6/rst_n), latest   162.1 ps (u_tile7/rst_n)
      group scan_in    earliest   103.5 ps (u_tile4/scan_in[1]), latest   790.3 ps (u_tile3/scan_in[0])
      group scan_en    earliest    -4.1 ps (u_tile0/scan_en), latest  2743.4 ps (u_tile7/scan_en)

- ``top_route_11`` (commit 08bc90f): the run from which the committed budgets were taken::

      group ph2_freq   earliest    38.2 ps (u_tile2/ph2_freq[15]), latest   114.6 ps (u_tile4/ph2_freq[11])
      group rst_n      earliest    40.5 ps (u_tile2/rst_n), latest   102.6 ps (u_tile7/rst_n)
      group scan_in    earliest    78.3 ps (u_tile4/scan_in[1]), latest   788.8 ps (u_tile3/scan_in[0])
      group scan_en    earliest   -20.8 ps (u_tile0/scan_en), latest  2640.0 ps (u_tile2/scan_en)

The ``scan_en`` lines are from the shift mode and the others from the functional mode, all at FF.

Earliest arrivals
-----------------

In ps after the tile's mean register clock, at FF. The bus is the earliest of ``sym_*``, ``ph1_*``,
``ph2_*`` and ``dly_valid``. Release 1.0 timed the macro's read at 0.90 of typical and held
``scan_en`` by case analysis, so its ``dly_data`` and ``scan_en`` figures are left out of the spread.

=========================  ===========  ===========  ================  ===========  ========
Inputs                     Release 1.0  Release 1.1  ``top_route_11``  Release 1.2  Spread
=========================  ===========  ===========  ================  ===========  ========
bus                        43.8         38.4         38.2              43.3         5.6
``dly_data`` (0.684)       (201.2)      149.3        151.6             152.7        3.4
``rst_n``                  46.9         36.8         40.5              51.5         14.7
``scan_in``                104.6        103.5        78.3              73.8         30.8
``scan_en`` (shift mode)   (held)       -4.1         -20.8             2.9          23.7
=========================  ===========  ===========  ================  ===========  ========

The bus, the read data and the reset stay within the 15 ps margin. The scan inputs and the scan
enable do not. Every ``scan_in`` minimum is ``u_tile4/scan_in[1]``, and it fell in every step:
by 1.1, 25.2 and 4.5 ps.

Why the scan inputs move
------------------------

A chain's input runs from its port on the south edge straight to the tile's pin, through the port
buffer and whatever buffers repair adds, with no register of the top in between. Its minimum
input delay counts from the top's mean register clock. The arrival after the tile's mean register
clock therefore moves with that buffering, with the top's tree to its reference register and to
the tile's clock pin, and with the tile's own tree. To split the move, we read the path of the
earliest pin on each layout that is still built, in a session of the arrival script's top setup
(the top's functional constraints, sign-off's FF parasitics and the tile's fast view), with
``report_checks -to u_tile4/scan_in[1] -path_delay min``. Release 1.1 was read from its clean
checkout's build. ``top_route_11`` was read from its sign-off run, whose tile view is no longer
built, so release 1.2's fast view stood in, and its arrival came out at 78.8 ps against the 78.3 ps
of its own run. In ps:

===============================================  ===========  ================  ===========
Term (``scan_in[9]`` to ``u_tile4/scan_in[1]``)  Release 1.1  ``top_route_11``  Release 1.2
===============================================  ===========  ================  ===========
Input delay (reference register, early)          273.8        270.8             285.9
Port to the tile's pin                           108.0        81.3              73.7
Tile's clock pin, early                          181.7        179.3             191.9
Tile's mean register clock                       96.61        93.96             93.94
Arrival after the tile's mean register clock     103.5        78.8              73.8
Hold slack against the tile's fast view          +69.6        (+43.8)           +33.5
===============================================  ===========  ================  ===========

From release 1.1 to ``top_route_11`` the path itself lost 26.7 ps: on release 1.1 the port
buffer (``BUFx3``) drove a 22.4 fF net and one repair buffer took 56.4 ps, while on
``top_route_11`` the port buffer (``BUFx2``) drove 8.6 fF and the repair buffer took 29.0 ps. The
clocks gave back 2.0 ps. To release 1.2 the reference register moved 15.1 ps later and the
tile's clock pin 12.6 ps later, and the path lost another 7.6 ps. None of this is held by any
constraint, because the top's hold repair pads only up to what the tile's fast view asks, and that
request lies well below the arrival. The hold slack row is the top's own session, not sign-off's.
The ``top_route_11`` figure rests on the stand-in view.

Result
------

The plan's margins are now the spread of each group over these four layouts, and at least 15 ps:
15 ps for the bus, the read data and the reset, 31 ps for ``scan_in`` and 24 ps for ``scan_en``.
From the release 1.2 arrivals they give these budgets, against those that the tile's constraints
carry:

========================  ==============  =========
Inputs                    From 1.2        Committed
========================  ==============  =========
bus                       25 ps           20 ps
``dly_data``              135 ps          135 ps
``rst_n``                 35 ps           25 ps
``scan_in``               40 ps           60 ps
``scan_en``               -25 ps          -40 ps
========================  ==============  =========

Every committed budget but that of ``scan_in`` lies at or below its derived one. The committed
60 ps of ``scan_in`` is not safe by this derivation: release 1.2 keeps 13.8 ps over it, and one
layout has already moved by 25.2 ps. The tile's constraints and sign-off configuration were not
changed here.

Not checked
-----------

- The release 1.0 top was not read again, and its path could not be split.
- The arrivals at SS, other than those of ``scan_en``, which the budgets do not use.
- Whether a tile built to 40 ps on ``scan_in`` would take more hold buffers.

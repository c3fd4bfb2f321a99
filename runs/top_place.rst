Top placement and the spine width
=================================

Run ``top_place_1`` placed the nine-lane top (sixteen macros, eight tiles from the routed tile's
abstract and slow view) on the netlist of commit 603bb00. It decided the spine width and showed
which loop stages the RTL had to shorten.

Spine width
-----------

The plan gives the spine 36 um, a 28 um macro plus halos. The first placement at that width was
routed globally to read the congestion. About a tenth of the die had fewer free tracks than its
wires needed, worst at the west end of the spine, where the input feeders, the register block's
nets and the macros' west-facing pins meet. The plan allows the spine to be widened before RTL
freeze, so a 4 um band of rows went above and below the macro row, which makes the spine
44.01 um and the die 381.888 by 190.890 um.

At 44 um no global-route edge was short of tracks. 6% of the die stayed above 115% of the
capacity left after the 0.25 adjustment, worst 149% at (14.8, 77.5) um, again at the west end of
the spine.

Timing
------

At the slow corner with 5% OCV and 30 ps of uncertainty, with ideal clocks:

=====================  =========  =========  =======================================
Group                  WNS (ps)   Endpoints  Worst path
=====================  =========  =========  =======================================
Loop filter products   -52.8      17         gain register, recoding, partial
                                             products and sum into ``offset``
Base phase broadcast   -24.7      8          ``acc + LANES*t*F`` into the copies of B1
Scan input, func mode  -           1          ``scan_in`` to ``u_tile3``, about 300 um
All                    -70.6      26         TNS -698 ps; hold +18.3 ps
=====================  =========  =========  =======================================

The first two are logic depth in the RTL, and the next RTL holds the gains as recoded digits,
copies E, holds ``LANES*F`` beside F and copies the loop's valid flags (commits 20e8ee1 and
8c8259a). The scan path carries nothing while ``scan_en`` is low.

Not checked in this run: the clock tree, hold at the fast corner and the tile's own paths (the
tile is a black box timed by its slow view).

Release 1.2
===========

Release 1.2 is commit 5557797 on ``main``, and a checkout of that commit builds it
(``git checkout 5557797``, then ``make signoff``). It was run from a clean checkout of that commit
and an empty build folder, with the lock copied beside it as the sign-off command expects:
``make signoff`` (the run of record), then ``signoff run --release`` at each level, then
``make lec-top-final``. The testbenches, the reference model and the test cases are locked copies
now, and every run below used them unchanged. Release 1.1 left one of the project's own checks
failing, the tile's utilization (60.4% of its frozen core against the specification's 58%). This
release recovers the area at its cause and closes three review findings:

- Tile area. The sine and cosine registers hold sign and magnitude, the rotator's product register
  holds the upper byte of each sum in carry-save form with two flags of its low byte (18 flops an
  output in place of 30), and the phase detector forms its difference a cycle earlier (plan, RTL
  freeze). Synthesis and the scan swap went from 57.9% to 54.5% of the core, and the routed tile
  fills 57.1% (``runs/tile_area.rst``). No pipeline cycle and no port moved.
- The tile's floorplan takes the frozen outline's rows and sites. It had sized the core from the
  netlist, which gave the smaller netlist a smaller die in the first layout (``tile_area_7``).
- The delay-line macro's read is timed early at 0.684 of its typical view in the top's
  constraints, so the top's hold repair and sign-off see a fast read (design review, B1), and the
  tile's ``dly_data`` budget comes from that timing (B2). All tile input budgets were derived again
  on the top laid out on the new tile (``top_route_11``).
- ``scan_en`` is timed as an input in the shift mode at both levels and in the flat check, so its
  tree is built, sized and checked. The functional mode keeps it at 0.

Run of record
-------------

``make signoff`` built both levels from RTL to GDS in the empty folder, ran the sign-off command
at the tile and then at the top, and then the project's own checks. It took 93 minutes, with
eight threads for sign-off and four for the layout. The tile's final DEF was identical, byte for
byte, to that of the build from which ``runs/signoff.csv`` had been recorded.

==========  ====================  ===================================================
Level       Run                   Verdict
==========  ====================  ===================================================
tile        ``tile_signoff_10``   SIGNOFF PASS, 28 checks
top         ``top_signoff_10``    SIGNOFF PASS, 30 checks
==========  ====================  ===================================================

The project's own checks of the same run (``top_signoff_10/own_checks.txt``) all passed, among
them::

    PASS geometry: cpr_tile utilization 57.1% (3132.6 um2 of cells in 5488.8 um2 of core), within 56 to 58%, outline 79.164 x 73.440 um as frozen
    PASS flat shift slow: WNS 189.8 ps, TNS 0.0 ps, hold WNS 28.8 ps, scan_en setup 2794.7 ps, scan_en hold 58.1 ps
    PASS flat shift fast: WNS 564.6 ps, TNS 0.0 ps, hold WNS 5.7 ps, scan_en setup 4312.8 ps, scan_en hold 19.0 ps
    PASS scan shift: 19 chains, 28012 flops, 64 bits each at 10 ns

``signoff/pending`` is empty, so the design is signed off by the requirements' rule: one run gave
SIGNOFF PASS at both levels, the project's own checks passed, and the outline is that of the
freeze. The loop takes 14 cycles on the RTL and both netlists (``top_signoff_10/stages.rst``).

Before and after
----------------

==========================================  ==============================  ==============================
Figure                                      Release 1.1 (``_signoff_9``)    Release 1.2 (``_signoff_10``)
==========================================  ==============================  ==============================
Tile utilization, routed                    60.4%                           57.1%
Tile synthesis and scan swap                3178.7 um2 (57.9%)              2991.1 um2 (54.5%)
Tile flops                                  2734                            2230
Tile cells (routed)                         22,930                          22,647
Top's own cells (routed)                    53,170                          52,529
Cells over both levels                      236,610                         233,705
Tile setup at SS, hold at FF                +30.0 ps, +9.5 ps               +31.7 ps, +9.0 ps
Top setup at SS, hold at FF                 +46.0 ps, +6.4 ps               +41.4 ps, +5.8 ps
Flat setup at SS, hold at SS and FF         +29.2, +32.2, +6.4 ps           +31.7, +28.8, +5.7 ps
Scan enable, shift mode                     held at 1, untimed              flat +2794.7 ps, +19.0 ps
Power (top, workload)                       234.2 mW (tile 16.62)           226.4 mW (tile 15.55)
Static IR drop, tile (VDD, VSS)             0.21%, 0.25%                    0.24%, 0.26%
Static IR drop, top (VDD, VSS)              1.55%, 1.31%                    1.59%, 1.23%
SLVT share over both levels                 0.9%                            0.9%
Clock insertion and skew at SS              497.7 ps, 71.0 ps               515.6 ps, 79.2 ps
Clock insertion and skew at FF              361.1 ps, 65.7 ps               361.2 ps, 56.9 ps
Registers over both levels                  31,833                          27,801
Mutants, tile (general, control)            100%, 100%                      100%, 100%
Mutants, top (general, control)             97%, 100%                       93%, 100%
==========================================  ==============================  ==============================

The tile's area by class and by unit, before and after, is in ``runs/tile_area.rst``. The top's
general mutant draw is a new one on the new RTL; its two survivors change no port
(``runs/mutants.rst``).

Release runs
------------

``signoff run --release`` applies the release bars, in which nothing may be open, on the same
checkout and layouts, the tile first. It took 12 minutes at the tile with ten threads and 32 at
the top with fourteen.

==========  ====================  ===================================================
Level       Run                   Verdict
==========  ====================  ===================================================
tile        ``tile_release_3``    SIGNOFF PASS, 28 checks
top         ``top_release_3``     SIGNOFF PASS, 30 checks
==========  ====================  ===================================================

Each passed the same checks as the plain run, with the same figures, and nothing failed that the
plain run passed (``tile_release_3/signoff.rpt``, ``top_release_3/signoff.rpt``).

Equivalence of the routed top
-----------------------------

``make lec-top-final`` in the same checkout proved the routed top's netlist equal to the RTL: all
6207 compare points (1042 outputs and 4904 pins of the tiles and macros among them), no
difference and none open, in 12 s (``tools/logs/top_equivalence.txt``). Sign-off's own ``rtl``
check of the tile leaves 27 of its 6831 compare points, bits of the detector's new
``difference`` register, to 20000 random cycles (``tile_signoff_10/signoff.rpt``). The
equivalence checker's job on the synthesized tile (``make lec-tile``, a CI step) proves the whole
tile equal to its RTL with registers free, and the review of the change proved the new detector
equal to the old one by k-induction with both of its clock gates free (design review, Tile area
recovery).

What was not run
----------------

The delay-line macros' figures rest on their typical-only model, and their fast read is a ratio
taken from the kit's registers, not a view of the macro. ``make timing-groups`` was not run on
these layouts, so the split of flat timing by path group stands only for release 1.1. The test
command (``.ci/run``) was not tried in a fresh clone of this release; its steps ran one by one in
the working build before it (early sign-off of both levels, the flow checks, the floorplan check,
the bound checks, the crossing bench and the checks' own tests), and the early sign-off of the top
failed once there on a shift-mode bound that matched no path in the synthesized netlist, which
commit a0fd671 scoped. The new rule of the flat check (``scan_en`` must reach timed endpoints in
the shift mode) was seen to fail on the release 1.1 shift constraints, but has no case among the
checks' own tests.

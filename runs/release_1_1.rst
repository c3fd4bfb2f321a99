Release 1.1
===========

Release 1.1 is commit d7de9ae on ``main``, and a checkout of that commit builds it
(``git checkout d7de9ae``, then ``make signoff``). It was run from a clean checkout of that commit
and an empty build folder, with the lock copied beside it as the sign-off command expects:
``make signoff`` (the run of record), then ``signoff run --release`` at each level, then
``make lec-top-final``. Release 1.0 left three of the project's own checks failing. This
release closes two of them at their cause and moves the third:

- Hand-off GDS outline. The top's core now stops one row short of the die at the north and south
  edges, where the tiles meet it, so its rows, rails, via stacks and M9 pins stay inside the
  abstract's outline (plan, Floorplan). The die and tile outlines are those of the freeze.
- Flat hold at FF. The flat check now applies the top's port delays exactly as the hand-off SDC of
  its corner writes them, and the hand-off SDC resolves its references on sign-off's parasitics
  (interface, Port timing; ``runs/flat_check.rst``).
- Tile input budgets. The tile's input minimum delays come from the top's layout, less the
  margins that the plan derives (Sizes and margins, tile port budgets), which took 673 hold
  buffers out of the tile. The top keeps its side through the tile's timing views.

The tile also has its own bench at its ports (``tb/cpr_tile_tb.sv``), and the top's bench lands a
register write at the edge that exposes control survivor 98 (``runs/mutants.rst``).

Run of record
-------------

``make signoff`` built both levels from RTL to GDS in the empty folder, ran the sign-off command
at the tile and then at the top, and then the project's own checks. It took 80 minutes, with
eight threads for sign-off and four for the layout. The tile's and the top's final DEFs were identical, byte for byte, to those of ``tile_signoff_8`` and
``top_signoff_8``, from which ``runs/signoff.csv`` had been recorded.

==========  ===================  ===================================================
Level       Run                  Verdict
==========  ===================  ===================================================
tile        ``tile_signoff_9``   SIGNOFF PASS, 28 checks
top         ``top_signoff_9``    SIGNOFF PASS, 30 checks
==========  ===================  ===================================================

The figures: setup +30.0 ps and hold +9.5 ps in the tile, +46.0 ps and +6.4 ps at the top;
static drop 0.21% and 0.25% in the tile, 1.55% and 1.31% at the top; 234.2 mW, of which each tile
takes 16.62 mW on its own bench's workload; mutants 100% and 100% in the tile, 97% and 100% at the
top, whose only survivor (22) is the known equivalent mutant.

The project's own checks of the same run (``top_signoff_9/own_checks.txt``) all pass but one::

    FAIL geometry: cpr_tile utilization 60.4% (3314.0 um2 of cells in 5488.8 um2 of core), within 56 to 60%

That is ``tile_utilization``, the one row left in ``signoff/pending``. The design is therefore not
signed off by the requirements' rule. Beside it:

====================================  ==================================================  ==============
Check                                 Release 1.0 (``top_signoff_7``)                       Release 1.1
====================================  ==================================================  ==============
Flat timing at FF, hold               -1.9 ps                                             +6.4 ps
Flat timing at SS, setup and hold     +30.1 ps, +27.4 ps                                  +29.2 ps, +32.2 ps
Hand-off GDS against the abstract     23 nm past it at north and south                    at the outline
Tile utilization                      61.5%                                               60.4%
Clock insertion and skew at SS        516.4 ps, 93.3 ps                                   497.7 ps, 71.0 ps
====================================  ==================================================  ==============

Release runs
------------

``signoff run --release`` applies the release bars, in which nothing may be open, on the same
checkout and layouts, the tile first. It took 13 minutes at the tile and 52 at the top, with eight threads.

==========  ===================  ===================================================
Level       Run                  Verdict
==========  ===================  ===================================================
tile        ``tile_release_2``   SIGNOFF PASS, 28 checks
top         ``top_release_2``    SIGNOFF PASS, 30 checks
==========  ===================  ===================================================

Each release run passed the same checks as the plain run, with the same figures, and nothing
failed that the plain run passed (``tile_release_2/signoff.rpt``, ``top_release_2/signoff.rpt``).
The release bars do not read the project's own checks, so the tile's utilization stands beside
two release passes. ``make timing-groups`` ran after the release runs, on their netlists and
parasitics of the same layouts (``top_signoff_9/timing_groups.txt``).

Equivalence of the routed top
-----------------------------

Sign-off's ``rtl`` check of the top leaves 120 of its 36462 compare points, those of the loop
filter's ``integral_step``, to 20000 random cycles (``top_signoff_9/signoff.rpt``). ``make lec-top-final`` checks the routed top's netlist against
the RTL with the equivalence checker, in the same checkout. It passed: the checker proved the two
equal (its verdict line is kept in ``tools/logs/top_equivalence.txt``). It compared 6207 points
(1042 outputs, 4904 pins of the tiles and macros and 261 register inputs) and found no
difference, with none left open, in 14 s. The registers are free rather than paired, so
``integral_step`` is proved through every output and box pin that it reaches, not as compare
points of its own.

The target's first form left 127 points undecided: the stages of the synthesis run that the
checker reads as hints name the tile without defining it, so none of them was read. Each copy of
a stage now carries the reference's box of the tile (``tools/lec.mk``).

Continuous integration
----------------------

The test command of the README (``.ci/run``) ran in a fresh clone of commit 956e9e6, which adds
only records and documents to the release, with the lock beside it and an empty home folder: all
13 steps passed in three lanes, in 19 minutes.

What was not run
----------------

No sign-off run covers the typical corner, whose views ``make views`` only loads and checks, and
the delay-line macros' figures rest on their typical-only model. The review of the new tile
budgets found that no check sees a macro read faster than its derated typical view (design
review, B1 and B2); the layouts of this release keep 9.1 ps over the ``dly_data`` budget with the
kit's fast ratio, by the plan's arithmetic, and no run measured it.

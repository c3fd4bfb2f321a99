Release 1.0
===========

Release 1.0 is commit d6aa879 on ``main``, and a checkout of that commit builds it
(``git checkout d6aa879``, then ``make signoff``). It was run twice from a clean checkout of that
commit, with the lock copied beside it as the sign-off command expects: ``make signoff`` (the run
of record), then ``signoff run --release`` at each level.

Run of record
-------------

``make signoff`` rebuilt both levels where their inputs had changed, ran the sign-off command at
the tile and then at the top, and then the project's own checks and ``make views``. It took
76 minutes on a build folder whose layouts the same flow had built from an empty folder at
commit 25fc4d1 an hour before (84 minutes there); the two commits differ only in the recorded
figures of ``runs/signoff.csv``, and every layout stage was reused by its content stamp.

==========  ===================  ===================================================
Level       Run                  Verdict
==========  ===================  ===================================================
tile        ``tile_signoff_7``   SIGNOFF PASS, 28 checks
top         ``top_signoff_7``    SIGNOFF PASS, 30 checks
==========  ===================  ===================================================

The first of those runs, on 25fc4d1, ended with the top's ``record`` check failing, and nothing
else::

    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 1.0676e+06, recorded as 1.0429e+06 (within 2.09e+04)

The recorded wire length had been taken from a top routed on the tile with measured input
delays, which the specification's limits then rejected (``runs/tile_area.rst``). The figure was
recorded again from the layout of the release, which is d6aa879's only change.

The project's own checks of the same run (``top_signoff_7/own_checks.txt``): fanout, SLVT share,
the top's geometry, clock insertion and skew, flat timing at SS, the stage table, scan shift of
every chain at both levels, the four-state reset checks and every timing and pin check of the
hand-off views pass. Three fail, and each stands in ``signoff/pending``::

    FAIL geometry: cpr_tile utilization 61.5% (3374.3 um2 of cells in 5488.8 um2 of core), within 56 to 60%
    FAIL flat fast: WNS 293.0 ps, TNS 0.0 ps, hold WNS -1.9 ps
    FAIL views cpr gds: cpr spans (0,-0.023;381.888,190.913) um, not the abstract's outline (south 23 nm, north 23 nm)

The design is therefore not signed off by the requirements' rule, which asks for these scripts
to pass as well.

Release runs
------------

``signoff run --release`` applies the release bars, in which nothing may be open, on the same
checkout and layouts, the tile first, since the top's ``levels`` check reads the tile's run. It
took 11 minutes at the tile and 47 at the top, with eight threads.

==========  ===================  ===================================================
Level       Run                  Verdict
==========  ===================  ===================================================
tile        ``tile_release_1``   SIGNOFF PASS, 28 checks
top         ``top_release_1``    SIGNOFF PASS, 30 checks
==========  ===================  ===================================================

Each release run passed the same checks as the plain run, with the same figures: setup +35.9 ps
and hold +11.5 ps in the tile, +30.3 ps and +5.5 ps at the top, drops of 0.24% and 1.60%, 225.4
mW, mutants 93% and 85% in the tile and 97% and 95% at the top. Nothing failed that the plain
run passed. The release bars do not read the project's own checks, so the three misses above
stand beside two release passes; the excerpts are ``tile_release_1/signoff.rpt`` and
``top_release_1/signoff.rpt``.

What was not run: no sign-off run covers the typical corner, whose views ``make views`` only
loads and checks, and the delay-line macros' figures rest on their typical-only model.

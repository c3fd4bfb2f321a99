Loop stages and loop latency in the release run
===============================================

The plan's pipeline (Pipeline, cycle table) puts every register of the loop at one cycle from
-6 to 19, and the loop closes in 14 cycles: the error of the block at cycle 0 reaches ``acc`` at
cycle 10, which holds the phase of the block whose cycle 0 comes 14 cycles later. Each stage
below is one edge of that table. ``make check-stages`` (``scripts/stage_table.tcl`` in a flat
timing session of both levels on sign-off's netlists and parasitics, then
``scripts/stage_table.py``) finds the worst path into each stage's registers at both corners;
``stage_table.txt`` beside this record is its output for ``top_signoff_10`` (commit 5557797).

Tightest stages
---------------

Every stage meets setup and hold at both corners. The tightest:

=======================  =====  ======================================  =========
Check                    Cycle  Stage                                   Slack ps
=======================  =====  ======================================  =========
Setup at SS              -1     lane phase, first set                   31.7
Setup at SS              13     lane phase, second set; macro read      32.6
Setup at SS              1      rotator products (in the tile)          37.0
Setup at SS              11     base phases ``B2``                      41.3
Setup at FF              -3     base phases ``B1``                      438.8
Hold at FF               13     lane phase, second set; macro read      13.3
Hold at FF               10     acc, I, F, acc2 and F2                  18.9
Hold at SS               10     acc, I, F, acc2 and F2                  54.6
=======================  =====  ======================================  =========

The loop's own stages at the top (cycles 7 to 11) keep at least 41.3 ps of setup at SS. The
worst path of the table, 31.7 ps, is the first lane phase in a tile, the same as the flat setup
figure of the run. With the tile's area recovery the rotator's product stage also forms the low
byte's carry, and it now keeps 37.0 ps (first rotator) and 39.3 ps (second) at SS, while the
rotator's sum stage, which lost that work, went from 29.2 to 46.3 ps.

Loop latency
------------

The bench run ``phase_step`` (``tests/cases/phase_step.hex``: ``KP`` 0xFFF, no carrier, a phase
step on input block 100) checks that every output block before the step leaves unturned and
records the first output block on which every one of the 72 lanes is turned by the corrected
phase; ``FIGURE loop_cycles`` is that block's number less the step's (``tb/cpr_tb.sv``, end of
the run). Sign-off ran it on the RTL and, in its gate-level simulation, on the top's synthesized
and routed netlists, from several start states. The lines of ``top_signoff_10``:

==============================================================  =================================
Log (sign-off's run folder)                                     Lines
==============================================================  =================================
``cpr/bench/run.test=phase_step.log`` (RTL)                     FIGURE loop_cycles 14, BENCH PASS
``cpr/gatesim/synth/run.test=phase_step.seed1.log``             FIGURE loop_cycles 14, BENCH PASS
``cpr/gatesim/final/run.test=phase_step.seed1.log``             FIGURE loop_cycles 14, BENCH PASS
``cpr/gatesim/final/run.test=phase_step.ones.log``              FIGURE loop_cycles 14, BENCH PASS
==============================================================  =================================

The step is carried by block 100, and the first output block that every lane turns by the
corrected phase is block 114, as the plan's table gives (14 cycles, within the specification's
16). The tile now has its own bench, which checks each lane's latencies at the tile's ports
(``err_valid`` seven edges and ``out_valid`` four edges after their valids) on the RTL and, in
the tile's gate-level simulation, on its synthesized and routed netlists; it prints no
``loop_cycles``, since the loop closes at the top.

Loop stages and loop latency in the release run
===============================================

The plan's pipeline (Pipeline, cycle table) puts every register of the loop at one cycle from
-6 to 19, and the loop closes in 14 cycles: the error of the block at cycle 0 reaches ``acc`` at
cycle 10, which holds the phase of the block whose cycle 0 comes 14 cycles later. Each stage
below is one edge of that table. ``make check-stages`` (``scripts/stage_table.tcl`` in a flat
timing session of both levels on sign-off's netlists and parasitics, then
``scripts/stage_table.py``) finds the worst path into each stage's registers at both corners;
``stage_table.txt`` beside this record is its output for ``top_signoff_7`` (commit d6aa879).

Tightest stages
---------------

Every stage meets setup and hold at both corners. The tightest:

=======================  =====  ======================================  =========
Check                    Cycle  Stage                                   Slack ps
=======================  =====  ======================================  =========
Setup at SS              -3     base phases ``B1`` (from the NCO)       30.1
Setup at SS              13     lane phase, second set; macro read      35.8
Setup at SS              10     ``acc``, ``I`` and ``F``                39.5
Setup at FF              -3     base phases ``B1``                      443.3
Hold at FF               13     lane phase, second set; macro read      12.1
Hold at FF               17     tile output                             18.1
Hold at SS               17     tile output                             63.3
=======================  =====  ======================================  =========

The loop's own stages (cycles 7 to 11, at the top) keep at least 39.5 ps of setup at SS, and the
feeder stage ``B1`` at cycle -3 is the worst path of the whole table, 30.1 ps, the same as the
flat setup figure of the run.

Loop latency
------------

The bench run ``phase_step`` (``tests/cases/phase_step.hex``: ``KP`` 0xFFF, no carrier, a phase
step on input block 100) checks that every output block before the step leaves unturned and
records the first output block on which every one of the 72 lanes is turned by the corrected
phase; ``FIGURE loop_cycles`` is that block's number less the step's (``tb/cpr_tb.sv``, end of
the run). Sign-off ran it on the RTL and, in its gate-level simulation, on the synthesized and
the routed netlists of each level, from several start states. The lines of ``top_signoff_7`` and
``tile_signoff_7``:

==============================================================  =================================
Log (sign-off's run folder)                                     Lines
==============================================================  =================================
``cpr/bench/run.test=phase_step.log`` (RTL)                     FIGURE loop_cycles 14, BENCH PASS
``cpr/gatesim/synth/run.test=phase_step.seed1.log``             FIGURE loop_cycles 14, BENCH PASS
``cpr/gatesim/final/run.test=phase_step.seed1.log``             FIGURE loop_cycles 14, BENCH PASS
``cpr/gatesim/final/run.test=phase_step.ones.log``              FIGURE loop_cycles 14, BENCH PASS
``cpr_tile/bench/run.test=phase_step.log`` (RTL)                FIGURE loop_cycles 14, BENCH PASS
``cpr_tile/gatesim/synth/run.test=phase_step.seed1.log``        FIGURE loop_cycles 14, BENCH PASS
``cpr_tile/gatesim/final/run.test=phase_step.seed1.log``        FIGURE loop_cycles 14, BENCH PASS
``cpr_tile/gatesim/final/run.test=phase_step.ones.log``         FIGURE loop_cycles 14, BENCH PASS
==============================================================  =================================

The step is carried by block 100, and the first output block that every lane turns by the
corrected phase is block 114, as the plan's table gives (14 cycles, within the specification's
16). At the tile level the tile netlist stands in the top's RTL, so those runs time the tile's
part of the loop at gate level.

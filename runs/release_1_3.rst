Release 1.3
===========

Release 1.3 adds the loop hold (interface, Loop hold): ``CONTROL`` at 0x08 with its bit ``HOLD``,
and ``STATUS`` [2] ``HELD``. It is made as an engineering change on the routed top of release 1.2
(plan, Loop hold). The RTL, model, benches and scripts of release 1.2 stay as they are, so the
build still makes release 1.2's tile and top. The change is a set of patches in ``eco/`` that the
build applies to a copy of the sources (``make eco-sources``), and a layout stage that carries the
changed registers' logic into release 1.2's routed top database with every cell of it locked
(``make eco``). The tile is not touched: the changed top uses release 1.2's tile views and GDS.

Release 1.3 is commit 13f90c0 on ``main``. Its build inputs are those of commit b99264c, on which
the run of record ran; 13f90c0 adds only the change's recorded sign-off figures
(``runs/signoff.csv``). ``make tile top`` in a checkout of either builds release 1.2 alone, and
``make signoff`` builds release 1.2, then the change, and signs off all three.

Run of record
-------------

``make signoff`` ran in a clean checkout of b99264c with an empty build folder and the lock copied
beside it, as the sign-off command expects. It built the tile and the top of release 1.2 from RTL
to GDS, synthesized the changed top, made and laid the patch, and then ran the sign-off command at
the tile, the top and the changed top, release 1.2's locked bench on the changed top, the project's
own checks of release 1.2 and those of the change (``make eco-checks``). It took 2 hours and 41
minutes, with four threads for the layout and eight for sign-off, while other runs shared the
machine.

==========  =====================  ==============================================================
Level       Run                    Verdict
==========  =====================  ==============================================================
tile        ``tile_signoff_11``    SIGNOFF PASS, 28 checks
top 1.2     ``top_signoff_11``     SIGNOFF PASS, 30 checks
top 1.3     ``eco_signoff_1``      SIGNOFF FAIL: 30 checks passed, ``record`` failed because
                                   ``runs/signoff.csv`` had no figures of the change yet
top 1.3     ``eco_locked_1``       release 1.2's locked bench, unchanged, on the change's RTL,
                                   synthesized and routed netlists: bench 16 of 16, gatesim
                                   24 of 24 (SIGNOFF PARTIAL, only these two checks run)
==========  =====================  ==============================================================

The change's figures were then recorded from the same layouts (``signoff run --record``, commit
13f90c0), and the release runs below, on 13f90c0, include the ``record`` check. Every project check
of the run passed (``top_signoff_11/own_checks.txt``, ``eco_signoff_1/own_checks.txt``); on the
change:

::

    PASS flat shift fast: WNS 556.7 ps, TNS 0.0 ps, hold WNS 5.9 ps, scan_en setup 4316.1 ps, scan_en hold 17.0 ps
    PASS stages: 21 stages, worst setup 31.7 ps, worst hold 13.7 ps
    PASS scan shift: 19 chains, 28017 flops, 64 bits each at 10 ns
    PASS reset x: 24 outputs known in all 1866 samples, HELD in 6 STATUS reads, 3 after a status push

Release 1.2 inside release 1.3
------------------------------

The folder of release 1.2's own run of record did not survive on this machine, so its DEFs could
not be read again. A clean checkout of 5557797 (release 1.2) with an empty build folder was built
with ``make tile top`` on the same machine, at the same thread count, before the run of record.
Its final DEFs and those of the run of record are identical byte for byte:

==========  ====================================================================  =========
Level       SHA-256 of the final DEF                                              Match
==========  ====================================================================  =========
tile        ``e870fc17206b999b8ddb1007a47b492748f92b75a9b20a6fb07378791c3b1ae7``  identical
top         ``bb205cf086bcc9a73a440df0d0f7257a35f2b0efca7c6fe654d35b7ce8caf367``  identical
==========  ====================================================================  =========

``top_signoff_11`` gave every figure of release 1.2's ``top_signoff_10`` again (setup +41.4 ps,
hold +5.8 ps, 52,529 cells, 1,061,131 um of wire, 226.4 mW), and ``tile_signoff_11`` every figure
of ``tile_signoff_10``. The changed top's DEF from the working build and from the run of record are
identical too (``e26a8f2c...``).

The change
----------

The build synthesized the patched top with release 1.2's script and constraints, paired its
registers by name with release 1.2's synthesized top in the equivalence checker, and took the cones
of the changed and new registers into the patch (plan, Loop hold, How the change is made). Its size
against the goals set before its layout (plan, Loop hold, and the change's sign-off configuration):

==========================  =========================================  ==========  ==========
Figure                      Estimate before layout                     Goal        Measured
==========================  =========================================  ==========  ==========
Registers changed           132 (52 bits of ``set_hold``,              --          132
                            ``set_pending``, ``set_req``, 76 digit
                            flops, ``reg_rdata`` [0] and [2])
Registers added             5                                          --          5
Cells added                 435 patch cells and up to half as many     650 at      596
                            repair buffers                             most
Cells removed               414 gates of the old cones                 450 at      414
                                                                       most
Cells resized               none                                       0           0
Cells moved                 none                                       0           0
Nets routed again           the patch's 900 nets and neighbours        4,000 at    3,534
                                                                       most
==========================  =========================================  ==========  ==========

The ``[frozen]`` check held release 1.2's routed top (``build/cpr/final/cpr.def``) to ports, pins,
pin order, outline, placement, clock tree and the power mesh's layers V7, M8, V8 and M9: no change
in any, with 414 removed gates and 5 new clock sinks listed under ``except``, and no name under
``except`` left unused (``eco_signoff_1/frozen_goals.txt``). No frozen item had to give.

The new flops were stitched into existing chains by the layout stage, each just ahead of the
nearest flop of its clock: ``u_cdc.held`` and ``u_cdc.stat_hold[73]`` into the ``clk`` chains,
``u_regs.hold``, ``u_cdc.set_hold[52]`` and ``u_cdc.stat_copy[73]`` into chain 18 (``reg_clk``).
The shift simulation counted 28,017 flops in 19 chains, five more than release 1.2's 28,012.

The picture (``eco_signoff_1/cpr_eco.png``) marks each cell of the change in red on the changed
top's GDS: along the west edge, where the register block sits (``u_regs.hold`` at x = 11 um), and
in a band just south of the spine, west of the centre, where the core's gain digits sit
(``u_cdc.gain_digits`` at y = 76 um).

Touched paths
-------------

The gain digits' input cones gained the hold's gate. Stage 9 (``P``, ``D`` and ``O``) now starts
its worst setup path at the digits and reads 52.2 ps at SS against 66.5 ps in release 1.2. Stage
12 (tile phase inputs, second set) reads 168.5 ps against 184.3 ps, on a path beside nets that were
routed again, and keeps 137 ps more than the worst stage. Every other stage is within 3 ps of
release 1.2 (``eco_signoff_1/stage_table.txt`` against ``top_signoff_10/stage_table.txt``). The worst shift-mode setup path at SS runs from
``u_cdc.set_hold[17]`` to ``u_cdc.gain_digits[34]``, at +147.6 ps against +190.1 ps before. The
loop still takes 14 cycles on the RTL and both netlists with ``HOLD`` at 0 (bench ``phase_step``).

Before and after
----------------

===================================  ================================  ===============================
Figure                               Release 1.2 (``top_signoff_11``)  Release 1.3 (``eco_signoff_1``)
===================================  ================================  ===============================
Top setup at SS, hold at FF          +41.4 ps, +5.8 ps                 +38.9 ps, +6.0 ps
Top shift-mode setup at SS           +190.1 ps                         +147.6 ps
Flat setup at SS, hold at SS and FF  +31.7, +28.8, +5.7 ps             +31.7, +28.8, +5.9 ps
Top's own cells (routed), registers  52,529, 10,172                    52,711, 10,177
Cells over both levels               233,705                           233,887
Top cell area                        7259.6 um2                        7269.8 um2
Wire length (top)                    1,061,131 um                      1,079,004 um
Power (top, workload)                226.4 mW                          226.5 mW
Static IR drop, top (VDD, VSS)       1.59%, 1.23%                      1.59%, 1.23%
Clock insertion and skew at SS       515.6 ps, 79.2 ps                 518.6 ps, 82.0 ps
Clock insertion and skew at FF       361.2 ps, 56.9 ps                 361.9 ps, 57.6 ps
SLVT share over both levels          0.9%                              0.9%
Phase broadcast and lane enables     13 sinks                          13 sinks
Scan flops in 19 chains              28,012                            28,017
Mutants, top (general, control)      93.3%, 100%                       93.3%, 100%
===================================  ================================  ===============================

The top's wire grew by 17,872 um (1.7%) and its vias by 14,027 (2.0%). The stage removed the wires
of the 3,534 touched nets and routed them again; their new routes were not compared one by one with
the old ones, so how much of the growth is the patch's own nets and how much longer detours of the
rerouted ones was not measured.

Mutants
-------

The change's sign-off draws its mutants from the patched RTL with the patched bench: 28 of 30 caught
in the general draw (93.3%, bar 85%) and 20 of 20 in the control draw, among them ``u_regs.hold``
stuck at 1 and the case match of ``CONTROL`` stuck at 1. The two survivors are those of release
1.2, in the tile, and change no port (``runs/mutants.rst``).

Equivalence
-----------

``make lec-eco-final`` in the same checkout proved the changed top's routed netlist equal to the
patched RTL: all 6207 compare points (1042 outputs and 4904 pins of the tiles and macros), no
difference and none open, in 21 s, with registers free and ``scan_en`` at 0. The sign-off command's
own ``equiv`` and ``rtl`` checks passed in ``eco_signoff_1``.

This check failed on the first layout of the change, before the run of record: the layout stage
had hung the two new ``clk`` flops on a gated clock leaf, the routed netlist differed from the RTL
at ``reg_rdata[2]``, and the same check with registers paired named the clocks of ``u_cdc.held``
and ``u_cdc.stat_hold[73]``. The stage now gives a new flop the clock leaf of the nearest flop with
the same synthesized clock, traced through the tree's buffers and inverters alone (commit c41f30a;
``tools/logs/eco_equivalence.txt``).

Release runs
------------

``signoff run --release`` ran on a checkout of 13f90c0 in the build folder of the run of record,
the tile first, then release 1.2's top, then the change.

==========  =====================  ==============================================================
Level       Run                    Verdict
==========  =====================  ==============================================================
tile        ``tile_release_4``     SIGNOFF PASS, 28 checks (14 minutes)
top 1.2     ``top_release_4``      SIGNOFF PASS, 30 checks (50 minutes)
top 1.3     ``eco_release_1``      SIGNOFF PASS, 31 checks, ``record`` among them (48 minutes)
==========  =====================  ==============================================================

Each gave the figures of its plain run (``record`` within 2% at every level), and the change's
release run passed ``frozen`` and ``goals`` with the same figures as ``eco_signoff_1``
(``eco_release_1/signoff.rpt``). The changed top is signed off by this run: SIGNOFF PASS at the
tile and at the changed top, the project's own checks passed on it in the run of record, and
``signoff/pending`` is empty.

Test command
------------

The test command (``.ci/run``) ran in a fresh clone of 13f90c0 with an empty ``HOME``, while the
tile's release run shared the machine: 15 of 15 steps passed in 1280 s (21 minutes). The two new
steps, the patches (1 s) and the changed top's design and bench checks (113 s), run in the tile's
lane, which ended well before the top's function lane (1272 s, mutants of release 1.2's top), so
they do not lengthen the command. Release 1.2's last CI run took 1171 s on an unshared machine.

What was not run
----------------

The delay-line macros' figures rest on their typical-only model, as in release 1.2. The figures of
the change were recorded from a working build whose change layout is identical to the run of
record's (same DEF, netlist and parasitics), and its power beside the tile's passing run in the
clean build, since the top counts each tile with its own run's power only when that run judged the
same tile GDS. ``make timing-groups`` was not run on the changed top.

Release 1.4
===========

Release 1.4 lays the top out again from its unchanged RTL, with the hold buffers and the placer's
own buffering removed at their causes, and lays the loop hold of release 1.3 onto the new top with
the same patches and layout stage. The tile, the RTL, the model, the benches, the outline, the pins
and the limits are those of release 1.3. The causes and their fixes are in the plan (Clocks and
resets, Planned skew; Test, Chain order; Sizes and margins, Cell goals, Repair buffers, Hold
repair after the tree, Clock wires), the count of cells by class in ``runs/top_cells.rst``, and the
review of the change in the design review (Top area recovery).

Status: the layouts below were signed off in the working build. The run of record from a clean
checkout and the release runs on it have not been made yet, so release 1.4 is not yet signed off
as a release.

Layouts
-------

The tile was not laid out again: its final DEF is release 1.2's
(``e870fc17206b999b8ddb1007a47b492748f92b75a9b20a6fb07378791c3b1ae7``), and the tile's sign-off ran
again in the same build so that the top's power counts the tiles by their own run
(``tile_signoff_12``, SIGNOFF PASS, 28 checks, figures as recorded).

==========================  ==================  ==================  ==================
Figure                      Release 1.2 top     Release 1.4 top     Run
==========================  ==================  ==================  ==================
Sign-off                    PASS, 30 checks     PASS, 29 checks     ``top_signoff_12``
                                                and ``record``
                                                written
Own cells (placed cells)    52,529              37,047              same
Hold buffers                10,165              1,137               ``make check-cell-classes``
Cell area                   7,259.6 um2         6,198.0 um2         ``top_signoff_12``
Wire length                 1,061,131 um        998,568 um          same
Power (tiles by their run)  226.4 mW            221.0 mW            same
Top's own cells' power      60.53 mW            55.16 mW            ``runs/top_cells.rst``
Setup, SS, func and shift   +41.4, +190.1 ps    +37.2, +195.3 ps    ``top_signoff_12``
Setup, TT and FF, func      +261.4, +324.0 ps   +225.0, +288.1 ps   same
Hold, FF, both modes        +5.8 ps             +0.4 ps             same
Hold, TT and SS             +16.7, +28.8 ps     +16.6, +29.7 ps     same
Clock insertion, SS         515.6 ps            500.6 ps            ``make check-clock``
Skew over both levels, SS   79.2 ps             65.5 ps             same
Skew over both levels, FF   56.9 ps             46.9 ps             same
Static IR drop, VDD, VSS    1.59%, 1.23%        1.36%, 1.23%        ``top_signoff_12``
==========================  ==================  ==================  ==================

The loop hold on the new top
----------------------------

The same patches and layout stage laid the loop hold onto the new top (``make eco``), whose routed
database is the change's start and its frozen table's (``scripts/eco_frozen.py``, 5 added flops
and 345 removed cells listed). The goals were set again from the patch's size before its layout,
and stand as release 1.3's (plan, Loop hold):

============================  ============  ====================  ====================
Figure                        Goal          Release 1.3           Release 1.4
                                            (``eco_signoff_1``)   (``eco_signoff_2``)
============================  ============  ====================  ====================
Sign-off                      PASS          PASS, 31 checks       PASS, 30 checks and
                                            (release run)         ``record`` written
Cells added                   650           596                   570
Cells removed                 450           414                   345
Cells resized, moved          0, 0          0, 0                  0, 0
Nets routed again             4,000         3,534                 2,513
Frozen items of the start     unchanged     unchanged             unchanged
Own cells (placed cells)      45,000        52,711                37,272
Power                         224.0 mW      226.5 mW              221.0 mW
Setup at SS, func             >= 0          +38.9 ps              +37.2 ps
Hold at FF                    >= 0          +6.0 ps               +2.0 ps
Static IR drop, VDD           2.5%          1.59%                 1.36%
Mutants, general, control     26/30, 14/20  93.3%, 100%           93.3%, 100%
============================  ============  ====================  ====================

The change's equivalence with the patched RTL (``make lec-eco-final``) holds: equivalent, the same
boxes compared at their pins as for the top. The two mutant survivors are release 1.2's tile
survivors 22 and 30 (``runs/mutants.rst``), as in release 1.3.

Hold buffers by endpoint group (``runs/top_cells.rst``):

==================================  ==========  ==========
Group                               1.2         1.4
==================================  ==========  ==========
Input registers of the ``eq_`` bus  3,315       465
Scan paths                          3,587       178
Macro pins                          2,239       48
Tile pins                           1           0
Other                               1,023       446
==================================  ==========  ==========

The worst hold at FF is ``eq_data[281]`` into its input register, +0.4 ps at sign-off. The flow
repaired that group to its 5 ps margin on its own extraction, and sign-off's reads about 4.6 ps
less there. The port's hold is met, but with the least margin of the release; a later layout
should give the input registers 3 to 5 ps more lead (``input_lead``), which the port window
(the input registers lie 14.1 ps ahead of the mean at SS, against 47.05 ps) allows.

The tile's minimum input budgets against the new top's earliest arrivals at FF (``make
tile-arrivals``, functional mode, after the tile's mean register clock):

==============================  ===========  ==============
Group                           Budget (ps)  Earliest (ps)
==============================  ===========  ==============
``sym_``, ``ph1_``, ``ph2_``,   20           35.5
``dly_valid``
``dly_data``                    135          145.2
``rst_n``                       25           51.4
``scan_in``                     60           95.2
==============================  ===========  ==============

``scan_in`` arrives 95.2 ps after the tile's mean clock at the earliest, against the 60 ps budget
that the tile was built to (40 ps by the plan's own derivation). ``dly_data`` keeps 10.2 ps over
its budget (release 1.2: 17.7 ps), since the read clock stays on its leaf.

Runs that decided
-----------------

Each was judged after the clock tree and hold repair, or at global route, before detailed routing
(``runs/runs.csv``):

=================  =========================================================================
Run                What it decided
=================  =========================================================================
``top_cts_5``      Release 1.2's tree before hold repair had 1,748 ends under the 5 ps margin
                   at FF: 855 input registers, 618 macro pins, 275 scan inputs.
``top_cts_6``      Planned skew, chain order by leaf and delay-cell port buffers left 63, and
                   the tree's hold repair took 473 buffers (from 6,445).
``top_route_12``   A 94 um branch inside a gate's tree took 70 ps on lower layers at global
                   route; the tree's inner nets now route on M6 and M7.
``top_route_13``   Global route's hold repair padded 1,839 buffers for 25 ends.
``top_cts_7``      With the placer's repair not kept: 36,377 own cells at the tree, setup still
                   +32.3 ps at SS.
``top_route_14``   Global route's hold repair padded 2,854 buffers for 194 ends; repair now
                   pads only the ends that miss.
``top_cts_8``,     Missed-only repair at the tree left setup-bound ends at -2.0 ps, and at
``top_route_15``   global route the incremental route moved hold by 13 ps; global route now
                   repairs again after each incremental route while under the margin.
``top_cts_9``,     After the review (T1 to T4, T6): 1,137 hold buffers, 37,047 own cells; the
``top_route_17``   layout of record repeats it (final DEF ``3d1a31eb``).
``top_cts_10``     The gate rule taken out on purpose: the stage stopped on 9 sinks.
=================  =========================================================================

Settings and paths changed
--------------------------

- ``flow/top/place.tcl``: the ``eq_`` port buffers are ``HB4xp67`` delay cells; the placer's
  repair passes keep nothing (``placement_keeps_repair`` 0).
- ``flow/top/cts.tcl``, ``flow/top/skew.tcl``: planned skew of the input registers' gates
  (``input_lead`` 5 ps) and of each macro's write clock (``macro_lead`` 20 ps, own buffer), within
  40 um and under the same clock root and gates, with stops on a changed gate or a spread over
  100 ps; the read clock keeps its own buffer on the leaf.
- ``flow/top/scan.tcl``: the top's chains stitched again by leaf after the tree
  (``scan_hop_allowance`` 10 ps).
- ``flow/top/route.tcl``: the tree's inner nets on M6 and M7; hold repaired again after each
  incremental route at global route; a stop if hold is missed after the repair on extracted
  wires.
- The router's hooks (``tools/``): hold repair at global route and on extracted wires pads only
  the ends that miss the margin.
- ``scripts/dft.mk``: the top's scan and reset checks read its final database, since the chains
  are stitched after the tree.

Picture
-------

``runs/top_signoff_12/cpr.png``: the routed top of ``top_signoff_12``.

What failed or went unchecked
-----------------------------

- The first trial layouts hung two free-running valid flags, and in one trial the macros' write
  clocks, under clock gates (design review, T1). The stage now stops on it; the layout of record
  passed that stop and sign-off's equivalence and register-level checks.
- Design review T5 (scan hops that move after routing, chain ends far from their output gates)
  stays open as listed there.
- The tile was not laid out again, and its scan shift and four-state reset checks were not run
  again in this build; its sign-off ran again (``tile_signoff_12``).
- Lock-up latches: none was needed, since the leaf order left at most one late hop a chain at the
  tree. The few hops that moved after routing take hold buffers instead.
- The hold of the ``eq_`` inputs at FF is +0.4 ps at sign-off (above).
- No run of record from a clean checkout and no release run from one yet. In the working build,
  ``signoff run --release`` of the top on its recorded figures gave SIGNOFF PASS, 30 checks
  (``top_release_5``); the changed top had no release run. The test command ran in
  a fresh clone of d8fdbf2 with an empty home folder and passed, 15 of 15 steps in 20 minutes
  (``ci_trial_1_4``); the later commits change documents only.

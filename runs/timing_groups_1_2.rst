Timing by path group, release 1.2
=================================

We ran ``make timing-groups`` (``scripts/timing_groups.tcl``) in the clean checkout of commit
5557797, on the layouts of release 1.2. The report times both levels flat, on the netlists and
parasitics that sign-off wrote into that checkout's ``build/signoff``, with the top's ports timed
by the hand-off SDC of each mode and corner, as the flat check does. The release runs
``tile_release_3`` and ``top_release_3`` wrote those files last, from the same routed databases
as ``tile_signoff_10`` and ``top_signoff_10``. The worst setup and hold that the report gives
agree to the 0.1 ps with ``make check-flat`` of the run of record (setup +31.7 ps and hold
+28.8 ps at SS, hold +5.7 ps at FF, ``scan_en`` setup +2794.7 ps in the shift mode). The target
needs the four hand-off SDCs, which were current, so it was run with ``-o`` on each of them to
keep make from rebuilding anything in that checkout. All four sessions passed::

    PASS timing groups slow: func at the slow corner, 12 group figures
    PASS timing groups slow: shift at the slow corner, 12 group figures
    PASS timing groups fast: func at the fast corner, 12 group figures
    PASS timing groups fast: shift at the fast corner, 12 group figures

Each session had 8 tile instances and no loaded net without parasitics. The whole report, with
the start and end of each worst path, is in ``top_signoff_10/timing_groups.txt``.

Worst slack by group
--------------------

In ps, at SS and FF, from ``top_signoff_10/timing_groups.txt``:

===============================  ======  ========  ========  =========  =========
Group                            Check   func SS   func FF   shift SS   shift FF
===============================  ======  ========  ========  =========  =========
register to register             setup   31.7      438.8     189.8      564.6
register to register             hold    28.8      8.0       28.8       8.0
inputs                           setup   141.7     323.7     2794.7     4312.8
inputs                           hold    32.8      5.7       32.8       5.7
outputs                          setup   221.1     370.6     2794.7     4312.8
outputs                          hold    115.6     47.3      115.6      47.3
from macros                      setup   445.3     496.3     9504.3     9555.3
from macros                      hold    146.1     140.9     146.1      140.9
to macros                        setup   415.1     639.1     9474.1     9698.1
to macros                        hold    98.4      13.3      98.4       13.3
crossing ``clk`` to ``reg_clk``  setup   276.0     623.4     276.0      623.4
crossing ``reg_clk`` to ``clk``  setup   189.8     564.6     189.8      564.6
===============================  ======  ========  ========  =========  =========

Every group meets at both corners and in both modes. The crossings have no hold row, because
they are bounded by ``set_max_delay`` alone, and their setup is slack against that bound of
941 ps. The tightest figures are hold at FF: the inputs keep +5.7 ps (``eq_data[187]`` to
``u_feed_in.g_tile[1].g_data[0].held[61]``, the path on which the top's sign-off reads +5.8 ps),
the register paths +8.0 ps and the paths into the macros +13.3 ps (a feeder register to a
macro's ``wdata_in``).

Against release 1.1
-------------------

The same report on the release 1.1 layouts is ``top_signoff_9/timing_groups.txt``. The figures
that moved by more than a few ps:

=================================  ============  =============  =============
Group, check, corner               Release 1.1   Release 1.2    Cause
=================================  ============  =============  =============
from macros, hold, SS              198.8         146.1          early read
from macros, hold, FF              189.4         140.9          early read
inputs, setup, shift SS            6822.6        2794.7         ``scan_en``
outputs, setup, shift SS           7071.0        2794.7         ``scan_en``
status crossing, setup, SS         346.3         276.0          layout
=================================  ============  =============  =============

- The delay-line macro's read is now timed early at 0.684 of its typical view instead of 0.90
  (design review, B1), which takes (0.90 - 0.684) x 218 = 47.1 ps off every path from the macros.
  The rest of the change (5.6 ps at SS, 1.4 ps at FF) comes with the new layouts. Paths from the macros rest on the
  macro's typical-only view and are estimates.
- ``scan_en`` is timed as an input in the shift mode since this release, so it now heads the
  shift-mode input and output groups. Release 1.1 showed a register-port input and a tile's scan
  output there instead, with 6.8 ns and more of slack.
- The status crossing's worst path (``u_cdc.stat_hold[0]`` to ``u_cdc.stat_copy[0]``) lost 70 ps
  against its 941 ps bound in the new top layout, and still keeps 276 ps.

What stands out
---------------

The shift-mode rows of the input and output groups are one path: ``scan_en`` through tile 7's
scan output gate to the port ``scan_out[14]``, with +2794.7 ps at SS and +4312.8 ps at FF. It is
a path from an input port to an output port, so both groups hold it, and it is also the figure
that the flat check prints as ``scan_en setup`` (``flat_shift_slow.log``, worst ``scan_en``
setup endpoints, five ``scan_out`` ports). The tree to the scan enables has much more slack. We
read it in a session of the flat check's own setup (``scripts/timing_session.tcl`` with the shift
SDC, the hand-off SDC of the corner and sign-off's parasitics), with
``find_timing_paths -from [get_ports scan_en] -to [all_registers]`` and the same to the ``SE``
pins of the 807 ``ICG`` cells::

    scan_en setup to registers, SS   4938.7  u_tile7/g_lane[4].u_lane.u_first_rotator.i_low_ones$_DFF_P_/SE
    scan_en setup to gates, SS       4960.1  u_tile7/g_lane[4].u_lane.u_product_gate.u_icg/SE
    scan_en setup to registers, FF   6340.4  u_tile7/g_lane[4].u_lane.u_first_rotator.i_low_ones$_DFF_P_/SE
    scan_en setup to gates, FF       6358.9  u_tile7/g_lane[4].u_lane.u_product_gate.u_icg/SE
    scan_en hold to registers, FF    19.0    u_feed_in.g_tile[5].g_data[0].held[90]$_DFF_P_/SE
    scan_en hold to gates, FF        159.5   u_feed_in.g_tile[4].g_stage[0].u_gate.u_icg/SE

So the +2794.7 ps of the run of record's timing record (``top_signoff_10/timing.rst``) and of the
README belongs to the scan output ports, not to the scan flops and clock gates, which keep
+4938.7 ps at SS. The hold figure (+19.0 ps at FF) is a scan flop's ``SE`` pin, as recorded. It
also follows that the flat check's rule for ``scan_en`` is met by the paths to ``scan_out`` alone,
so a tree to the ``SE`` pins that lost its timing would not fail it while those paths stay timed.

The worst register-to-register setup in the shift mode (+189.8 ps at SS) is the settings
crossing from ``u_cdc.set_hold[29]`` to ``u_cdc.gain_digits[28]`` under its 941 ps bound, the
same path as the crossing row. The register group takes every path between registers, so it
holds the crossings too. In the functional mode its worst setup (+31.7 ps) is a tile path,
``u_tile7/first_base[1][2]`` to lane 4's ``first_phase[15]``, the path of the tile's sign-off.

Not checked
-----------

- The typical corner, which the report does not time.
- Hold on the crossings, which the constraints leave unchecked.
- The ``scan_en`` session above is a read of the same files, not a project check, and was run
  once at each corner.

Timing of the release layouts
=============================

Sign-off's slack check times each level with 5% OCV on extracted parasitics, in both modes at
SS, TT and FF; the top sees each tile through its timing view. Worst slacks from
``tile_signoff_10`` and ``top_signoff_10`` (commit 5557797), in ps:

=======  ======  =========  =========  =========  =========
Level    Mode    Setup SS   Hold SS    Setup FF   Hold FF
=======  ======  =========  =========  =========  =========
tile     func    31.7       11.6       446.6      9.0
tile     shift   4829.3     11.6       5431.7     9.0
top      func    41.4       28.8       324.0      5.8
top      shift   190.1      28.8       564.9      5.8
=======  ======  =========  =========  =========  =========

In the shift mode ``scan_en`` is now timed as an input, so the tile's worst shift setup is its
path to a clock gate's test enable (``scan_en`` to ``g_lane[4].u_lane.u_product_gate.u_icg/SE``)
and no longer a register path at 10 ns. The worst paths:

==================  ========  ================================================================
Level, check        Slack ps  Path
==================  ========  ================================================================
tile, setup SS      31.7      ``first_base[1][2]`` to ``g_lane[4]...first_phase[15]``
tile, hold FF       9.0       ``sym_data[33]`` (input) to ``symbol_data[33]``
top, setup SS       41.4      ``u_ffe.second_phase_high[3]`` to ``u_feed_phase.g_column[1].second_base_held[31]``
top, hold FF        5.8       ``eq_data[187]`` (input) to ``u_feed_in.g_tile[1].g_data[0].held[61]``
==================  ========  ================================================================

Flat timing of both levels (``make check-flat`` in the same run, the top's ports timed by the
hand-off SDC of each mode and corner): setup +31.7 ps and hold +28.8 ps at SS, hold +5.7 ps at
FF in the functional mode; in the shift mode ``scan_en`` keeps +2794.7 ps of setup at SS and
+19.0 ps of hold at FF. The setup figure is the path from ``scan_en`` to the port
``scan_out[14]``. The scan flops and clock gates of both levels keep +4938.7 ps, and the hold
figure is a scan flop's enable. ``make timing-groups`` ran later on the same layouts
(``timing_groups.txt`` beside this record, ``runs/timing_groups_1_2.rst``).

Paths that touch the delay-line macros rest on their typical-only timing view and are estimates;
their read is timed early at 0.684 of that view (design review, B1).

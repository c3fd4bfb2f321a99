Timing of the release layouts
=============================

Sign-off's slack check times each level with 5% OCV on extracted parasitics, in both modes at
SS, TT and FF; the top sees each tile through its timing view. Worst slacks from
``tile_signoff_9`` and ``top_signoff_9`` (commit d7de9ae), in ps:

=======  ======  =========  =========  =========  =========
Level    Mode    Setup SS   Hold SS    Setup FF   Hold FF
=======  ======  =========  =========  =========  =========
tile     func    30.0       24.3       363.6      9.5
tile     shift   7682.6     24.3       7833.0     9.5
top      func    46.0       32.2       314.1      6.4
top      shift   207.5      32.2       563.6      6.4
=======  ======  =========  =========  =========  =========

The worst path of each of sign-off's path groups (its ``timing/MODE/CORNER`` reports):

==================  =============  ========  ================================================================
Level, check        Group          Slack ps  Path
==================  =============  ========  ================================================================
tile, setup SS      ``clk``        30.0      ``second_base[1][0]`` to ``g_lane[5]...second_phase[15]``
tile, hold FF       ``clk``        9.5       ``out_data[95]`` to ``g_lane[8]...q_carry[6]`` (scan input)
top, setup SS       ``clk``        46.0      ``u_ffe.second_frequency_per_tile[3]`` to ``u_feed_phase.g_column[3].second_base_held[15]``
top, setup SS       ``reg_clk``    823.0     ``reg_addr[4]`` (input) to ``u_regs.reg_rdata[14]``
top, setup SS       path delay     207.5     ``u_reset_sync.u_reg_sync.q`` to ``u_cdc.u_reg_reset_sync.first_stage`` (reset crossing, 941 ps max delay)
top, hold FF        ``clk``        6.8       ``eq_data[62]`` (input) to ``u_feed_in.g_tile[0].g_data[0].held[62]``
top, hold FF        ``reg_clk``    6.4       ``scan_in[18]`` (input) to ``u_cdc.stat_age[1]`` (scan input)
==================  =============  ========  ================================================================

The tile's inputs now carry minimum delays taken from the top's layout (plan, Sizes and margins),
so its input registers took no hold buffers, and the top's hold check meets the hold
requirement that the tile's fast timing view gives at each tile input.

Flat timing of both levels, split into register, port, macro and crossing paths, is in
``timing_groups.txt`` beside this record (``make timing-groups``, the project's own report on
sign-off's netlists and parasitics, with the top's ports timed by the hand-off SDC of each mode
and corner). Its figures at the slow corner in functional mode: register to register +29.2 ps
setup and +32.2 ps hold, inputs +133.6 and +32.8, outputs +211.5 and +121.4, paths from the
macros +435.6 and +198.8, paths into them +402.4 and +100.3, and the crossings +346.3 (``clk``
to ``reg_clk``) and +207.4 ps against their 941 ps maximum delays. At FF the register
paths keep +7.9 ps of hold, the inputs +6.4 ps and the paths into the macros +15.7 ps. Every
group meets at both corners. Crossings carry no hold check, since they are timed by
``set_max_delay`` alone.

Paths that touch the delay-line macros rest on their typical-only timing view and are estimates.

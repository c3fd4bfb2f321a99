Timing of the release layouts
=============================

Sign-off's slack check times each level with 5% OCV on extracted parasitics, in both modes at
SS, TT and FF; the top sees each tile through its timing view. Worst slacks from
``tile_signoff_7`` and ``top_signoff_7`` (commit d6aa879), in ps:

=======  ======  =========  =========  =========  =========
Level    Mode    Setup SS   Hold SS    Setup FF   Hold FF
=======  ======  =========  =========  =========  =========
tile     func    35.9       35.4       364.6      11.5
tile     shift   7686.2     35.4       7834.8     11.5
top      func    30.3       27.4       283.4      5.5
top      shift   206.3      27.4       580.9      5.5
=======  ======  =========  =========  =========  =========

The worst path of each of sign-off's path groups (its ``timing/MODE/CORNER`` reports):

==================  =============  ========  ================================================================
Level, check        Group          Slack ps  Path
==================  =============  ========  ================================================================
tile, setup SS      ``clk``        35.9      ``second_base[0][1]`` to ``g_lane[3]...second_phase[14]``
tile, hold FF       ``clk``        11.5      ``ph1_freq[3]`` (input) to ``first_freq[1][3]``
top, setup SS       ``clk``        30.3      ``u_nco.phase_high[4]`` to ``u_feed_phase.g_column[3].first_base_held[31]``
top, setup SS       ``reg_clk``    831.8     ``reg_addr[0]`` (input) to ``u_regs.reg_rdata[0]``
top, setup SS       path delay     206.3     ``u_cdc.set_hold[26]`` to ``u_cdc.gain_digits[95]`` (crossing, 941 ps max delay)
top, hold FF        ``clk``        5.5       ``eq_data[122]`` (input) to ``u_feed_in.g_tile[0].g_data[0].held[122]``
top, hold FF        ``reg_clk``    21.3      ``scan_in[18]`` (input) to ``u_regs.reg_rdata[13]``
==================  =============  ========  ================================================================

Flat timing of both levels, split into register, port, macro and crossing paths, is in
``timing_groups.txt`` beside this record (``make timing-groups``, the project's own report on
sign-off's netlists and parasitics). Its figures at the slow corner in functional mode:
register to register +30.1 ps setup and +27.4 ps hold, inputs +131.1 and +39.9, outputs +174.0
and +116.7, paths from the macros +345.5 and +278.7, paths into them +359.3 and +87.1, and the
crossings +404.2 (``clk`` to ``reg_clk``) and +206.4 ps against their 941 ps and 4 ns maximum
delays. At FF the register paths keep +7.6 ps of hold and the paths into the macros +12.1 ps.

One group misses in flat timing: inputs at FF, -1.9 ps from ``eq_data[122]`` to
``u_feed_in.g_tile[0].g_data[0].held[122]``, the same path that sign-off times at +5.5 ps. The
flat session puts the input budget on a reference register whose early clock arrival is 269.4 ps,
11.4 ps before the one that the sign-off constraints resolve to (280.8 ps in the hand-off SDC at
FF); the miss stands open in ``signoff/pending`` (``flat_hold``). Crossings carry no hold check,
since they are timed by ``set_max_delay`` alone.

Paths that touch the delay-line macros rest on their typical-only timing view and are estimates.

Flat timing with the hand-off port delays
=========================================

The flat check (``make check-flat``) times both levels together at SS and FF on sign-off's
netlists and parasitics. It used to read the top's sign-off constraints whole, so each clock's
reference for the port delays was resolved over every register of both levels. At FF that put
the reference for ``clk`` on ``u_feed_in.g_tile[3].g_data[4].held[120]``, with an early arrival of
269.4 ps. That is 11.4 ps before the 280.8 ps of the hand-off SDC and 7.4 ps before sign-off's own
reference, and the bus inputs missed hold on the release layouts::

    FAIL flat fast: WNS 293.0 ps, TNS 0.0 ps, hold WNS -1.9 ps

Sign-off takes the mean over the top's own registers (interface, section Port timing), and the
chip will integrate with the hand-off SDC. The flat session now reads the constraints as before,
except that their port delays only record the ports they name. The port delays of the hand-off
SDC of the same corner (``build/handoff/cpr/cpr_func_slow.sdc`` and ``_fast.sdc``) are then
applied as written. The check fails when the two files name different ports, or when the
hand-off SDC's header gives another design or corner. ``check-flat`` depends on both hand-off
SDCs, and ``make signoff`` now builds and checks the views before the flat check.

Release layouts
---------------

We ran the check on the layouts of ``top_signoff_7`` and ``tile_signoff_7`` (commit d6aa879), with
sign-off's netlists and parasitics of that run and its hand-off SDCs. ``make check-flat`` took
49 s with 4 threads and rebuilt nothing::

    session: 4264 port delays on 2132 ports from build/handoff/cpr/cpr_func_fast.sdc
    PASS flat slow: WNS 30.1 ps, TNS 0.0 ps, hold WNS 27.4 ps
    PASS flat fast: WNS 278.5 ps, TNS 0.0 ps, hold WNS 7.6 ps

=======  =========================================  ================  ===============
Corner   Figure (ps)                                Constraints flat  Hand-off SDC
=======  =========================================  ================  ===============
SS       setup WNS                                  30.1              30.1
SS       hold WNS                                   27.4              27.4
FF       setup WNS                                  293.0             278.5
FF       hold WNS                                   -1.9              7.6
FF       hold, ``eq_data[122]`` to ``held[122]``    -1.9              9.5
=======  =========================================  ================  ===============

The worst paths with the hand-off SDC are these:

- SS setup, +30.1 ps: ``u_nco.phase_high[4]`` to ``u_feed_phase.g_column[3].first_base_held[31]``,
  as before.
- SS hold, +27.4 ps: ``u_cdc.gain_digits[5]`` to ``u_cdc.gain_digits[62]``, as before.
- FF setup, +278.5 ps: ``eq_valid`` to ``u_feed_in.valid[3]``. The max input delay is now the
  hand-off's 703.6 ps, 14.5 ps more than before.
- FF hold, +7.6 ps: ``u_feed_in.g_tile[4].g_data[4].held[67]`` to the scan input of
  ``u_feed_in.g_tile[4].g_data[5].held[67]``, a register path that had the same slack before.

The four input registers that missed before now have +9.5, +10.0, +10.8 and +10.8 ps
(``u_feed_in.g_tile[0].g_data[0].held[122]``, ``held[41]``, ``held[40]`` and
``u_feed_in.g_tile[5].g_data[0].held[99]``). The capture side of ``eq_data[122]`` is the same as in
sign-off's report (326.1 ps required).

The other scripts that share the timing session were run on the same layouts and keep the
figures of ``top_signoff_7``: ``make check-clock`` (516.4 and 370.4 ps insertion, 93.3 and
77.2 ps skew), ``make check-stages`` (the same table, worst setup 30.1 ps, worst hold 12.1 ps) and
``make timing-groups``. They still resolve the reference over both levels, so the input group of
``timing-groups`` still shows -1.9 ps of hold at FF.

A bad input
-----------

A copy of the FF hand-off SDC with every ``eq_`` minimum input delay lowered by 20 ps (1009 lines)
must fail, and does::

    mkdir -p build/checks/bad
    sed -E 's/^set_input_delay 280\.8 (-clock .* -min .*\{eq_)/set_input_delay 260.8 \1/' \
        build/handoff/cpr/cpr_func_fast.sdc > build/checks/bad/cpr_func_fast.sdc
    make check-flat CHECK_CORNERS=fast CHECK_FOLDER=build/checks/bad \
        flat_port_sdc=build/checks/bad/cpr_func_fast.sdc

    FAIL flat fast: WNS 278.5 ps, TNS 0.0 ps, hold WNS -10.5 ps

The same four registers head the list (-10.5, -10.0, -9.2 and -9.2 ps). ``make test-checks``
repeats this on a small netlist (``tests/cases/checks/flat_top.v``): the hand-off delays as
written pass, a minimum input delay lowered by 28.9 ps fails at -4.4 ps, a port left out of the
hand-off SDC fails, an SDC of the other corner fails, and a constraint delay 40 ps early is
replaced and does not show. On the scripts before this change, five of these six cases fail.

The hand-off SDC against sign-off
---------------------------------

The flat check now matches the hand-off SDC exactly, but the hand-off SDC does not match
sign-off's own reference. Sign-off's session picks other reference registers than the hand-off
session. Their arrivals come from sign-off's path reports, except for ``clk`` at SS, which no
reported path shows. That one was read in the flat session, which agrees with sign-off's reports
to 0.1 ps on the others. Against the numbers that the hand-off SDC writes, in ps:

===========  ======  ==========================================  =============  =============
Clock        Corner  Sign-off's reference register               Sign-off       Hand-off SDC
===========  ======  ==========================================  =============  =============
``clk``      SS      ``u_reduce.g_capture[2].held[1]``           398.6 / 459.9  403.2 / 466.2
``clk``      FF      ``u_feed_in.g_tile[1].g_data[3].held[67]``  276.8 / 318.7  280.8 / 323.6
``reg_clk``  SS      ``u_cdc.set_hold[49]``                      73.8 / 88.1    73.4 / 87.4
``reg_clk``  FF      ``u_cdc.set_hold[26]``                      48.0 / 56.2    47.2 / 55.1
===========  ======  ==========================================  =============  =============

Each cell gives the early and the late arrival. On ``clk`` the hand-off SDC is 4.0 to 6.3 ps late,
which favours input hold and output setup. This is why the flat check reads ``eq_data[122]`` at
+9.5 ps where sign-off reads +5.5 ps. The hand-off session resolves the reference while it reads
the constraints, before it reads any parasitics. With the parasitics read first, the same session
picks ``u_feed_in.g_tile[4].g_data[5].held[44]`` at FF and
``u_feed_phase.g_column[1].second_base_held[11]`` at SS. It also times with the router's
parasitics, whose mean arrival lies up to 4.7 ps below that of sign-off's extraction. The flat
check follows whatever the hand-off SDC writes, so a corrected SDC needs no change here.

Hand-off SDC on sign-off's parasitics
-------------------------------------

The hand-off SDC now reads sign-off's parasitics of its corner before and after the constraints
(``flow/integration_sdc.tcl``, ``flow/views.mk``), so that its references are chosen on the
arrivals that sign-off sees. Reading the router's parasitics first instead moved the FF reference
to 271.9 ps, 4.9 ps before sign-off's, since the router's parasitics are not sign-off's. On the
release 1.0 layouts the hand-off SDC then gives:

===========  ======  ==========================================  =============  =============
Clock        Corner  Hand-off SDC's reference register           Sign-off       Hand-off SDC
===========  ======  ==========================================  =============  =============
``clk``      SS      ``u_feed_in.g_tile[4].g_data[0].held[62]``  398.6 / 459.9  396.5 / 462.1
``clk``      FF      ``u_feed_in.g_tile[6].g_data[4].held[9]``   276.8 / 318.7  277.0 / 318.5
``reg_clk``  SS      ``u_cdc.set_hold[49]``                      73.8 / 88.1    73.8 / 88.1
===========  ======  ==========================================  =============  =============

The two sessions still pick different registers on ``clk``, among those nearest the mean, and
their arrivals differ by 0.2 ps at FF and 2.1 ps at SS. The hand-off SDC now needs the level's
sign-off run first, which ``make signoff`` gives it.

On the layouts of release 1.1 (``tile_signoff_8`` and ``top_signoff_8``, the same layouts as the
release runs) the flat check with these hand-off SDCs passed at both corners::

    PASS flat slow: WNS 29.2 ps, TNS 0.0 ps, hold WNS 32.2 ps
    PASS flat fast: WNS 314.0 ps, TNS 0.0 ps, hold WNS 6.4 ps

Not checked
-----------

- The typical corner and the shift mode, which the flat check does not time.
- Whether the release's hand-off SDCs are current. They were taken as built, and
  ``make check-flat`` rebuilt the SS one once, after it was moved aside, into an identical file.

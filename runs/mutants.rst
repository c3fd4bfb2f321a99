Surviving mutants after the closing pass
========================================

The mutation checks of ``tile_signoff_5`` and ``top_signoff_5`` passed their bars but left six
survivors in the general draw. Each was made by hand in a scratch copy of the RTL (tile
mutants in ``u_tile0`` only) and run through every bench run on the frozen RTL and on the
mutant. Two got new bench runs, and four change nothing at the ports.

New runs
--------

``reset_pulse`` holds ``rst_n`` low for exactly one ``clk`` edge in full traffic, checks the
entry and exit timing counted from E1 (so the check holds for any reset length), and reads
``ERROR`` and ``BLOCKS`` as zero afterwards. It kills tile survivor 5 (the lost reset of
``u_tile_sum.sum_valid``), whose spurious error valid sends a block out on ``dm_`` at X19 and
leaves ``ERROR`` at 0xfffffe12.

``stopped_copy`` stops ``clk`` while a settings copy is in the core's synchronizer, resets the
register domain with a ``FREQ_OFFSET`` write held to Y3, and restarts ``clk`` at Y3. The core
must keep the settings of the copy from before the stop. It kills top survivor 94
(``!settings_written`` stuck at 1 in ``u_cdc.copy_start``), which loads the reset values at Y3,
so 71 lanes differ from the model from output block 309 on.

A register reset with a held write alone did not kill 94, because the copy request cannot rise
at a write edge; the early load shows only when the core samples ``set_hold`` while the request
is low, which needs the stopped clock.

Survivors that change no port
-----------------------------

=========  ===================================================  ===========================================
Survivor   Mutant                                               Why no port differs
=========  ===================================================  ===========================================
tile 2     ``second_phase_valid`` of lane 1 stuck at 1          It only enables the clock gate of the lane's
                                                                second sine and cosine register, which the
                                                                rotator reads behind ``delayed_valid``, and
                                                                every block after a reset reloads it first
tile 25    write address bit 0 of ``delayed_valid`` inverted    Lane 8's copy keeps its value through reset
                                                                and can put one result on the tile's
                                                                ``out_data`` while ``out_valid`` is low; the
                                                                top's relay is gated by ``out_valid``
top 22     bit 5 of ``OFFSET + (first_negative << 6)`` stuck 1  ``OFFSET`` is 0xAC7F, so bits 0 to 5 are
                                                                ones in every cycle
top 31     ``u_tile4.out_valid`` stuck at 1                     Every lane clears its ``out_data`` while its
                                                                valid is low, and all nine flags are equal,
                                                                so the relay passes zeros
=========  ===================================================  ===========================================

Control survivors 96, 109 and 111 of the tile are the same cases as 25 and 2. The plan does not
specify the tile's ``out_data`` while ``out_valid`` is low, so no tile-port rule was added for
them.

Both whole runs on the new bench passed: ``tile_signoff_6`` caught 93% of the general draw and
85% of the control draw (survivors 2, 25, 96, 109 and 111, all above), and ``top_signoff_6``
93% and 100% (survivors 22 and 31). Excerpts are in ``tile_signoff_6/signoff.rpt`` and
``top_signoff_6/signoff.rpt``.

After the crossing change
-------------------------

The plan now states what a tile's ``out_data`` carries while ``out_valid`` is low (zero) and
what each lane's ten clock-gate enables follow (a tile input valid delayed by a stated number of
edges). Checks of both, bound into every tile and every lane, and a check of the two held sets
bound into the crossing, run with every bench run in ``make sim-bound``. Sign-off's bench may
not reach inside the design, so these checks stand outside it, and sign-off's mutant draw does
not see their kills. Each survivor below was made by hand in a scratch copy of the RTL and run
through ``make sim-bound``; the bench alone passes every run on each of them, and the bound
checks fail every run:

=========  =================================================  ==========================================================
Survivor   Mutant as made                                     First line of the bound check
=========  =================================================  ==========================================================
tile 2     lane 1 ``second_phase_valid`` stuck at 1           enable of the second sine and cosine gate 1, expected 0
tile 25    reset write of ``delayed_valid`` copy 2, address   enable of the second product gate x, expected 0
           bit 0 inverted
tile 96    lane 5 ``second_product_valid`` takes 1 outside    enable of the result gate 1, expected 0 from the tile's
           reset                                              inputs
tile 109   lane 8 ``second_product_valid`` resets to 1        enable of the result gate 1, expected 0 from the tile's
                                                              inputs
tile 111   lane 0 ``second_phase_valid`` stuck at 1           enable of the second sine and cosine gate 1, expected 0
top 31     ``u_tile4.out_valid`` stuck at 1                   out_valid 1, but dly_valid four edges earlier gives 0
=========  =================================================  ==========================================================

Top survivor 22 (bit 5 of ``OFFSET + (first_negative << 6)`` stuck at 1) is an equivalent mutant:
``OFFSET`` is 0xAC7F, so bits 0 to 5 of the sum are ones in every cycle and no input can change
any output. No test can kill it.

Top survivor 94 (``!settings_written`` stuck at 1 in ``u_cdc.copy_start``) was killed by
``stopped_copy`` on the frozen RTL. With the crossing change the register side keeps its request
through its own reset, so in that run no copy can start at the write's edge Y3; the bench alone
and with the bound checks passes every run on it. In ``top_signoff_7`` the same mutant is control
survivor 98. It stays a survivor: no run yet lands a write at the one edge at which an idle
handshake with a pending copy would start the next copy.

Mutant figures of the release runs: ``tile_signoff_7`` caught 93% of the general draw and 85% of
the control draw (survivors 2, 25, 96, 109 and 111, all above; bars 26 of 30 and 14 of 20), and
``top_signoff_7`` 97% and 95% (survivors 22 and control 98).

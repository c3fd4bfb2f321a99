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

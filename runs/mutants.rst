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
survivor 98, and a later step of ``stopped_copy`` kills it (Control survivor 98, below).

Mutant figures of the release runs: ``tile_signoff_7`` caught 93% of the general draw and 85% of
the control draw (survivors 2, 25, 96, 109 and 111, all above; bars 26 of 30 and 14 of 20), and
``top_signoff_7`` 97% and 95% (survivors 22 and control 98).

Control survivor 98
-------------------

The mutant (``!settings_written`` stuck at 1 in ``u_cdc.copy_start``) lets ``set_hold`` load at a
write's edge. ``set_req`` still rises one edge later, because the write branch has priority over
the copy start, and at that edge ``set_hold`` takes the written set as in the design. So the mutant
differs only in ``set_hold`` for one ``reg_clk`` period with ``set_req`` low, and the core reads
``set_hold`` only while its synchronized request is high and ``set_ack`` is low.

We worked out when the core can read it in that period:

- The request must have been high two ``clk`` edges before the core's capture and have fallen before
  the write's edge W, so ``clk`` must stop between those two edges.
- ``set_req`` falls only on an acknowledge seen by the register side, or in a register reset with
  the core seen in reset. ``set_ack`` clears only when the core sees the request low or in a core
  reset, so a core reset must clear ``set_ack`` after the register side has sampled it high.
- A copy starts only with the core seen running for two edges, which needs the core's crossing out of
  reset, that is after X5. The core takes a held request at X6 at the latest, so ``clk`` must stop
  between X5 and X6 and restart between W and W+1.

The new step in ``stopped_copy`` does exactly that (the bench already has twelve runs). It copies
``FREQ_OFFSET`` 0x100 and writes 0x240 while that copy is in flight. As the register side's first
synchronizer stage takes ``set_ack``, a one-edge core reset starts, so ``set_ack`` clears at E6 (X5)
while ``set_req`` is still high at X4 and X5. ``clk`` stops after X5. The request then falls on
the acknowledge already seen, and two ``reg_clk`` edges later the handshake is idle with a copy
pending. The bench writes 0x100 at that edge W, found from the model's copy start condition, and
restarts ``clk`` half a ``reg_clk`` period later. By the copy rules of the interface specification
(Settings copy) ``set_hold`` still holds the acknowledged copy at X6, so the core must run on 0x100
throughout. The mutant has loaded 0x240 at W, and the core runs on it from X6 until the next copy
lands. The bench checks that the model takes 0x100 at X6 and compares every output with the model.
The interface specification (Resets during a transfer) now states this case, because its two-edge
wait assumes that ``clk`` runs.

The mutant was made by hand in a scratch copy of ``cpr_cdc.sv`` and run through every bench run,
with the simulator alone and with the bound checks (``make sim-bound``):

=========================  ===========  ==================================================================
Bench                      Frozen RTL   Mutant 98
=========================  ===========  ==================================================================
``stopped_copy``           BENCH PASS   BENCH FAIL, first "clk edge 927 (output block 727): 71 lanes
                                        differ, lane 1 expected I -25 Q 43, got I -24 Q 44", then every
                                        block after it
``stopped_copy`` with the  BENCH PASS   BENCH FAIL, and the held-set check reports "set_hold changed ...
bound checks                            from 0x1000040000100 to 0x1000040000240 while the core could
                                        still take it"
the other eleven runs      BENCH PASS   BENCH PASS
=========================  ===========  ==================================================================

The step's own checks were each seen to fail once on a scratch copy of the bench. Stopping ``clk``
after X6 instead of X5 gives "clk did not stop before X6 with the acknowledged request in the
core's synchronizer" and "no copy became ready to start while clk was stopped before X6".
Restarting ``clk`` one ``reg_clk`` period later gives "after X6 the model holds FREQ_OFFSET 0x0100
with set_req 1, where it must have taken 0x0100 before the next copy".

The sign-off command's design and bench checks pass with the new step, with 5.1 s of RTL simulation
over the twelve runs. Its mutation check of the top, on the same draw, now catches mutant 98 in
``stopped_copy``:

==========  ====================  ==============================  =================================
Draw        ``top_signoff_7``     With the new step               Survivors
==========  ====================  ==============================  =================================
general     97%                   29 of 30 (96.7%), bar 26        22 (equivalent, above)
control     95% (survivor 98)     20 of 20 (100%), bar 14         none
==========  ====================  ==============================  =================================

The model needed no change. Gate-level runs and coverage were not repeated for the new step.

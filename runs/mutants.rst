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
``top_signoff_7`` 97% and 95% (survivors 22 and control 98). In the runs of release 1.1,
``tile_signoff_9`` caught 100% of both draws on the tile's own bench (below), and
``top_signoff_9`` 97% and 100%, with survivor 22 alone.

Tile bench at its own ports
---------------------------

Until now the tile's sign-off configuration ran the top's bench and judged the tile as
``cpr_tb.dut.u_tile0``, so a tile mutant that the top hides (a lane's ``out_data`` while
``out_valid`` is low, a gate enable that only matters when the phase and symbol valids come apart)
survived sign-off's draw, and only the bound checks of ``make sim-bound`` killed it. The tile now
has its own bench, ``tb/cpr_tile_tb.sv`` (top ``cpr_tile_tb``), named as the bench of
``designs/cpr_tile.json``, so sign-off's bench, coverage, gatesim and mutant checks of
``cpr_tile`` run it. The top's bench and the bound checks are unchanged.

The bench drives the tile's ports directly and checks, in every cycle once the tile's reset has
acted:

- ``err_valid`` and ``err_sum``, and ``out_valid`` and the ``out_data`` of each lane, against a
  tile reference
- ``out_data`` at zero while ``out_valid`` is low, and ``err_sum`` at zero while ``err_valid`` is
  low

In the reference each lane register loads when its enable from the plan's gate table (plan,
Valid flags and clock gates) is high and holds otherwise, so held values, drops at a reset and
valids in any order are followed. The arithmetic is the model's ``rotate`` and ``lane_error``.
Two pieces are the bench's own, because the model works on the whole block: the lane phase from
the tile's 16-bit base and frequency, and the 13-bit tile sum. The latencies are the plan's:
the first phase is sampled two edges before the symbols and the second two edges before the
delayed symbols, ``err_valid`` is ``sym_valid(7)`` and ``out_valid`` is ``dly_valid(4)``. A
valid output that rests on a lane register that no valid has loaded fails the run, so every
valid output is judged. ``scan_en`` is held low in every run while ``scan_in`` toggles.
``scan_out`` is not checked, because the stitched netlist drives it from its chains.

=================  ====================================================================================
Run                Stimulus
=================  ====================================================================================
``workload``       16QAM on a carrier, phases within 8 LSB of it, a block in every cycle, 4000 blocks,
                   and every output symbol must decide as the point sent
``gaps``           random symbols and phases, a block with chance 1, 1/2, 1/8 or 0 per cycle in bursts
                   of 20 to 80 cycles
``sparse_valid``   a block every 4th, then 9th, then 23rd cycle
``phase_step``     the workload's carrier with five steps of its phase (a quarter turn, a half turn and
                   others), the phases stepping with it
``freq_values``    bases and frequencies at the quadrant and table-index edges and at the 16-bit
                   extremes, so that the lane phase wraps
``core_reset``     resets of 2 to 20 edges in full traffic, then four resets with idle ports, each
                   followed by a valid on every port in the first one to four cycles after ``rst_n``
                   rises
``reset_pulse``    sixteen resets of one edge in full traffic
``ranges``         symbols at the axis extremes, and symbols whose I or Q sum before rounding ends in
                   exactly one half (4230 ties and 2418 saturated axes in the run)
``loose_valids``   the four valids drawn apart, each with chance 1/16 to 7/8, with resets of 1 to 4 edges
=================  ====================================================================================

The tile survivors of ``tile_signoff_7`` were made by hand in a scratch copy of the RTL and run
through all nine runs in the simulator. All nine pass on the RTL as it stands.

=========  ============================================  ==========================  ==================================================
Survivor   Mutant as made                                Runs that fail              First failure in ``reset_pulse``
=========  ============================================  ==========================  ==================================================
tile 2     lane 1 ``second_phase_valid`` stuck at 1      core_reset, reset_pulse,    lane 1 out_data I -47 Q -16, expected I -3 Q 49
                                                         loose_valids
tile 25    ``delayed_valid`` copy 2 not reset            core_reset, reset_pulse,    out_data 0xedb0... while out_valid is low (lane 8)
                                                         loose_valids
tile 96    lane 5 ``second_product_valid`` takes 1       all nine                    out_data while out_valid is low (lane 5)
           outside reset
tile 109   lane 8 ``second_product_valid`` resets to 1   all nine                    out_data while out_valid is low (lane 8)
tile 111   lane 0 ``second_phase_valid`` stuck at 1      core_reset, reset_pulse,    lane 0 out_data I -40 Q 35, expected I -34 Q -41
                                                         loose_valids
=========  ============================================  ==========================  ==================================================

Survivors 2 and 111 show only when a second phase is loaded at the edge at which the reset
clears ``second_phase_valid``, and the delayed symbols that follow the reset come without a new
second phase. In the top every block after a reset brings its own second phase first, but the
tile's ports allow the other order, and a one-edge reset in full traffic gives it.

The bench's own checks were each seen to fail once on a scratch copy of the bench: the decision
check with the phases negated against the carrier (30992 of 36000 symbols decided otherwise),
the ranges count with the tie count left out (0 ties), and the amount check with
``freq_values`` cut to 100 cycles. The check of unloaded registers failed in a first draft that
started traffic at X1, where the tile drops the first phase of the first block.

Sign-off's function checks of the tile on this bench are run ``so_fn`` (``--only
design,bench,coverage,mutants,gatesim``), on the release netlists (the 21,853 synthesized cells
of ``tile_signoff_7``):

::

    PASS  bench        12 of 12 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    all pass 100 % (at least 85), 30 of 30 caught (6 others proved equivalent, 1 set aside)
    control pass 100 % (at least 70), 20 of 20 caught (4 others proved equivalent)

=========================  ===============================  ===============================
Figure                     ``tile_signoff_7`` (top bench)   ``so_fn`` (tile bench)
=========================  ===============================  ===============================
Lines covered              (not recorded)                   155 of 155 (100%)
Branches covered           (not recorded)                   27 of 27 (100%)
General draw               93%, survivors 2 and 25          30 of 30 (100%)
Control draw               85%, survivors 96, 109, 111      20 of 20 (100%)
Gate-level runs            24 of 24                         18 of 18
Bench time, all runs       (not recorded)                   0.43 s
=========================  ===============================  ===============================

The same draw numbers name the same mutants in both runs, and ``so_fn`` caught all five, 2, 109
and 111 in ``loose_valids`` and 25 and 96 in ``phase_step``. A second draw (``--seed 2``, run
``so_mut_seed2``) also caught 30 of 30 and 20 of 20. The one mutant set aside in ``so_fn`` holds
the enable of lane 4's second phase gate at 1, so the register loads noise in idle cycles. The
second sine and cosine register reads it only in the cycle after a valid load, so no output can
change. Gatesim ran every run from three random starts and from all ones on both netlists.

The tile's power check now takes its activity from this bench's ``workload`` rather than from the
top's. On the release layout it gave 16.615 mW (run ``so_power``), against
15.414 mW from the top's workload. The other checks of a whole sign-off run were not rerun on the
new bench.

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

After the tile's area recovery
------------------------------

The recovered tile RTL draws new mutants at both levels (``tile_signoff_10``, ``top_signoff_10``,
commit 5557797). The tile's own bench caught every mutant of both draws: 30 of 30 in the general
draw (3 proved equivalent, 1 set aside by the command's rule) and 20 of 20 in the control draw
(4 proved equivalent). At the top the general draw caught 28 of 30 (93.3%, bar 85%) and the
control draw 20 of 20. The two survivors of the general draw change no port:

=========  ===================================================  ===========================================
Survivor   Mutant                                               Why no port differs
=========  ===================================================  ===========================================
top 22     bit 5 of ``OFFSET + (first_negative << 6)`` stuck 1  As before: bits 0 to 5 of ``OFFSET``
                                                                (0xAC7F) are ones in every cycle
top 30     ``u_tile4.out_valid`` stuck at 1                     The same case as survivor 31 of
                                                                ``top_signoff_6``. The tile clears
                                                                ``out_data`` while its lanes' valids are
                                                                low, so the relay of ``cpr_feed_out`` loads
                                                                zeros in every cycle that it would
                                                                otherwise hold, and ``dm_data`` carries
                                                                zeros there either way
=========  ===================================================  ===========================================

The benches are locked copies now, so no run was added for them. Neither survivor can be caught
at the top's ports.

The loop hold of release 1.3
----------------------------

The changed top's sign-off (``eco_signoff_1``, make signoff in a clean checkout of b99264c) draws
its mutants from the patched RTL (``build/eco/src``) and runs them against the patched bench. The
general draw caught 28 of 30 (93.3%, bar 85%; 2 proved equivalent) and the control draw 20 of 20
(6 proved equivalent). The draw reached the change: among the caught mutants are ``u_regs.hold``
stuck at 1 (control 115, caught by ``phase_step``), the case match of ``CONTROL`` stuck at 1
(control 92, caught by ``core_reset``), the register block's write enable and the crossing's
request and acknowledge logic. The two survivors are survivors 22 and 30 of release 1.2's top, in
the tile's unchanged RTL, and change no port for the reasons given in the table above. A run of the
same draw in the working build before the run of record gave the same survivors. No bench run was
added for them.

Release 1.5
-----------

The repaired crossing (``runs/release_1_5.rst``) leaves control survivor 98 with no effect that we
could find. The mutant still loads ``set_hold`` at a write's edge with ``set_req`` low, but the core
now takes a request only when it is out of reset at this edge and was at the edge before, with the
register block seen running at both, a request falls unanswered only within a joint reset, and a
core reset no longer clears ``set_ack`` while its synchronizer shows the request, so we found no
sequence that leaves a request in the core's synchronizer that the core can take in that period.
Made by hand in a scratch copy, the mutant passes all 12 runs with the bound checks. Its equivalence
was not proved. The ``stopped_copy`` step above now checks the repaired outcome of the same stimulus
(the core runs on the reset values from X6, no copy starts while ``clk`` is stopped, and the write
reaches the core after the restart).

The run of record (``top_signoff_14``) caught 28 of 30 of the general draw (93.3%) and 20 of 20 of
the control draw, with survivors 22 and 29 (``u_tile4.out_valid`` stuck at 1, survivor 30 of release
1.2's top and 31 before that, above, renumbered by the draw), the same as ``top_signoff_13`` in the
working build. Mutants of the repaired crossing that zero-delay simulation
cannot kill are listed in ``runs/release_1_5.rst``.

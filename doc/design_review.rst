Corbridge-CPR design review
===========================

The plan was reviewed against the statement of work before any design work,
by reviewers who had no part in it and were given only the requirements and
the plan. They worked concrete cases by hand and reported fourteen faults,
each with a failing case. Twelve changed the plan and two stand with a
reason. The last column names the test or run that covers each finding and
says where it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Item
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by (status)
   * - R1
     - high
     - At a 50 MHz offset (16.9 degrees a block) a read pointer trailing by 15 instead of 13 turns block n-2 by block n's phase, so corner symbols are decided wrongly
     - Read offset and phase delay derived from the stage table and stated in the plan (13 rows, 13 cycles)
     - Bench run ``freq_offset``, every lane against the model: passes, and fails on a read offset of 12 or 14 and on a feedforward tap one stage early
   * - R2
     - high
     - The feedforward estimator cancels the loop's correction, so no port shows the loop latency
     - ``KF`` register that can be zero; ``loop_cycles`` defined at the ports in blocks
     - Bench run ``phase_step``: ``FIGURE loop_cycles 14``, held to 16 by the locked goal
   * - R3
     - medium
     - The feedforward offset applied to the frequency turns lane k by (k+1) offsets
     - The offset goes to the phase only, and ``F2`` is the delayed ``F``
     - Bench run ``freq_offset``: passes, checking all 72 lanes
   * - R4
     - medium
     - With the symbol order unstated, a reversed order gives lane k an error of (63-2k) steps with zero mean
     - Symbol 0 (bits 13:0) is the earliest
     - Interface document; bench run ``freq_offset``: passes
   * - R5
     - medium
     - One phase input flop per bit feeds eight lanes, 22 to 33 sinks
     - Phase inputs registered once per four lanes, and one valid chain per lane
     - Fanout report (``make check-fanout``) on the routed levels of ``top_route_9``: passes; the tile's phase inputs and lane enables drive 14 sinks at most, and the top's phase broadcast 3; the top's ``loop_valid`` (41) and the NCO's valid (23) were copied after the first netlist, and the reduction's and loop filter's valid flags (82, 31 and 17 sinks in ``top_signoff_3``) after the first full pass, so the worst top-level flag now drives 13
   * - R6
     - high
     - Toggle-qualified settings survive a core reset only for an odd number of writes
     - Settings live on ``reg_clk``, and the whole set is copied after every write and after either domain leaves reset
     - Bench runs ``core_reset``, ``reg_reset`` and ``stopped_copy`` (a register reset while ``clk`` is stopped with a copy in flight): pass
   * - R7
     - high
     - The NCO advances on empty blocks, adding 64 times the frequency per gap
     - The NCO advances on valid blocks only, and the valid flag reaches it at cycle -4, two cycles before the tile phase registers
     - Bench run ``gaps``: passes
   * - R8
     - medium
     - A status read waits on a stopped ``clk`` and hangs the register master
     - Status is pushed into copies on ``reg_clk``, with the ``CORE_DOWN`` flag
     - Bench run ``status``: passes
   * - R9
     - medium
     - Reset entry latency unstated, so a bench that expects an asynchronous stop fails
     - Entry and exit stated in edges (E6, X6, R3, Y3)
     - Bench runs ``core_reset``, ``reg_reset`` and ``reset_pulse`` (a core reset of one edge): pass
   * - R10
     - high
     - (25 + 350 + 200) x 1.05 = 604 ps exceeds the 595 ps insertion target
     - Top 330 ps to the tile pins and tile 190 ps, 572 ps in all; strip registers on the spine tree
     - Flat insertion-delay and skew script (``make check-clock``) over both routed levels: see the README's targets table
   * - R11
     - medium
     - About 1,050 signals cross each column cut, and the spine gives 600 to 1,200 tracks
     - Row data on M6 over the tile rows, mesh vias on a fixed pitch, and the spine widened before freeze if needed
     - Top global-route congestion: at 36 um the spine ran short of tracks, so it was widened to 44 um (run ``top_place_1``); the routed top of ``top_route_9`` has no gcell edge short of tracks and 7.6% of the die over the adjusted capacity, worst at the spine's edges beside the macros (``runs/top_route_9``, report and picture), and routed with no violation, so the spine was kept at 44.01 um for the freeze
   * - R12
     - medium
     - Locking 2.5 mW on top of the kit's 5.7 mW counts about 8.2 mW a macro
     - Taken out of the lock; the top's configuration models exactly 2.5 mW a macro
     - Top IR run: the configuration charges each macro exactly 2.5 mW (a copy of its view without power, plus 2.5 mW); the first grid read 12.1% on VDD for another cause, the spine's row bands beside the macros (``top_signoff_3``); with the M8 rows split and the M5 straps at 2.7 um the run passes at 1.54% on VDD and 1.22% on VSS (``top_signoff_5``, ``runs/top_power_grid.rst``)
   * - R13
     - medium
     - The tile's M5 drop between mesh landings is counted at neither level
     - The tile's IR run is fed at the mesh landing points
     - Tile IR run fed at the mesh landings (``signoff/cpr_tile_power.toml``): 2.16% on the first mesh; 0.37% after the tile's straps were widened and the M8 rows placed to land at each tile's spine edge (run ``tile_signoff_4``); 0.24% at the 168 VDD and 154 VSS landings of the split rows (run ``tile_signoff_5``)
   * - R14
     - medium
     - The cell ceilings are loose and the lock has no clock goals
     - No change: the ceilings catch gross growth, and the clock targets are held by the flat script
     - README size table; flat clock script over both levels

Second review
-------------

A second reading of the plan against the requirements found three more
cases. Each held for the plan as first written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Item
     - Failing case
     - Fix or reason for none
     - Covered by (status)
   * - S1
     - If ``acc`` added the proportional term only when the upcoming block is valid, a stream with every fourth cycle valid would drop every ``P``, since the error of block s meets slot s+14, while the integrator still took every error
     - Already in the design: ``acc`` adds ``8*LANES*F`` on the upcoming block's valid and ``P*256`` on the valid that travels with its error (plan, Loop arithmetic), in the RTL and the model alike
     - Bench run ``sparse_valid`` (every fourth cycle valid, a frequency pull-in and a phase step): passes on the design, with ``ERROR`` settled within 150 valid blocks; it fails on a scratch copy that adds ``P`` on the upcoming block's valid (``FREQ`` ends at 15 and 71 against 512), which the random gaps of ``gaps`` also catch
   * - S2
     - A reset of the sender can reload a held set while the receiver takes it, so the core or the status copies take a mixture of two sets: a register reset while ``clk`` is stopped with a request in the core's synchronizer, and a short core reset during a push
     - A sender keeps its request and held set through its own reset until acknowledged, and drops it at once only when the receiver is seen in reset too (interface, Resets during a transfer); the scheme was reviewed before the RTL changed (C1 and C2 below)
     - Bench runs ``stopped_copy`` (a register reset with ``clk`` stopped and the copy request in the core's first synchronizer stage) and ``reset_pulse`` (a one-edge core reset with a push in flight), with the bound check on both held sets (``make sim-bound``): on the frozen RTL the check fails in both, ``set_hold`` changing from 0x1800060000240 to 0x1000040000000 and ``stat_hold`` 38 times; all pass on the fix. Also the crossing's unit bench (``make sim-cdc``)
   * - S3
     - With no stated reference for the 380 and 420 ps bus budgets, the block and the chip can each close timing on different clock edges
     - The interface states that every budget counts from the mean clock arrival at the top's registers and gives those latencies per corner for the chip's clock tree (interface, Port timing); the constraints already used that reference
     - Sign-off timing of ``top_signoff_6``, whose port budgets count from the mean arrival (port skew 14.8 ps)

Review of the crossing scheme
-----------------------------

The fix for S2 changes the crossing scheme, so it was reviewed before the RTL
followed, from the requirements, the plan and the interface alone. The review
drove the crossing unit through every step of a settings copy and of a status
push (before the request, in the sender, in each synchronizer flop, at the
capture, in each flop of the acknowledge's synchronizer, as the request
falls, as the acknowledge falls), with a register reset, a core reset or both,
each one edge, a few edges or many edges long, with both clocks running or
one stopped at that step, at eight phases between the clocks: 6480 runs.
The first form of the scheme met the interface's rules for the settings copy
in every run and failed two cases of the status push.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Item
     - Failing case
     - Fix or reason for none
     - Covered by (status)
   * - C1
     - A one-edge register reset at the capture, either acknowledge step or the fall of a push, with ``clk`` running: the reset clears ``stat_ack`` while the register side's synchronizer still shows the old request, the core sees the acknowledge low and starts a new push, and the register side takes ``stat_hold`` 1.3 ns after the core reloaded it; every later push then lands one phase early (medium: status copies can mix two pushes)
     - A receiver's reset never clears its acknowledge while its synchronizer shows the request, and a receiver takes a request only when it is out of reset at this edge and was at the edge before, with the sender seen running at this edge and the one before (interface, Resets during a transfer). This replaced the first fix, a 12-edge wait before a push, in release 1.5
     - Crossing unit bench (``make sim-cdc``): 342 of 6480 runs failed on the first form, all pass now
   * - C2
     - Both resets together for two ``reg_clk`` edges with both clocks running: the core drops ``stat_req`` inside its reset without an acknowledge, the register side's synchronizer has caught the request during its own short reset, and the first push after the resets reloads ``stat_hold`` 1.7 ns before the register side takes the old request (medium)
     - A request falls unanswered only after a joint reset of 16 ``clk`` edges (15.1 ns), longer than the register side's view of the core's reset can lag, so the core keeps ``stat_req`` through this reset and the register side takes nothing until it has seen the core running at two edges (interface, Resets during a transfer). This replaced the first fix, the wait of C1, in release 1.5
     - Crossing unit bench (``make sim-cdc``), both-domain cases of medium length: fail on the first form, pass now


Tile input budgets and the top's core inset
-------------------------------------------

Release 1.1 took the tile's input minimum delays from the top's layout and
stopped the top's core one row short of the die at the north and south
edges. Both were reviewed from the requirements, the plan and the
interface's port timing alone, with the kit's Liberty for the two figures
that the plan takes from it. The review recomputed each budget and worked
the corners, both modes, scan, a new top layout and the die edge through
them. It found one medium and two low faults. None affects the layouts of
release 1.1, whose figures are given below. B1 and B2 are fixed in the
constraints and in the derivation; the tile's ``dly_data`` budget itself is
derived again on the next top layout.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Item
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by (status)
   * - B1
     - medium
     - The 39 ps taken off the ``dly_data`` budget for the macro's typical-only view is seen by no check: the top's hold repair, its sign-off and the flat check all time the macro's read at 0.90 of typical (196.2 ps). A later top layout with +20 ps of hold at a tile's ``dly_data`` pin passes every check, yet with the macro read at the kit's fast ratio it would miss by about 19 ps
     - The top's constraints of both modes time the macro's read early at 0.684 of typical, the kit's fast ratio with the early derate, at every corner, with the reason beside it. The layout flow reads the same file, so the top's hold repair sees the fast read too. The read is the macro's only delay arc and lies on no clock path, so setup does not change
     - Sign-off's hold check, seen to fail once: the release 1.1 top timed with a tile fast view whose ``dly_data`` hold requirement is raised by 165 ps passes ``hold/func/FF`` with the read at 0.90 (those paths at +24.9 ps) and fails with it at 0.684 (-22.2 ps, ``u_delay_line.g_macro[12].u_sram.u_macro/rdata_out[4]`` to ``u_tile3/dly_data[16]``, 585 of 24207 endpoints), with every setup item equal in both runs. With the tile's own fast view the worst macro-to-tile hold at FF falls from +189.9 to +142.8 ps on the release 1.1 top, which the top's flow relaid unchanged under the new constraints. Fixed
   * - B2
     - low
     - The 39 ps compares the derated view (0.90) with the kit's nominal fast ratio (0.72); with the early derate on both sides the gap is (0.90 - 0.684) x 218 = 47.1 ps, and the budget would round to 135 ps, not 145 ps
     - The term is dropped. ``make tile-arrivals`` times the top with its own constraints, so the ``dly_data`` arrival already counts the read at 0.684, and it prints the ratio that the read took; the budget is that arrival less the 15 ps margin (plan, Sizes and margins)
     - ``make tile-arrivals`` on the release 1.1 top: earliest ``dly_data`` arrival 149.3 ps, with the read at 149.1 ps, 0.684 of 218.0 ps, which gives 130 ps. The constraints keep 145 ps until the budgets are derived again on the next top layout. Derivation fixed, budget open
   * - B3
     - low
     - The plan said that the grid and its M9 pins end at the core and also 0.26 um inside the die; the M9 stripes and pins in fact run 9 nm past the core, to 0.261 um inside the die
     - The plan states the pin ends as the layout has them
     - ``make views``: the top's GDS at the abstract's outline; plan corrected


Tile area recovery
------------------

Release 1.2 recovered cell area in the tile's RTL after freeze (plan, RTL
freeze). The changed plan was reviewed from the requirements and the plan,
with the RTL of the changed units and the reference model read against it.
The review settled the arithmetic by machine: the old and new sine and
cosine tables and rotators ran side by side against the model's functions
for all 512 table phases and all 16,384 symbols, and the two rotators with
their register stages flattened were compared over every sign and magnitude
of both table values and every symbol (2^32 points); neither found a
mismatch, and each caught a broken copy of the new RTL. A k-induction proof
showed the detector's two registers equal to the old ones with both clock
gates free. It found no fault in the arithmetic, one medium fault in what
had been run, and five low faults in the plan's text.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Item
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by (status)
   * - A1
     - medium
     - No layout of the top or whole sign-off had run on the changed tile, yet the records still gave release 1.1's figures: the stage table's cycle 3 and 4 paths end on detector registers that no longer exist, and the clock, power, IR and flat figures count the old netlist
     - Run ``make signoff`` at both levels on the changed RTL, and take every figure from it
     - ``make signoff`` in a clean checkout (``runs/release_1_2.rst``): stage table, flat check, clock report, bench on RTL and both netlists, mutants, equivalence. Fixed
   * - A2
     - low
     - The plan called ``s`` and ``c`` 9-bit two's complement, while the registers hold sign and magnitude: at phase 0x8100 the plan gives 0x1FA and the register holds 0x106, and at 0x8000 the register holds 0x100, a negative zero
     - The plan states the register format, the negative zero and where the sign is applied
     - Plan, Arithmetic; the benches run every quadrant, including the negative zeros. Fixed
   * - A3
     - low
     - The pipeline table listed the detector products as registers at cycle 3, where only their difference is registered
     - Row reworded
     - Plan, Pipeline. Fixed
   * - A4
     - low
     - The plan, the README, the pending list and the integration notes still gave the routed tile at 60.4% and the geometry check's old range, and the plan gave 57.7% and 57.9% for the same netlist
     - Every figure is taken from the run of record and names it. 57.7% counts the synthesized cells that the layout keeps, 57.9% every synthesized cell
     - ``make check-geometry`` in the run of record; ``runs/tile_area.rst``. Fixed
   * - A5
     - low
     - The plan asks each RTL change after freeze to name its reason in its commit, and the three area commits give only their gain
     - History is not rewritten; the plan's RTL freeze section names the reason (the tile's utilization) and the three commits
     - Plan, RTL freeze. Fixed in the record
   * - A6
     - low
     - The plan called the die 2:1 in one place and 2.0006:1 in another, and gave no reason for the east strip being 0.108 um narrower than the west
     - The plan states 2:1 within 0.03% and why: the width is rounded to the 0.432 um step of tiles and macros, and the east strip takes the rest
     - ``make check-geometry`` holds the frozen outline. Fixed

Loop hold
---------

Release 1.3 adds the loop hold as an engineering change (plan, Loop hold).
The specification, the plan's section on the change and its RTL patch were
reviewed from the requirements, hunting faults at mode changes, resets and
crossings. The review swept all 65,536 values of ``E`` through the patched
copy logic and loop filter for seven gain and hold settings and found the
held products exactly zero, as with a zero error, with ``O`` unchanged. It
compared a held run with a run whose products were forced to a zero error
from the same edge, cycle by cycle over 919 cycles, and found them equal. It
found no fault in the arithmetic, and six faults in what the specification
promised and what the tests could see.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Item
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by (status)
   * - H1
     - medium
     - With ``HOLD`` at 0, a write of 0 to ``CONTROL`` started a settings copy, so ``SYNC`` fell where release 1.2 ignored the write, and a pending gain copy could start one edge later
     - A ``CONTROL`` write starts a copy only when it changes ``HOLD``; the specification says so
     - Bench run ``hold_copies`` (a write of 0 keeps ``SYNC`` high and delays no pending copy; seen to fail on the first patch). Fixed
   * - H2
     - medium
     - A ``HOLD`` write whose copy was in flight at the core's reset was taken at X6, so the core held the loop from X6, where the specification said it ran unheld until a later copy
     - The specification states the case of a copy in flight at E6
     - Bench run ``hold_core_reset`` (copy in flight at E6, taken at X6; seen to fail on a copy that drops the request). Fixed
   * - H3
     - high
     - Nothing tested the hold: a patch with the hold removed passed every bench run, and the bound held-set check and the crossing bench cut ``set_hold`` and ``stat_hold`` at release 1.2's widths, so a crossing fault on the new bits passed too
     - The model and bench patches add the hold and five bench runs; the crossing bench and the bound check take the new widths with ``HOLD`` varied, in the change's copy
     - Bench runs ``hold_traffic``, ``hold_copies``, ``hold_reg_reset``, ``hold_core_reset``, ``hold_both_reset``; crossing bench 6,480 cases (each seen to fail on a broken copy of the patch). Fixed
   * - H4
     - low
     - ``SYNC`` at 1 did not mean that ``HELD`` was current: in 17 of 48 writes the first read with ``SYNC`` high showed the old hold
     - The specification tells firmware to read ``STATUS`` until ``HELD`` equals ``HOLD``
     - Specification text (interface, Loop hold). Fixed in the text; no RTL change
   * - H5
     - low
     - The scan chains gain the new flops, so "every port behaves as release 1.2" was false in the shift mode, and the chain table of the integration notes no longer held
     - The claim is narrowed to the functional ports, and the chain table comes from the change's layout
     - Scan shift through every chain on the change's layout. Fixed
   * - H6
     - low
     - A ``HOLD`` write at R1 is applied and lasts through the register reset; one at R2 is never applied; the specification gave both one outcome
     - The specification gives each edge its outcome
     - Bench run ``hold_reg_reset`` (writes at R1 and at R2). Fixed

Top area recovery
-----------------

Release 1.4 lays the top out again from its unchanged RTL with the hold
buffers removed at their causes (plan, Clocks and resets, Planned skew;
Test, Chain order; Sizes and margins, Cell goals). The clock and scan plan
and its flow were reviewed from the requirements and the plan before the
layout of record, hunting faults across corners, modes, the port-register
window and the skew budget. The review timed two trial layouts in one
session a corner on its own extraction, and ran the project's clock and
tile-arrival scripts on them and on release 1.2's top, whose recorded
figures they reproduced within 0.5 ps. It found no fault in the
port-register window (the ``eq_`` registers 21.7 ps ahead of the mean at
SS at worst, against 47.05 ps), in the reference register of the port
budgets, in the macros' write timing, in the delay-cell port buffers (setup
from ``eq_`` +88.3 ps at SS) or in the shift mode's hold, and seven faults
in the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Item
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by (status)
   * - T1
     - high
     - The skew mover offered every net of the tree, gated ones too, so ``u_feed_in.valid[0]`` and ``valid[1]``, which run free, were hung under stage gates of tiles 0 and 4, whose enables follow them. Once both are low, columns 0 and 1 never take a valid block again. The routed top was not equivalent to the RTL, and scan shift hid it
     - A sink moves only to a net with the same clock root and the same gates above it, and the stage compares every clock sink's root and gates before and after the moves and stops on any difference
     - The clock-tree stage's comparison, seen to stop a run whose mover ignored the gates (9 sinks, the macros' write clocks among them, ``top_cts_10``); sign-off's equivalence and register-level checks and ``make lec-top-final`` on the layout of record (``top_signoff_12``). Fixed
   * - T2
     - high
     - Skew over both levels reached 99.2 ps at SS against 100 ps: the macros, moved whole, lay 22 to 62 ps ahead of the mean, and four moved gates loaded a leaf net and made its register 10 ps later. The check's comments said macros were left out, but the register file's view is no macro to the timer, so they counted
     - Only the write clock, which the write's hold needs, is moved; each macro's read clock keeps a buffer of its own on its leaf. The stage stops if the top's clock pins spread over more than 100 ps after the moves. The macros count toward the budget, as the specification's every register reads, and the check says so
     - ``make check-clock`` on the layout of record, 65.5 ps at SS and 46.9 ps at FF over 27,801 registers and the macros' pins (``top_signoff_12``); the stage's spread (42.7 ps on placement estimates, ``top_cts_9``). Fixed
   * - T3
     - medium
     - With the read clock moved too, the earliest ``dly_data`` arrived 119 to 120 ps after the tile's mean clock, under the tile's 135 ps minimum budget, although hold into the tiles kept +104 ps
     - The read clock stays on its leaf (T2)
     - ``make tile-arrivals`` on the layout of record: earliest ``dly_data`` 145.2 ps against the 135 ps budget (``top_signoff_12``). Fixed
   * - T4
     - medium
     - With hold repair padding only the ends under the margin, the routing gate had been eased to -5 ps, which let ends that setup binds through, and nothing checked hold after the repair on extracted wires
     - The gate is back at 0; global route's hold repair repeats after each incremental route while either corner is under the margin; the stage stops if hold is missed after the repair on extracted wires
     - The route stage of the layout of record, which passed its gate and its stop (``top_signoff_12``: hold +0.4 ps at FF in sign-off, the least margin of the release; ``runs/release_1_4.rst``). Fixed
   * - T5
     - low
     - Hops chosen on placement estimates moved after routing: 13 to 14 hops step more than 12 ps to a later leaf (worst 27.1 ps) and rely on hold buffers. The hops that keep a synchronizer's stages together skip the allowance, and chains 16 and 17 end 214 and 386 um from their output gates
     - None in this release. The late hops take hold buffers, which are counted (scan paths, ``runs/top_cells.rst``), and shift-mode hold is met; the chain ends are timed in the shift mode's 10 ns
     - Sign-off's shift-mode hold; scan shift through every chain. Open
   * - T6
     - low
     - Moved gates broke the flow's own 70 ps clock slew aim: a stage-0 gate hung 68 um from its new driver read 84.9 ps at SS. Sign-off judges register clock pins only, so it passed
     - The reach is cut from 80 to 40 um
     - The clock-tree stage's slew report. Fixed in the reach; the slews of moved gates are not checked by a stop
   * - T7
     - low
     - The interface's mean clock arrivals for the chip's tree are release 1.2's, about 20 ps later than the new top's, and the tools notes did not name the new hooks
     - Both are updated from the layout of record (``top_signoff_12``)
     - ``make views`` on the layout of record: the interface gives release 1.4's mean arrivals beside release 1.2's, and the tools notes name the new hooks. Fixed

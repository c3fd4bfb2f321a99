Release 1.5
===========

Release 1.5 repairs the crossing between ``clk`` and ``reg_clk`` and lays the top out again with
the flow of release 1.4. The loop hold of release 1.3 is laid onto the new top with the same
patches, rebased onto the repaired sources. The tile, its RTL, the outline, the pins and the limits
are release 1.2's; the tile's final DEF is identical
(``e870fc17206b999b8ddb1007a47b492748f92b75a9b20a6fb07378791c3b1ae7``).

Cause and fix
-------------

A receiver's reset cleared its acknowledge, but its request synchronizer has no reset and could
still show a request that the sender had already dropped on the acknowledge from before the reset.
The receiver then answered that dead request: the core loaded ``set_hold`` again at X6, or the
register side landed an old push, and the sender took the acknowledge for its next transfer. The
waits that should have kept the sender back counted the sender's own clock, so a stopped receiver
clock defeated them, and the register side never saw a core reset of one ``clk`` cycle. Seen on
release 1.2's crossing, with ``clk`` at 941 ps and ``reg_clk`` at 4 ns:

- a settings write lost while ``SYNC`` read 1 (the core kept ``0xc141`` where ``0x0edb`` was
  written);
- ``set_hold`` reloaded 1 ps before the core's capture at X6;
- the status push running with two requests for good, a push every 2.00 cycles;
- 6 to 9 of 192 one-edge register resets with ``clk`` stopped reloading ``stat_hold`` under the
  register side's capture.

The repair (``rtl/cpr_cdc.sv``; interface, Resets during a transfer):

- A receiver's reset lets its acknowledge fall only once its synchronizer shows the request low,
  and never raises it. A sender's reset keeps its request until it is acknowledged.
- A receiver takes a request only when it was out of reset at this edge and the one before, and has
  seen the sender running at both. At the first two edges after its clock restarts it acts on what
  its synchronizers sampled before the stop, which is safe because a request falls unanswered only
  within a joint reset.
- A request falls unanswered only after a joint reset of 4 edges of ``reg_clk`` (16 ns) or 16 of
  ``clk`` (15.1 ns), longer than three periods of the other clock. This brings both handshakes to
  idle at power-up.
- The 12-edge wait of the status push is gone. A copy is taken from X7 and a push lands from Y4.

The variants were first compared on a small model of one handshake, not kept in the tree, with
random clock stops, samples that may resolve one edge either way and resets of every length (600 to
3,000 random runs a variant). Every variant that cleared or forced an acknowledge in reset, or
dropped a request at once on a stale view of the other reset, still took a dead request or a
changing held set. The variant above took none in 9,000 runs.

Tests
-----

The crossing's unit bench (``make sim-cdc``) gained the four failing cases, clocks stopped after
each reset ends (``reg_clk`` after Y2 to Y4, ``clk`` after X5 to X7, stops of 2.5, 13 and 45 ns,
either reset and both), a sweep of one reset starting just after the other ends, and rules for
``SYNC`` and the push rate. It runs the bound check of the held sets, which now also flags an
acknowledge raised for a fallen request and checks each capture against the sample it acted on.

=====================  ======  ==========================  ==========================
Test                   Cases   Release 1.2's crossing      Repaired crossing
=====================  ======  ==========================  ==========================
reset (existing)       6,480   2,816 fail                  0 fail
lost-write             112     87 fail                     0 fail
hold-reload            128     128 fail                    0 fail
doubled-push           36      12 fail                     0 fail
short-reg-reset        192     96 fail                     0 fail
stop-after-reset       6,480   1,638 fail                  0 fail
reset-handover         480     372 fail                    0 fail
=====================  ======  ==========================  ==========================

On the old crossing the bound check counted 3,537 held-set changes under a capture and 1,258
acknowledges for a fallen request. Left to their old expectations, where those encode the old
timing (a copy taken at X6, the 12-edge push wait), the new tests still fail on the old crossing:
lost-write 51, hold-reload 108, doubled-push 12, short-reg-reset 40, stop-after-reset 552. The first
push that the core starts after X6 lands at most 10 cycles of ``reg_clk`` after X6 (about 2,600
core resets at every phase of a push), which the interface now gives and both benches check.

The reference model and the top bench follow the repaired timing. All 12 runs pass with the bound
checks (``make sim-bound``), and 11 of 12 fail on the old crossing. The loop hold's copy of the
benches follows too (``eco/bench.patch``): its unit bench passes all 13,908 cases, its top bench
all 12 runs with the bound checks, and the changed checks fail on the sources before the repair.

Layouts
-------

==========================  ==================  ==================  ==========================
Figure                      Release 1.4 top     Release 1.5 top     Run
                            (working build)
==========================  ==================  ==================  ==========================
Sign-off                    PASS, 29 checks     PASS, 30 checks     ``top_signoff_14``
Own cells (placed cells)    37,047              36,927              ``make check-cell-classes``
Hold buffers                1,137               772                 same
Cell area                   6,198.0 um2         6,153.6 um2         ``top_signoff_14``
Wire length                 998,568 um          980,202 um          same
Power (tiles by their run)  221.0 mW            219.9 mW            same
Setup, SS, func             +37.2 ps            +48.0 ps            same
Hold, FF, both modes        +0.4 ps             +5.4 ps             same
Clock insertion, SS, FF     500.6, 350.5 ps     470.3, 329.5 ps     ``make check-clock``
Skew over both levels       65.5, 46.9 ps       50.9, 40.4 ps       same
Static IR drop, VDD, VSS    1.36%, 1.23%        1.57%, 1.23%        ``top_signoff_14``
Flops of the top's chains   28,012              28,031              ``make scan-shift-top``
==========================  ==================  ==================  ==========================

The repair adds 23 flops to ``cpr_cdc`` and removes 4, so chains 16, 17 and 18 hold 4,980, 4,979
and 232 flops. Hold buffers by group: input registers of the ``eq_`` bus 340, scan paths 218,
macro pins 62, other 152. The worst hold at FF is now a scan path between two feeder registers
(+5.4 ps), so the ``eq_`` port hold that was release 1.4's least margin (+0.4 ps) no longer
leads.

The loop hold on the new top (``eco_signoff_4``): 582 cells added, 345 removed, none resized or
moved, 2,712 nets routed again, every frozen item of the start unchanged, 37,164 own cells,
220.0 mW, setup +46.9 ps and hold +4.2 ps. The patch holds 453 cells (release 1.4: 435), since the
cones of the changed digit flops hold the take of ``set_core``. The top bench of the unchanged
design passes on the changed top (``eco_locked_4``).

Sign-off runs
-------------

In the working build the tile, the top and the changed top gave SIGNOFF PASS (``tile_signoff_13``,
``top_signoff_13``, ``eco_signoff_3``, figures recorded). The run of record is ``make signoff`` in a
clean checkout of commit a0d9fba with an empty build folder, then ``signoff run --release`` on all
three in the same build, then ``make lec-top-final`` and ``make lec-eco-final`` there. ``make
signoff`` gave SIGNOFF PASS at the tile (``tile_signoff_14``, 28 checks), the top
(``top_signoff_14``, 30) and the changed top (``eco_signoff_4``, 31), the top bench of the
unchanged design passed on the changed top (``eco_locked_4``, bench 16 of 16, gatesim 24 of 24),
and all 57 project checks passed, in 66 minutes. The final DEFs of all three are identical to the
working build's. ``signoff run --release`` gave SIGNOFF PASS at all three (``tile_release_5``,
``top_release_6``, ``eco_release_2``), both equivalence runs were equivalent and ``make
timing-groups`` passed. The figures are above and in ``runs/runs.csv``. The test command passed
in a fresh clone of 99f2ccd with an empty home folder, 15 of 15 steps in 10 minutes
(``ci_trial_1_5``).

What failed or went unchecked
-----------------------------

- The four-state bench of the top holds the core reset for 8 edges of ``clk``, shorter than the
  power-up rule, and reads no status. It passes, but the crossing's request and acknowledge flops
  stay unknown in it. The change's copy of that bench follows the power-up rule and reads ``HELD``
  after a push; there every handshake leaves the unknown state.
- At exactly the power-up minimum, released together, a zero-delay four-state simulation of the RTL
  can leave ``set_ack`` unknown in 5 of 7 phases of ``clk``; with 9 cycles of ``reg_clk`` every
  phase is clean. Two-valued simulation and silicon are not affected, since the handshake settles
  from any start.
- Mutants that zero-delay simulation cannot kill: dropping the held samples of the other side's
  reset (the hazard is two synchronizers resolving one change an edge apart), a joint-reset wait of
  one ``reg_clk`` edge (harmless at this clock ratio), and a copy or push started while the other
  side is seen in reset (it only moves timing). Release 1.2's control survivor 98 passes every
  run: we found no sequence in which the early reload that it causes is captured, but did not
  prove it equivalent (``runs/mutants.rst``). Dropping the core's own
  held reset sample from the take passes the top bench but not the unit bench.
- The bound check's acknowledge rule does not catch an acknowledge that falls under a live request
  (one variant of the lost write); the unit bench's settings and ``SYNC`` rules catch it.
- The unit bench's reset sweep lowers the core's internal reset while ``clk`` is stopped, which the
  real reset pipeline cannot do.
- In the change's copy, lost-write carries ``HOLD`` at 0 only; the other new tests carry it.
- The tile was not laid out again; its scan shift and four-state checks now read its final
  database.

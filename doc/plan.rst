Corbridge-CPR plan
==================

Corbridge-CPR is the decision-directed carrier phase recovery block of a 400G
coherent-lite DSP, hardened in ASAP7 at 1.0625 GHz (941 ps). It takes
8 x ``LANES`` equalized 16QAM symbols per cycle, turns each by a recovered
phase, and hands them to the demapper. Eight copies of one hardened tile
(``cpr_tile``, instances ``u_tile0`` to ``u_tile7``) do the per-lane work.
The top level (``cpr``) holds the input and output registers, a delay line of
sixteen ``fakeregfile_64x64`` macros, the reduction of the tiles' errors,
the loop filter, the NCO, the feedforward estimator and the register block.
The ports and registers are specified in the interface document
(Corbridge-CPR interface). This plan fixes the arithmetic, the pipeline, the
floorplan, the clocks and the margins.

``LANES`` is 9, so the block carries 72 symbols per cycle (76.5 GBd). The
choice is derived under Sizes and margins.

Units
-----

Top level (``cpr``):

- ``cpr_feed_in``: input registers on the west edge and the feeder pipeline
  that carries each tile's symbols to the tile and to its delay-line macros.
  ``eq_valid`` is sent ahead to the NCO.
- ``cpr_delay_line``: write and read pointers and sixteen
  ``cpr_sram_64x64`` wrappers; one 1008-bit row is written and one read
  every cycle.
- ``cpr_reduce``: capture registers for the eight tile error sums and their
  sum ``E``.
- ``cpr_loop_filter``: proportional and integral products and the
  integrator ``I``.
- ``cpr_nco``: the frequency ``F``, the phase accumulator ``acc`` and the
  first set of per-tile base phases.
- ``cpr_ffe``: the feedforward offset, the delayed phase and frequency, and
  the second set of per-tile base phases.
- ``cpr_feed_phase``: the broadcast registers of both phase sets, one copy
  per tile.
- ``cpr_feed_out``: output registers on the east edge.
- ``cpr_regs``, ``cpr_cdc``: the register block on ``reg_clk`` and the
  settings copy and status push.
- ``cpr_reset_sync``: the reset synchronizers and the reset pipeline.
- Wrappers: ``cpr_sram_64x64``, ``cpr_clock_gate`` (ASAP7 ICG, test enable
  on ``scan_en``) and ``cpr_sync`` (two flops).

Tile (``cpr_tile``): input registers on the spine edge, ``LANES`` copies of
``cpr_lane``, the error sum ``cpr_tile_sum`` and output registers. Each lane
holds ``cpr_lane_phase``, two ``cpr_sincos``, two ``cpr_rotator``,
``cpr_slicer`` and ``cpr_phase_detector``. Lane ``j`` of tile ``t`` serves
symbol ``k = LANES*t + j``. The tile carries no index of its own: the top
computes each tile's base phases.

Fanout. The top sends each tile its own copy of both phase sets, and the
tile registers each set once for every four lanes. Each lane carries its own
valid flags, which enable its clock gates. So no flop of the phase broadcast
or of the lane enables drives more than 16 sinks.

The copies were decided from the placed layout. ``make check-fanout``
counts every sink of each such flop through the buffers that repair added.
On the first whole layout (``top_signoff_3``) it found four of the top's
valid flags over 16: the reduction's capture valid (82 sinks), the loop
filter's step valid (31), its valid for the NCO's step (17) and the NCO's
block valid (16). Each was split in the RTL by the groups that its loads
form in the floorplan (commit 0a3253c): the capture valid into one flag for
the error valid and eight byte copies, the step valid into four copies, the
NCO's step valid into two and its block valid into three. In the release
layout the worst is 13 sinks at the top and 12 in the tile
(``runs/top_signoff_10/fanout.rst``).

Loop arithmetic
---------------

Every width is fixed here, and the reference model follows it bit for bit.
All phases are in turns: a 16-bit phase is 2^-16 turn per LSB and a 24-bit
one 2^-24 turn per LSB, both wrapping. ``>>>`` is an arithmetic shift
(floor).

Sine and cosine. From a 16-bit phase ``p``, the quadrant is ``q = p[15:14]``
and the table index ``n = (p[13:0] + 128) >> 8``, from 0 to 64. The
quarter-wave table has 65 unsigned 8-bit entries
``T[n] = floor(255 * sin(pi * n / 128) + 0.5)``:

::

    n  0- 7:   0   6  13  19  25  31  37  44
    n  8-15:  50  56  62  68  74  80  86  92
    n 16-23:  98 103 109 115 120 126 131 136
    n 24-31: 142 147 152 157 162 167 171 176
    n 32-39: 180 185 189 193 197 201 205 208
    n 40-47: 212 215 219 222 225 228 231 233
    n 48-55: 236 238 240 242 244 246 247 249
    n 56-63: 250 251 252 253 254 254 255 255
    n 64:    255

=====  ==============  ===============
``q``  sine ``s``      cosine ``c``
=====  ==============  ===============
0      ``+T[n]``       ``+T[64-n]``
1      ``+T[64-n]``    ``-T[n]``
2      ``-T[n]``       ``-T[64-n]``
3      ``-T[64-n]``    ``+T[n]``
=====  ==============  ===============

``s`` and ``c`` are 9-bit two's complement in this arithmetic. The lane's
registers hold them as sign and magnitude (bit 8 the sign, bits 7 to 0 the
magnitude, where a zero magnitude may carry a set sign), and the rotator
applies the sign as the subtract flag of its Booth rows.

Rotator. A symbol ``(xi, xq)`` turned back by phase ``p`` is
``yi = R(xi*c + xq*s)`` and ``yq = R(xq*c - xi*s)``, where the products are
16 bits, the sums 17 bits, and ``R(v)`` divides by 256 with rounding to
nearest, ties away from zero (``(v + 128) >> 8`` for ``v >= 0``,
``-((128 - v) >> 8)`` otherwise), then saturates to -64 and 63.

Slicer and detector. Each axis of a rotated symbol ``y`` is decided as
``d = 2*(y >>> 5) + 1``, one of -3, -1, 1 and 3 (the levels -48, -16, 16 and
48 divided by 16). The lane error is ``e = yq*di - yi*dq``, 10 bits, from
-384 to 384. A positive ``e`` means that the output still turns
counter-clockwise, so the phase must grow.

Sums. Each tile adds its lanes' errors into ``S`` (13 bits). The top adds the
eight tile sums into ``E`` (16 bits). ``E`` is about 8*LANES/64 times the
block's mean phase error in 2^-16 turn.

Loop filter. With ``KP``, ``KI`` and ``KF`` unsigned 12-bit gains and
``FREQ_OFFSET`` a signed 16-bit offset, taken from ``set_core``:

- ``P = (E*KP + 2048) >>> 12`` (16 bits, 2^-16 turn)
- ``D = (E*KI + 512) >>> 10`` (18 bits, 2^-24 turn per symbol)
- ``O = (E*KF + 2048) >>> 12`` (16 bits, 2^-16 turn)
- the integrator ``I`` (24 bits) gains ``D`` for each valid block
- ``F = I + FREQ_OFFSET*256`` (24 bits, 2^-24 turn per symbol)

NCO. The accumulator ``acc`` (24 bits) holds the phase of symbol 0 of the
block that it serves. For each block it gains ``8*LANES*F`` if that block is
valid, and ``P*256`` if the block whose error ``P`` came from was valid.
Invalid blocks move neither ``acc`` nor ``I``.

Phases of one block. For tile ``t`` the top sends the base phase
``B1[t] = (acc + LANES*t*F)[23:8]`` and the frequency ``F16 = F[23:8]``.
Lane ``j`` turns its symbol by ``B1[t] + j*F16`` (16 bits, wrapping).

Feedforward. The second rotation uses the same block's ``acc`` and ``F``,
delayed to meet the block's error: ``acc2 = acc_delayed + O*256`` and
``F2 = F_delayed``, so ``B2[t] = (acc2 + LANES*t*F2)[23:8]`` and lane ``j``
turns the delayed copy of its symbol by ``B2[t] + j*F2[23:8]``. The offset
goes to the phase only. The output symbol is the second rotator's result.
With ``KF`` at zero the two rotations of a block use one phase.

Pipeline
--------

Cycle 0 is the cycle in which the tile's input register holds a block. A
register listed at cycle ``c`` holds that block's value during cycle ``c``,
so each row is one rising edge after the row above.

=====  ==========================================================  ===============
Cycle  Register                                                    Where
=====  ==========================================================  ===============
-6     input register, ``eq_valid`` and ``eq_data``                top, west strip
-5     feeder stage 1; valid relay to the NCO                      top
-4     feeder stage 2; valid at the NCO; ``acc`` and ``F`` hold    top, spine
       this block's phase
-3     feeder stage 3; base phases ``B1``, one copy per tile       top, spine
-2     feeder stage 4; tile phase input registers                  top; tile edge
-1     feeder stage 5, which also drives the macros' write port;   top; lane
       lane phase
0      tile input register; sine and cosine registers, each held   tile edge; lane
       as sign and magnitude
1      rotator products, held as the upper byte of each sum in     lane
       carry-save form, with its low byte's carry and all-ones
       flags
2      rotator sums, rounding and saturation                       lane
3      slicer and detector; difference ``yq*di - yi*dq``           lane
4      lane error ``e``, the difference delayed                    lane
5      tile error sum ``S``                                        tile
6      tile error output register                                  tile edge
7      capture of the eight ``S``                                  top, spine
8      ``E``                                                       top, spine
9      ``P``, ``D`` and ``O``                                      top, spine
10     ``acc``, ``I`` and ``F`` take this block's error;           top, spine
       ``acc2`` and ``F2``
11     base phases ``B2``, one copy per tile                       top, spine
12     tile phase input registers, second set; macro read address  tile edge; top
13     lane phase, second set; macro read data                     lane; macro
14     sine and cosine, second set; delayed symbol register        lane; tile edge
15     second rotator products, as at cycle 1                      lane
16     second rotator sums, rounding and saturation                lane
17     tile output register                                        tile edge
18     output relay                                                top
19     output register, ``dm_valid`` and ``dm_data``               top, east strip
=====  ==========================================================  ===============

A block sampled at the ``eq_`` port at edge ``n`` therefore leaves on the
``dm_`` bus after edge ``n + 25``.

Loop latency. The error of the block at cycle 0 reaches ``acc`` at cycle 10,
and ``acc`` at cycle 10 holds the phase of the block whose cycle 0 comes 14
cycles later. The first sine and cosine registers of every lane hold a phase
that includes the error 14 cycles after the block was captured, within the
16-cycle bound, with two cycles in hand. ``F`` takes the error at cycle
10 as well, and reaches ``acc`` one edge later, so the integral path takes
15 cycles.

The loop registers, cycle by cycle. For the rising edge that ends cycle
``c`` of a block ``b``:

- ``acc`` (cycle -4 of block ``b``) becomes ``acc + (v[b] ? 8*LANES*F : 0)
  + (vE ? P*256 : 0)``, where ``vE`` and ``P`` belong to the block at cycle
  9, which is block ``b - 13`` when every cycle is valid.
- ``I`` becomes ``I + (vE ? D : 0)`` at the same edge, and ``F`` becomes
  that new ``I`` plus ``FREQ_OFFSET*256``, so ``F`` follows a change of
  ``FREQ_OFFSET`` at the next edge even without valid blocks.
- ``P``, ``D`` and ``O`` are computed from ``E`` and ``set_core`` as they
  stand before the edge.

``v[b]`` reaches the NCO at cycle -4 through two relay registers, so the
NCO skips an invalid block before its phase is sent. ``acc`` and ``F`` at
cycle -4 are delayed by 13 registers to cycle 9, where ``O`` joins them.

Design constants. Both follow from the table above and are fixed in the
RTL and the model.

- Delay-line read offset: 13 rows. Feeder stage 5 presents a block's write
  at cycle -1 and the macro writes it at the edge that ends that cycle. The
  read address for the same block is presented at cycle 12, so the read
  pointer trails the write pointer by 13 and the data reaches the delayed
  symbol register at cycle 14.
- Phase delay for the feedforward: 13 cycles, from ``acc`` and ``F`` at
  cycle -4 to cycle 9.

A one-row error in either constant pairs a block with its neighbour's phase,
which a large frequency offset turns into wrong decisions on the corner
symbols.

Valid flags and clock gates. Every block carries a valid flag from stage to
stage beside its data, and the core's reset clears every flag at E6. Each
register group of a lane sits behind its own clock gate, whose enable is
the valid of the block that the group takes at the next edge, so a group
loads exactly in the cycles in which its stage receives a valid block and
holds otherwise. Counted from the tile's ports, the enables are these,
where ``x(k)`` is port ``x`` as sampled ``k`` edges earlier, taken as low
if the tile was in reset at any of those edges:

==========================  =========================================
Gate of the lane            Enable
==========================  =========================================
first phase registers       ``ph1_valid(1)``
first sine and cosine       ``ph1_valid(2)``
rotator products            ``sym_valid(1)``
rotator sums                ``sym_valid(2)``
slicer and detector         ``sym_valid(3)``
lane error                  ``sym_valid(4)``
second phase registers      ``ph2_valid(1)``
second sine and cosine      ``ph2_valid(2)``
second rotator products     ``dly_valid(1)``
second rotator sums         ``dly_valid(2)``
==========================  =========================================

The tile's ``out_valid`` is ``dly_valid(4)``. While ``out_valid`` is low,
``out_data`` is zero, so the top's relay can gate by the valid alone and
no stale result is seen at a tile's port. Every tile has the same
``out_valid`` at every edge, because the top drives the eight tiles'
``dly_valid`` from copies of one register, loaded at the same edges.

Tile ports. Every tile input is sampled into a register at the tile's edge,
and every output comes from one. ``x(k)`` has the meaning above; cycles are
those of the pipeline table.

=================  ===  =====  ======================================================
Port               Dir  Width  Use
=================  ===  =====  ======================================================
``clk``            in   1      core clock
``rst_n``          in   1      synchronous reset, active low, from the top's core
                               reset
``sym_valid``      in   1      a block's symbols on ``sym_data``, taken at cycle 0
``sym_data``       in   14L    symbol ``j`` of the tile in bits ``14j+13:14j``, I
                               above Q, as on the ``eq_`` bus
``ph1_valid``      in   1      first phase, taken at cycle -2, two edges before the
                               block's symbols
``ph1_base``       in   16     ``B1[t]``; lane ``j`` turns by ``ph1_base + j*ph1_freq``
``ph1_freq``       in   16     ``F16``
``ph2_valid``      in   1      second phase, taken at cycle 12, two edges before the
                               delayed symbols
``ph2_base``       in   16     ``B2[t]``
``ph2_freq``       in   16     ``F2[23:8]``
``dly_valid``      in   1      delayed symbols on ``dly_data``, taken at cycle 14
``dly_data``       in   14L    the same block's raw symbols from the delay line
``err_valid``      out  1      ``sym_valid(7)``
``err_sum``        out  13     sum of the tile's lane errors ``S``; zero while
                               ``err_valid`` is low
``out_valid``      out  1      ``dly_valid(4)``
``out_data``       out  14L    corrected symbols, packed as ``sym_data``; zero while
                               ``out_valid`` is low
``scan_en``        in   1      scan shift enable; 0 in functional mode
``scan_in``        in   2      scan chain inputs
``scan_out``       out  2      scan chain outputs; tied low in the RTL
=================  ===  =====  ======================================================

The bench's ``FIGURE loop_cycles`` is measured at the ports with ``KF`` at
zero and every cycle valid: a phase step enters on block ``s``, and the
figure is the number of blocks from ``s`` to the first output block that
every lane turns by a corrected phase. The pipeline above gives 14.

Delay line
----------

Each row of the delay line is the 1008-bit input block. Macro ``m`` (0 to
15) holds bits ``64m+63`` to ``64m`` of the row ordered by column: column
``c`` (tiles ``c`` and ``c+4``) owns the 252 bits ``{tile c+4, tile c}``,
and the four columns follow from west to east. Each tile's 126 bits thus
sit in the macros under its own column. Macros 3, 7 and 11 are shared
between neighbouring columns, and the upper 16 bits of macro 15 are written
with zeros and never read. The pointers count every cycle, valid or not;
valid flags travel beside the data in flip-flops. The macro count follows
``LANES`` as ``ceil(14*LANES/8)``, 16 for nine lanes.

The kit's ``fakeregfile_64x64`` has a typical Liberty view only, so its paths
take the 10% late derate, its read is timed early at the kit's fast ratio
(Sizes and margins, tile port budgets), and every figure that rests on it
is an estimate. Its clock pins hang on the register tree.

Floorplan
---------

The die is 2:1 within 0.03%, long east-west. Its width is twice its
height rounded to the 0.432 um step on which tiles and macros stand, which
keeps them on the site grid and their pins on the routing tracks. The
column pitch and the west strip are whole steps, so the east strip takes
the rest and is 0.108 um narrower than the west. Two rows of four tiles face
each other across an east-west spine. Tiles 0 to 3 form the north row, tiles 4 to 7 the
south row, each from west to east.

::

    +----+--------+--------+--------+--------+----+
    |    | tile0  | tile1  | tile2  | tile3  |    |
    | W  |  (MX)  |  (MX)  |  (MX)  |  (MX)  | E  |
    | eq +--------+--------+--------+--------+ dm |
    |    |  SRAMs, feeders, reduce, loop,    |    |
    |    |  NCO, FFE, phase broadcast        |    |
    |    +--------+--------+--------+--------+    |
    |regs| tile4  | tile5  | tile6  | tile7  |    |
    +clk-+--------+--------+--------+--------+----+
      south edge: clk at the west corner, reg_ and scan_ beside it

- Every tile pin lies on the tile's spine edge. The tile's abstract has its
  pins on its north edge; the south row is placed R0 and the north row MX,
  so one abstract serves both rows.
- Symbols for the north row enter on the northern half of the west edge and
  those for the south row on the southern half, in lane order. The east edge
  mirrors this for the ``dm_`` bus. Every port has a buffer beside its pin.
- Each row's symbols run east on M6 over their own tile row and drop into
  each tile's spine edge. The spine keeps the loop, the macros and the
  control traffic. The loop gathers at the spine centre and fans out from
  it.
- The macros stand upright in one row in the spine, each under the centre
  of the row bits that it holds. Even macros are mirrored so that their
  pins face east and odd ones face west, so each pair shares one pin
  channel.
- The register block, every ``reg_clk`` register and the reset
  synchronizers are bound to the south 24 um of the west strip, beside
  their pins.
- Channels between tiles in a row are plain routing channels of at most
  12 um, with a placement blockage.
- The top's core stops one row (0.27 um) short of the die at the north
  and south edges, where the tiles meet the die. The rails on a row edge
  are 18 nm wide and their via stacks up to 46 nm, so a row on the die edge
  puts metal 23 nm past the outline. One row is the least inset that keeps
  them inside and keeps the top's rows on the tiles' row grid. The supply
  grid ends at the core, and its M9 stripes and pins 9 nm past it, 0.261 um
  inside the die.

Clocks and resets
-----------------

``clk`` enters at the southwest corner. A trunk runs north in the west strip
to the spine and along it, with a tap at each column that feeds the clock
pins of its two tiles (at the middle of each spine edge) and the top's
registers there. The strip registers hang on the same spine tree. The
macros' clock pins hang on the register tree. The tile's tree starts from
its spine-edge pin.

``reg_clk`` serves only the register block in the southwest corner.

Both resets are synchronized (interface, Resets). ``rst_n`` reaches every
part of the core through a pipeline of equal depth: the synchronizer and
the first pipeline register sit in the southwest corner, the second beside
each tile and in the top's groups, and the third inside each tile at its
edge, so every register enters and leaves reset at one edge. The core uses
synchronous resets, because ASAP7's scan flip-flops have no asynchronous
reset.

Planned skew. The tree builder balances every sink to the mean. Release
1.2's top then needed 10,165 hold buffers (``runs/top_cells.rst``), and a
census of its tree before hold repair (``top_cts_5``) found the cause at
three groups of endpoints, at the fast corner where hold binds:

- Input registers (855 endpoints under the 5 ps margin, worst -43.1 ps).
  An ``eq_`` input's minimum delay of 0 counts from the register nearest
  the mean, timed early (0.95 x 268 ps nominal at FF), while its input
  register is clocked late (1.05) with no common path credited between
  them. The derates alone cost 0.10 x 268 = 27 ps; the 8 ps uncertainty and
  the register's 2.6 to 5 ps hold come on top, and a ``BUFx2`` port buffer
  and its wire give 13 ps back. The input registers of the far tiles were
  also clocked 19 ps (nominal) after the mean, behind their stage gates.
  Taking all of it from the clock would put the input registers about 43 ps
  ahead of the mean at FF and about 60 ps at SS, past sign-off's window for
  registers on port paths (5% of the period, 47.05 ps, at every corner).
  So each ``eq_`` port buffer is the delay cell ``HB4xp67`` (36 ps at FF
  into a flop, 23 ps more than ``BUFx2``), a port buffer that the port has
  anyway, and the input registers' gates are moved to nets of their tap's
  tree that clock the registers 5 ps ahead of the mean at FF (aim within
  3 ps a gate, measured spread -11 to +11 ps), which keeps them within
  about 35 ps of the mean at SS, inside the window and inside the 100 ps
  over both levels. The feeder stages behind them are not moved: their
  short hops from the input registers had no slack for a larger lead
  (``top_cts_5`` to ``top_cts_6``).
- Macros (618 endpoints, worst -46.1 ps). Each macro's own clock buffer hung
  on the nearest leaf's parent net, and reached the macro 68 ps after the
  stage-5 feeder registers that write it (322 ps late against 254 ps early
  at FF). The write data has about 59 ps of clock-to-output and wire
  against the macro's 50 ps hold and the 8 ps uncertainty, so with the
  derates on the paths that the two trees do not share the macro must be
  clocked about 20 ps before its earliest writer at FF. Each macro's write
  clock (``wclk``) gets a buffer of its own, moved to a net of the register
  tree that gives that (``macro_lead`` 20 ps). The read clock keeps its own
  buffer on the leaf, so the read data, at 0.684 of typical, reaches the
  tiles as before and the tile's ``dly_data`` budget holds. The write paths'
  setup gives up the same 20 to 30 ps, which they have (+316.6 ps at SS on
  a trial layout).
- Scan paths (275 endpoints, worst -39.7 ps): shift hops between flops of
  different leaves, stitched before the tree existed (Test, Chain order).

``flow/top/skew.tcl`` moves a sink (a gate's clock pin, a register's clock
pin or a macro's write buffer) to the tree net whose early arrival, plus the
sink's own delay, comes nearest its aim, among nets driven within 40 um,
ahead of the sink, and with the same clock root and the same gates above
them, then measures again and corrects for up to six passes. The stage
stops if any clock sink's root or gates differ from before the moves, or if
the top's clock pins, macros included, spread over more than the 100 ps
budget at SS. After the moves the port constraints are read again, since
the register nearest the mean may have moved. With all three fixes the
census on the same placement left 63 endpoints under the margin
(``top_cts_6``). The macros count toward the 100 ps over both levels, as
registers of the budget. On the layout's placement the top's clock pins
spread over 42.7 ps at SS after the moves (``top_cts_9``).

Test
----

Full scan with ASAP7 scan flip-flops, chains stitched by location within one
clock domain and never ending on a synchronizer's first stage. The tile has
two chains and the top three (two on ``clk``, one on ``reg_clk``), 19 at the
ports. ``scan_en`` is buffered as a tree, and the shift mode times it as an
input at both levels. Every pipeline group of every lane has a clock gate,
enabled by that stage's valid flag, with its test enable on ``scan_en``.

Chain order. The top's chains are stitched by location after the first
placement, and stitched again through the same flops after the clock tree,
one clock leaf at a time (a leaf is the net on the flops' clock pins, behind
a gate's tree or not). From each leaf a chain goes on to the nearest leaf
that is clocked at most 10 ps later at FF: a shift hop has about 40 ps of
clock-to-output against the scan input's 5 ps hold, the 8 ps uncertainty and
the derates on the paths that the two leaves do not share, so a step to a
later leaf of up to 12 ps keeps hold without a buffer. A step to a leaf
later still would need a lock-up latch on the launching leaf's clock, as is
usual; where no allowed leaf is left the chain takes the earliest leaf that
is left instead and counts a late hop. On the layout's placement the two
``clk`` chains had 0 and 1 late hops over 307 and 368 leaves, and the
``reg_clk`` chain none over 9, so no lock-up latch was placed and the late
hop takes hold buffers (``top_cts_9``). Leaf arrivals move after routing,
and 13 or 14 hops of a trial layout then stepped more than 12 ps later
(design review, T5); they take hold buffers too. Chain membership and
lengths stay as the first stitch made them.

Settling bound. In the bench run ``sparse_valid`` (``KP`` 0x100, ``KI`` 4),
``E`` at 1.125 times the phase error gives a proportional gain of
1.125 x 256/4096 = 0.0703 per valid block and an integral gain of
1.125 x 4/1024 x 72/256 = 0.00124 per valid block squared, so the loop has
a natural frequency of sqrt(0.00124) = 0.0352 radian per valid block (9/256)
and a damping of 0.0703/(2 x 0.0352) = 1.0. Its carriers of +2^-15 and
-2^-15 turn per symbol, each pulled in from ``F`` at zero (the second after
a core reset), move 144 x 2^-16 turn per block, which leaves
``E = 1.125 x (144/0.0352) x u x exp(-u) = 4608 u exp(-u)`` after u/0.0352
valid blocks, with a peak of about 1700 at 28 blocks. ``E`` falls below the
settled limit of 512 at u = 3.4, after 98 valid blocks, and the bench's
bound of 150 valid blocks covers the loop latency of 3.5 valid blocks and
the lag of the status push that carries ``ERROR``.

Sizes and margins
-----------------

Clock budget. Insertion delay is held to 595 ps and skew to 100 ps over
every register of both levels at the slow corner with the 5% late derate.
With the port driver's 25 ps, ``(25 + top + tile) * 1.05`` must stay at or
below 575 ps, which leaves 20 ps for the skew between taps. We give the top
330 ps to the tile pins, its pin buffer included, and the tile 190 ps:
``(25 + 330 + 190) * 1.05 = 572 ps``. In the release run the tree
reached 515.6 ps at SS with 79.2 ps of skew over 27,801 registers of both
levels (``make check-clock`` on ``top_signoff_10``).

Timing margins. The constraints carry 30 ps of setup and 8 ps of hold
uncertainty on ``clk`` and the 5% derate both ways. Above that the flow
aims for 5 ps of setup and 6 ps of hold in the tile, since hold inside a
tile reads 4 to 6 ps worse in flat timing than alone. The release run kept
+31.7 ps of setup and +9.0 ps of hold in the tile and +41.4 ps and +5.8 ps
at the top (``tile_signoff_10``, ``top_signoff_10``).

Tile port budgets. The requirements leave the tile's port budgets to us.
The maximum budgets give the top 380 ps on inputs and 420 ps on outputs,
its register, up to two tile widths of repeated M6 wire and the skew
between the levels. The minimum budgets come from the top's layout:
``make tile-arrivals`` (``scripts/tile_input_arrivals.tcl``) times the top
at the fast corner with the tile's fast timing view and the top's own
constraints, and gives each input group's earliest arrival after the
tile's mean register clock. We take a margin off each and round down to
5 ps. The margin must cover the distance by which the arrival moves when
the top is laid out again, so it is the spread of the group's earliest
arrival over the top layouts on record, and at least 15 ps, the distance by
which the earliest bus arrival moved between the top's layouts at RTL
freeze and at release 1.0. Four top layouts have been timed so: releases
1.0, 1.1 and 1.2 (``top_release_1``, ``top_signoff_9``,
``top_signoff_10``) and ``top_route_11`` (``runs/tile_arrivals.rst``).

The delay line's read data needs no term of its own. The macro has a
typical view only, and the kit's registers take 0.72 of their typical
delay at the fast corner, so the top's constraints time the macro's read
early at 0.72 x 0.95 = 0.684 of typical, 149.1 ps of its 218 ps, at every
corner (design review, B1). The script reads those constraints and prints
the ratio that the earliest ``dly_data`` path took, so its arrival already
counts the fast read and the budget is that arrival less 15 ps. The budget
of 145 ps used up to release 1.1 came from an arrival with the read at
0.90, less a term of 39 ps that should have been
(0.90 - 0.684) x 218 = 47.1 ps (design review, B2).

``scan_en`` is held at 0 in the functional mode, so its budgets come from
the shift mode. At the top it takes the 2 ns of every shift-mode port, a
fifth of the 10 ns period of the 100 MHz shift clock, and the trees of both
levels share the rest less the 30 ps of uncertainty. The flows of both
levels time the functional constraints only, so they cut the tree's setup,
whose functional budget of 380 ps is no requirement, and repair its hold.
For the tile, ``make tile-arrivals`` also times the top's shift-mode
constraints: on ``top_route_11`` ``scan_en`` reaches the tile pins between
-20.8 ps (FF, tile 0) and 3247.0 ps (SS, tile 7) after the tile's mean
register clock, and on the release 1.2 top between 2.9 ps (FF, tile 4) and
3524.9 ps (SS, tile 7). Its minimum budget takes the margin below. Its
maximum is rounded up to 4000 ps, well over the margin, because the length
of a tree whose setup no flow times can move by hundreds of ps between
layouts, and the tile still keeps about 6 ns.

==============================  ================  ===========  =======  ======  ======
Inputs                          ``top_route_11``  Release 1.2  Spread   Margin  Budget
==============================  ================  ===========  =======  ======  ======
``sym_*``, ``ph1_*``,           38.2 ps           43.3 ps      5.6 ps   15 ps   20 ps
``ph2_*``, ``dly_valid``
``dly_data``, read at 0.684     151.6 ps          152.7 ps     3.4 ps   15 ps   135 ps
``rst_n``                       40.5 ps           51.5 ps      14.7 ps  15 ps   25 ps
``scan_in``                     78.3 ps           73.8 ps      30.8 ps  31 ps   60 ps
``scan_en`` (shift mode)        -20.8 ps          2.9 ps       23.7 ps  24 ps   -40 ps
==============================  ================  ===========  =======  ======  ======

The budgets are those that the tile's constraints carry. They were taken
from ``top_route_11`` (commit 08bc90f) with 15 ps off each, and the tile
was then laid out again with them. The release 1.2 arrivals are those of
``top_signoff_10``, timed with sign-off's parasitics of both levels. The
spread runs over all four layouts, except that release 1.0 timed the
macro's read at 0.90 and held ``scan_en`` by case analysis, so those two
groups spread over three.

The scan inputs move most, because each chain's input runs from its port on
the south edge straight to the tile's pin, through the port buffer and
repair buffers, with no register of the top in between, and its minimum
delay counts from the top's mean register clock. Both the buffering and the
top's tree change with every layout, and no constraint holds them, since
the top's hold repair pads only up to what the tile's fast view asks. The
earliest one (``scan_in[9]`` to ``u_tile4/scan_in[1]``) fell in every new
layout: from 104.6 ps on release 1.0 to 103.5, 78.3 and 73.8 ps. Between
release 1.1 and ``top_route_11`` its path from the port lost 26.7 ps of
buffer delay.

The committed ``scan_in`` budget of 60 ps is not safe by this derivation.
The release 1.2 top keeps 13.8 ps over it, while one new layout has already
moved the arrival by 25.2 ps, and the 31 ps margin gives 73.8 - 31 = 42.8,
so 40 ps. A top laid out again could therefore bring the scan inputs under
the budget to which the tile was built. The budgets of the other groups lie
at or below what their margins give on release 1.2 (bus 25 ps,
``dly_data`` 135 ps, ``rst_n`` 35 ps, ``scan_en`` -25 ps). ``rst_n`` spread
by 14.7 ps, just within its margin.

The top still keeps its side where an arrival falls under a budget,
because its hold repair reads the tile's requirement from the tile's fast
view, whatever budget the tile was built to. On release 1.2,
``u_tile4/scan_in[1]`` meets that requirement with 33.5 ps at FF in the
top's own constraints. Both modes carry the same minimum delays, because
one tree clocks the top's registers and macros in both, and for
``scan_en`` because the tile's flow times the functional constraints with
the enable freed. The tile's timing views carry the hold requirement that
follows at each input, so the top's hold repair, its sign-off and the flat
check at the fast corner hold the top to its side.

IR drop. The 3% static drop is shared as 0.5% inside the tile and 2.5% at
the top, since the two add. Both shares are measured by sign-off's ir
check: the top's run fed at the bumps, and the tile's run fed at the points
where the top's M8 and M9 mesh lands on its M5 pins, so the mesh is placed
for the tile. In the release runs ``tile_signoff_10`` and ``top_signoff_10``
they read 0.26% and 1.59%, 1.85% together against 3%:

- The tile's supply pins are its M5 straps, 0.504 um wide at a 5.4 um
  pitch. The M5 run from a landing to the farthest rail is the tile's main
  share of the drop.
- The top's M8 rows alternate VDD and VSS, centred on the spine. Their
  landing pitch is a quarter of the spine plus 0.95 um (11.9525 um), so a VDD
  row lands 1.9 um inside the spine edge of every tile, in the mirrored
  north row as well as the south row. A row of each net is added halfway
  between, which halves the pitch to 5.976 um: the spine draws about 95 of
  the top's 226 mW on a sixth of the die, and its free bands above and below
  the macros, which hold a quarter of that, got no VDD row at the landing
  pitch alone (top drop 12.1%, run ``top_signoff_3``). The top's own M5
  straps stand at 2.7 um for the same reason.
- ``scripts/tile_supply_landings.py`` reads the landings from the top's
  floorplan and writes them into the tile's sign-off configuration (168 on
  VDD and 154 on VSS for the tile whose M5 pins run farthest from a
  landing, 7.73 um).
- The top's run charges each delay-line macro exactly 2.5 mW. The kit's
  view of the macro already carries internal and leakage power, so the
  top's configuration reads a copy without them and adds 2.5 mW to each.

Layers. Tiles route on M1 to M5, with their supply pins on M5. The top
routes signals on M1 to M7 and its mesh on M8 and M9.

Tile and die size. The tile is sized from its synthesized cell area at 58%
utilization, counting each flop at its scan flop's area. The planned sizes
were a tile of about 26,000 cells, about 15,000 of the top's own, and about
223,000 placed cells in all. The first synthesis (registers kept,
slow corner, commit 8f0453c) gave:

=========  ===========  ==================  ==================  ===========================
``LANES``  Tile cells   Top's own cells     Whole design        Tile outline at 58%
=========  ===========  ==================  ==================  ===========================
8          18,082       21,187              165,843             73.2 x 68.0 um
9          20,596       24,025              188,793             77.9 x 72.4 um
=========  ===========  ==================  ==================  ===========================

Placement added about 5% to the tile (18,967 placed cells at eight lanes),
and the clock tree and hold repair add more, so nine lanes come nearest the
planned tile and the planned whole. We set ``LANES`` to 9, which gives 72
symbols per cycle (76.5 GBd) and sixteen macros. The top's own count is
above its estimate because the input and feeder pipeline holds 6 x 1008
flops and the output pipeline 2 x 1008.

The routed nine-lane tile, sized at 58% from its synthesized area, came
to 60.4% of its core once the clock tree and repair were in, against the
specification's 58% (``tile_signoff_9``), because the core had been sized
at 58% of the synthesized scan netlist itself. Sized at 55% instead, it
routed at 58% as an 81.216 by 75.6 um tile, but the wider die left the far
columns' feeder stages 80 ps short at the top's global route, because the
placer gathers a column's feeder stages at its tile. The outline was
frozen at 79.164 by 73.44 um (RTL freeze, below), and the area was
recovered in the tile's RTL instead: the routed tile of release 1.2 fills
57.1% of its core (``tile_signoff_10``, ``runs/tile_area.rst``).

The spine was planned at 36 um (a 28 um macro plus halos). The first global
route of the top left about a tenth of the die short of tracks at that
width, worst at the west end of the spine, so the spine was widened by a
4 um band of rows above and below the macros to 44.01 um, as the plan
allowed. With channels of 11.988 um, a west strip of 14.688 um and an east
strip of 14.580 um, the die is 381.888 by 190.890 um, a ratio of 2.0006.
The outline is fixed at RTL freeze.

Cell goals. Release 1.2's routed top holds 52,529 cells of its own
(``runs/top_cells.rst``): 23,851 synthesized, 10,165 hold buffers (847.5 um2,
4.18 mW of sign-off's 60.53 mW for the top's own cells), 13,305 buffers of
the timing-driven placement's repair (15.4 mW), 856 clock tree cells and the
rest port buffers, tie copies and the repairs after the tree. The goals of
the new layout are set from it before that layout:

=====================  ============================================  ===============
Figure                 Estimate                                      Goal
=====================  ============================================  ===============
Hold buffers           63 endpoints under the margin before repair   1,500 at most
                       at the tree on release 1.2's placement
                       (from 1,748), a few buffers each, and the
                       route stage's repair on top
Own routed cells       52,529 less about 9,700 hold buffers, with    45,000 at most
                       up to 2,000 for the new placement's draw
Power (sign-off)       226.4 mW less the hold buffers' 4.2 mW, with  224.0 mW at most
                       about 0.5 mW for the delay cells
=====================  ============================================  ===============

The own-cell and power goals stand as ``[[goal]]`` entries in the top's
sign-off configuration (figures ``placed_cells`` and ``power_mw``); the
hold buffers, which sign-off does not count, stand in ``make
check-cell-classes``, which also fails on a cell it cannot class.

Repair buffers. The timing-driven placement's own repair passes were the
largest class after synthesis. Kept, they plan buffers on every net for
timing, and they left 13,305 buffers in release 1.2's top, 4,336 of them on
the equalizer bus and 4,068 on the demapper bus. With the placer's repair
kept out (``placement_keeps_repair`` 0), repair after placement buffers
only the nets that break Liberty's slew and capacitance limits or the
length at which a wire breaks them, and setup repair after the tree
buffers for timing: on the same netlist that took 5,481 slew and
capacitance buffers, 491 wire-length buffers and 1,776 setup buffers, and
the tree still met setup by 32.3 ps at SS (``top_cts_7``). Those classes
answer a limit or setup, and are kept and counted.

Hold repair after the tree. The router's hold repair also pads ends that
already meet the margin, by its own choice of how much to keep in hand. At
global route it took 2,854 buffers for 194 ends that missed the margin
(``top_route_14``). The top's repairs at global route and on extracted
wires pad only the ends that miss, up to the margin, and global route is
repaired again after its incremental route, which moved the new buffers'
wires by up to 13 ps at FF (``top_route_15``). The routing gate lets hold
stand within the margin of met at global route, since the repair on
extracted wires mends hold too. The tree itself keeps the builder's repair.

Clock wires. The tree is balanced on estimates for M5. Left to the router,
a 94 um branch inside one gate's tree took lower layers and 70 ps at FF,
55 ps more than estimated, which undid the planned skew around it
(``top_route_12``). Every net of the tree between two of its buffers or
gates is routed on M6 and M7, as the trunk is; the nets on the registers'
clock pins stay free.

RTL freeze
----------

The RTL is frozen as of commit 0a3253c, the last RTL change, which copied
the top's reduction and loop-filter valid flags so that none drives more
than 16 sinks. The first full pass (runs ``tile_signoff_5`` and
``top_signoff_5``, both SIGNOFF PASS) called for no other RTL change. The outline is frozen
with it:

=====================  =====================  ==========================================
Outline                Size                   Derived from
=====================  =====================  ==========================================
Tile                   79.164 x 73.440 um     58% of the synthesized scan netlist
                                              (3,178.7 um2) in a core of 77.004 x
                                              71.28 um, in the plan's 80:74 shape
Die                    381.888 x 190.890 um   two rows of four tiles, channels of
                                              11.988 um, west and east strips of 14.688
                                              and 14.580 um, a spine of 44.01 um; 2.0006:1
=====================  =====================  ==========================================

Late change. One RTL change was made after freeze, for review case S2 (the
design review's second review and its crossing review, C1 and C2): each
side of the settings copy and the status push now keeps its request through
its own reset until acknowledged, drops it at once only when the other side
is seen in reset too, and starts a transfer only once the other side has
been seen running long enough to empty its synchronizer (interface, Resets
during a transfer). The same change took out the 36 gain bits of
``set_core`` that nothing read. It touches only ``cpr_cdc`` and the top's
wiring of it, so the tile is unchanged and the outline did not move.

Crossing repair. A third change after freeze, for release 1.5, mends the
same crossing where a reset of one domain met a stopped or restarted clock
of the other. A receiver's reset cleared its acknowledge while its request
synchronizer could still show a request that the sender had already
dropped, so the receiver answered a dead request and the sender took that
answer for its next transfer. The waits meant to cover this counted the
sender's own clock. Now a reset never moves a request or an acknowledge out
of turn, a receiver acts only when it is out of reset at this edge and was
at the edge before, and has seen the sender running at this edge and the
one before, and a request falls unanswered only after a joint reset of 4
edges of ``reg_clk`` or 16 of ``clk``, each longer than the other side's
view of the reset can lag (interface, Resets during a transfer). The change
adds 23 flops to ``cpr_cdc`` (joint-reset histories of 4 and 16 bits and
three held samples) and takes out the 4-bit settle counter.
It touches only ``cpr_cdc``, so the tile and the outline are unchanged,
and the top is laid out again with the flow of release 1.4.

Area recovery. A second change after freeze recovered cell area in the
tile's RTL inside the frozen outline, because the routed tile filled 60.4%
of its core against the specification's 58% (``tile_signoff_9``,
``runs/tile_area.rst``). It came in three commits (65fa576, 430ca68 and
c521e62), and it moves no cycle of the pipeline and no port of the tile:

- The sine and cosine registers hold sign and magnitude, and the rotator's
  Booth rows take the sign as their subtract flag, so the tables need no
  negation.
- The rotator's product register holds the upper byte of each sum in
  carry-save form and two flags of the low byte, its carry out and whether
  it sums to all ones, 18 flops an output in place of 30. The rounding
  stage adds the upper byte with a carry in from those flags.
- The phase detector forms the difference of its two products at cycle 3,
  and cycle 4 only delays it, 10 flops a lane in place of 18.

Synthesis and the scan swap went from 3,178.7 to 2,991.1 um2 (57.9% to
54.5% of the core, ``make area-tile`` at c521e62). The results stay
bit-exact, so the model and the benches are unchanged.

The routed tile now fills 57.1% of its core, within the specification's
58% (``tile_signoff_10``). ``make check-geometry`` holds both layouts to
these outlines. A later RTL change needs a reason from
a report, a review or a failing test, and its commit names that reason.

Loop hold (release 1.3)
-----------------------

Release 1.3 adds the loop hold (interface, Loop hold) to the signed-off top
of release 1.2 as an engineering change on its routed database. The RTL,
model and bench of release 1.2 stay as they are, so that the build still
makes release 1.2's layout, and the change is a patch in ``eco/`` that the
build applies to a copy of them. The tile does not change, and the top of
release 1.3 uses release 1.2's tile views and GDS.

Where it sits. The hold acts where the gains enter the loop filter. When
the copied set carries ``HOLD`` at 1, the core loads the radix-4 digits of
``KP`` and ``KI`` in ``set_core`` as zero, at the same edge as the rest of
the set. A product with zero digits is exactly zero, as with a zero error,
so ``P`` and ``D`` are zero, ``I`` adds nothing and ``F`` stays. ``KF``'s
digits are loaded as written, so the feedforward offset still follows
``E``. A flop ``held`` beside the digits keeps the applied hold for the
status push. The registers ``KP`` and ``KI`` keep their written values.

Why the loop stays at 14 cycles. The digits are static registers that
change only at a copy, and the path from ``E`` at cycle 8 through the
products, the integrator and the NCO has the same cells and stages as
before. Only the digits' own input cones gain a gate, and those paths
start at ``set_hold`` on a copy, far from the clock's limit. The phase step
with ``HOLD`` at 0 still measures 14 cycles.

What it adds:

=====================================  ===========  ===================================================
Register                               Clock        Role
=====================================  ===========  ===================================================
``u_regs.hold``                        ``reg_clk``  ``CONTROL`` [0], reset 0, written like ``KP``
``u_cdc.set_hold`` bit 52              ``reg_clk``  ``HOLD`` in the held set
``u_cdc.held``                         ``clk``      the applied hold in ``set_core``
``u_cdc.stat_hold`` bit 73             ``clk``      ``held`` in the held status
``u_cdc.stat_copy`` bit 73             ``reg_clk``  ``HELD``
=====================================  ===========  ===================================================

The new bits cross inside the existing held sets, ``set_hold`` and
``stat_hold``, which are stable from their request's rise to its
acknowledge and are taken only behind the synchronized request, so the
crossings keep their listed scheme and no synchronizer is added. The
``reg_clk`` flops join chain 18 and the ``clk`` flops one of chains 16 and
17, each just ahead of the nearest flop of its clock, whose clock leaf,
scan enable and place it shares. The read multiplexer gains ``CONTROL``
and ``STATUS`` [2], and the settings-written decode gains address 0x08
when the write changes ``HOLD``.

How the change is made. The build applies the patches to a copy of the
sources and synthesizes the changed top with release 1.2's script and
constraints. The equivalence checker then pairs the registers of both
synthesized tops by name and lists those whose next state differs. A
register also counts as changed when its next state reads a new register.
The patch is the changed top's cones of those registers and of the new
ones, down to registers, ports and macro pins. The layout stage reads
release 1.2's final database, removes the fill, and adds the cones under
new names. Each changed register takes its new cone, and the gates of the
old cone that then drive nothing are removed. New cells are placed at the
mean of the cells they connect to and legalized with every cell of the
start locked. Repair may buffer and size only the new cells and the nets
that the change touched. The touched nets are routed again, globally and
then in detail, and fill, supply connection, extraction and the abstract
follow. No floorplan, grid, clock tree or full route is rebuilt.

Size of the change, and the goals set from it before its layout:

===========================  ==========================================  ==========
Figure                       Estimate                                    Goal
===========================  ==========================================  ==========
Registers changed            54 by the diff and 78 that read a new one,
                             52 bits of ``set_hold``, ``set_pending``,
                             ``set_req``, 76 digit flops of ``KP`` and
                             ``KI``, ``reg_rdata`` bits 0 and 2          --
Registers added              5                                           --
Cells added                  435 of the patch and up to half as many     650 at most
                             repair buffers
Cells removed                414 gates of the old cones                  450 at most
Cells of the start resized   none, since repair may not touch them        0
Cells of the start moved     none, since they stay locked                0
Nets routed again            the patch's 900 nets and the router's       4,000 at most
                             neighbours
===========================  ==========================================  ==========

The run of record of release 1.3 (``eco_signoff_1``) measured 596 cells
added, 414 removed, none resized or moved and 3,534 nets routed again,
with every frozen item of release 1.2's routed top unchanged
(``runs/release_1_3.rst``).

Release 1.4 laid the same change onto its new top, with the same 435 patch
cells. Release 1.5 lays it onto the top of the repaired crossing, whose
``cpr_cdc`` differs in the lines that the patch touches, so the patches
were rebased onto it. Its patch holds 453 cells in the cones of 132 changed
and 5 added registers, 18 more than before, since the cones of the changed
digit flops hold the take of ``set_core``, which now has more terms. That
stays within the goals above, which stand for it.

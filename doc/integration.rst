Corbridge-CPR integration notes
===============================

Corbridge-CPR (``cpr``) is delivered as one hard macro of 381.888 by
190.890 um in ASAP7, with eight instances of the hardened tile
``cpr_tile`` and sixteen ``fakeregfile_64x64`` macros inside. Its signals
use M1 to M7, and its supply mesh M8 and M9. It has one supply (``VDD``,
``VSS``), two clocks (``clk`` at 941 ps and ``reg_clk`` at 4 ns,
asynchronous to each other) and 2136 signal pins. The ports and registers
are specified in the interface (Corbridge-CPR interface), and the floorplan
and clocking in the plan (Corbridge-CPR plan). These notes give what the
chip team needs beyond them.

Figures named *views run* below were read by ``make views`` in the release
checkout (commit d7de9ae), from the routed layouts of the release runs. The
other figures name their sign-off run.

Pins
----

Edges below are those of the macro in orientation R0. The equalizer bus enters on the west edge and the
demapper bus leaves on the east edge, mirrored, so each symbol lane crosses
the die at one height. Symbol 0 sits at the north end. The northern half of
each bus serves tiles 0 to 3 and the southern half tiles 4 to 7. Every other
pin is on the south edge, in the west strip. The north edge has no pins.

=====  =====  ==========================================  ======================
Edge   Layer  Pins from north to south (west to east)     Position (um)
=====  =====  ==========================================  ======================
West   M4     ``eq_data[0]`` to ``eq_data[503]``          y 188.796 to 97.548
West   M4     ``eq_valid``                                y 95.436
West   M4     ``eq_data[504]`` to ``eq_data[1007]``       y 93.372 to 2.076
East   M4     ``dm_data[0]`` to ``dm_data[503]``          y 188.796 to 97.548
East   M4     ``dm_valid``                                y 95.436
East   M4     ``dm_data[504]`` to ``dm_data[1007]``       y 93.372 to 2.076
South  M3     ``clk``                                     x 0.513
South  M3     118 pins of the register port, resets and   x 1.017 to 14.625
              scan, in the order below
=====  =====  ==========================================  ======================

Bus pins stand on the M4 tracks, 0.144 or 0.192 um apart. The pin placer
chose the order of the south pins within the strip, so the groups overlap.
The exact order and shapes are in ``cpr.lef``.

===============================  =====  ================
South pins                       Count  x (um)
===============================  =====  ================
``reg_wdata``                    32     1.017 to 14.481
``scan_in``                      19     2.169 to 13.329
``scan_en``                      1      6.561
``scan_out``                     19     7.425 to 12.177
``reg_addr``                     8      8.145 to 14.625
``rst_n``                        1      8.865
``reg_we``                       1      9.081
``reg_rst_n``                    1      9.153
``reg_req``                      1      9.225
``reg_rdata``                    32     9.297 to 12.033
``reg_ack``                      1      10.377
``reg_clk``                      1      11.025
===============================  =====  ================

Every port has a buffer beside its pin inside the macro.

Clocks
------

``clk`` enters at the south edge, 0.513 um from the west corner, where the
plan puts the ADC clock divider. The macro's own tree carries it north in
the west strip and along the spine to every register of both levels.
``reg_clk`` enters 11.025 um from the west corner and serves only the
register block beside it.

The port budgets count from the mean arrival of each clock at the macro's
own registers (interface, section Port timing). The chip's tree must
therefore reach the equalizer registers that drive ``eq_`` and the
demapper registers that take ``dm_`` at the same time as it reaches the
macro's registers. The same holds for the register master on ``reg_clk``.
The mean arrivals from the clock pin, midway between early and late, are:

======  ================  ===================
Corner  ``clk`` (ps)      ``reg_clk`` (ps)
======  ================  ===================
SS      440.7             80.4
TT      353.9             61.9
FF      307.6             51.8
======  ================  ===================

These are figures of the views run, over 9961 registers on ``clk`` and 227
on ``reg_clk``, timed on sign-off's own parasitics of each corner, as the
interface gives them. The macro's own insertion delay and skew over both
levels were 515.6 ps and 79.2 ps at SS (``make check-clock`` on
``top_signoff_10``).

Port budgets
------------

The budgets are stated once in the interface (section Port timing). Each
counts from the mean clock arrival above. The sign-off constraints express
this with a reference register whose arrival lies nearest the mean, and the
timer takes that register's late arrival for a max delay and its early
arrival for a min delay. The hand-off SDC writes the same timing as plain
values from the clock pin: the reference arrival is added to each input
delay and taken from each output delay.

For the functional mode the hand-off SDC thus holds (views run, ps):

=======================================  ===========  ======  ==============  ==============  ==============
Ports                                    Clock        Side    SS              TT              FF
=======================================  ===========  ======  ==============  ==============  ==============
``eq_``, ``scan_en``, ``scan_in[17:0]``  ``clk``      input   852.2 / 409.2   758.5 / 329.3   709.2 / 285.9
``dm_``, ``scan_out[17:0]``              ``clk``      output  -52.2 / -409.2  41.5 / -329.3   90.8 / -285.9
``reg_`` inputs                          ``reg_clk``  input   2087.5 / 73.3   2067.1 / 56.8   2055.9 / 47.7
``reg_ack``, ``reg_rdata``               ``reg_clk``  output  1912.5 / -73.3  1932.9 / -56.8  1944.1 / -47.7
``scan_in[18]``                          ``reg_clk``  input   467.5 / 73.3    447.1 / 56.8    435.9 / 47.7
``scan_out[18]``                         ``reg_clk``  output  332.5 / -73.3   352.9 / -56.8   364.1 / -47.7
=======================================  ===========  ======  ==============  ==============  ==============

Each cell gives the max and the min delay. ``rst_n`` and ``reg_rst_n``
have no port budget. Each enters a synchronizer and is bounded only by one
period of its own clock (``set_max_delay``).

The hand-off SDC resolves its reference registers on sign-off's parasitics
of its corner, as sign-off does. Where two registers lie equally near the
mean, the two sessions can pick different ones: on the layouts of release
1.0 the picked arrivals differed by 0.2 ps at FF and 2.1 ps at SS
(``runs/flat_check.rst``). The flat check of both levels reads the hand-off
SDC itself.

Resets and bring-up
-------------------

Both resets are synchronized inside and need their clocks running. What a
reset of one domain alone does to the other is stated in the interface,
section Resets, and what it does to a settings copy or status push in
flight in section Resets during a transfer. In short:

- ``rst_n`` alone resets the core and drops the blocks in its pipeline.
  The register port keeps working. The core restarts on the reset values
  of the settings, and the written set is copied in again after the first
  status push that follows.
- ``reg_rst_n`` alone returns the settings to their reset values. The core
  keeps running on the set it holds until the register block, once out of
  reset, copies the reset values to it.
- A reset of either domain alone keeps a copy or push in flight until the
  other side has taken it, and a side takes nothing until it has seen the
  other running at two edges after its own reset. Neither side ever takes
  a set that is changing, with either clock stopped or started at any
  time. Only both resets held together drop a transfer in flight.

We bring the macro up in this order:

#. Hold ``scan_en`` low. Start ``clk`` and ``reg_clk``.
#. Hold ``rst_n`` and ``reg_rst_n`` low together, with both clocks
   running, for at least 8 cycles of ``reg_clk`` (interface, section
   Resets), then release both. This starts both handshakes from idle.
#. Access the register port from edge Y3 of ``reg_clk`` on (interface,
   section Resets). Reading ``ID`` (0x00) gives ``0x4350_5209`` with
   ``LANES`` = 9.
#. Write the settings (below).
#. Read ``STATUS`` until ``CORE_DOWN`` is 0 and ``SYNC`` is 1. The core
   then holds the written set.
#. Start the ``eq_`` traffic. The core accepts it from edge X6 of ``clk``
   on, and each block leaves on the ``dm_`` bus 25 cycles after it was
   sampled.

Register writes
---------------

From release 1.3, ``CONTROL`` (0x08) joins the set with its one bit
``HOLD`` (interface, Loop hold). A write to ``CONTROL`` that changes
``HOLD`` starts a copy like a gain write, and one that leaves it as it is
starts none. To hold the loop while the equalizer retrains, write
``CONTROL`` to 1, then read ``STATUS`` until one read shows ``SYNC`` at 1
and ``HELD`` at 1. To release it, write 0 and read until one read shows
``SYNC`` at 1 and ``HELD`` at 0. ``SYNC`` alone does not confirm a hold,
since the push that carries it may start before the core takes the copy,
and ``HELD`` alone does not either, since a copy of the other value may
still be on its way after two quick writes. Both resets together clear ``HOLD``. A register reset alone clears
it and releases a held loop with the copy of the reset values. A core
reset alone keeps ``HOLD`` in the register block. The core then runs the
loop unheld on the reset values, unless a copy was in flight at the reset,
and holds it again once the written set is copied in after the reset
(interface, Resets). With ``HOLD`` at 0 the macro
behaves at every functional port as release 1.2 does. Release 1.2 has no
``CONTROL``: there 0x08 reads as zero and ignores writes, and ``STATUS``
[2] reads 0.

``KP``, ``KI``, ``KF`` and ``FREQ_OFFSET`` form one set, which is copied
whole into the core after each write (interface, section Settings copy).
The order of the four writes is free, and the core always ends with the
last written set. A copy starts after each acknowledged write, so while
several registers are written in turn, the loop can run for a few cycles on
a set that mixes old and new values. Invalid blocks move neither the phase
accumulator nor the integrator (plan, section Loop arithmetic), so a change
that must reach the loop at once is written while no valid block is in the
core, at least 25 cycles after the last, and traffic resumes once ``SYNC``
reads 1. Status reads never wait for ``clk``, and the status copies are
refreshed about every six cycles of ``reg_clk``.

Power
-----

``VDD`` and ``VSS`` are pins on M9: 18 columns of each, 1.6 um wide and the
full height of the die, every 21.6 um, with ``VSS`` centred 5.4 um and
``VDD`` 8.6 um from the west edge (``flow/top/power_grid.tcl``). Below them
M8 rows, 1.6 um wide, alternate ``VDD`` and ``VSS`` every 2.988 um, so
each net repeats every 5.976 um, centred on the spine. The M8 rows land on
the tiles' M5 pins and the top's M5 straps. The chip's grid must connect to
every M9 column.

The 3% static drop is shared between the levels, since their drops add.
Sign-off fed the top at its M9 pins as ideal supplies, so the chip's grid
from its bumps down to those pins keeps what the macro leaves:

==================  ===========  ===========  ==================================
Level               VDD          VSS          Run
==================  ===========  ===========  ==================================
Top                 1.59%        1.23%        ``top_signoff_10`` (release 1.2)
Top                 1.57%        1.23%        ``top_signoff_14`` (release 1.5)
Tile                0.24%        0.26%        ``tile_signoff_10``
Macro, both levels  1.83%        1.49%        release 1.2
Macro, both levels  1.81%        1.49%        release 1.5
Left for the chip   1.17%        1.51%        release 1.2
Left for the chip   1.19%        1.51%        release 1.5
==================  ===========  ===========  ==================================

The tile's run is fed at the landings of the top's mesh. The macro draws
226.4 mW in ``top_signoff_10`` and 219.9 mW in release 1.5's
``top_signoff_14``, each an estimate, since the delay-line macros' share is
assumed (below). The figure is sign-off's power check of the top, which
counts each tile at the power of the tile's own passing run (15.55 mW, the
tile bench's workload), found in the build's sign-off folder of the tile
and made on the same tile GDS. A top run whose tile run is missing, failed
or made on another build's GDS counts the tiles at nothing (about 102 mW
in all) and says so in its notes, so a recorded figure is taken only from a
run whose notes say that each tile counts with its own run.

Scan
----

The macro has 19 chains, each within one clock domain. The tile's chains
are stitched by location; the top's are stitched by location after
placement and again, through the same flops, clock leaf by clock leaf after
the clock tree (plan, section Test):

=======================  ===========  ======  ======  ======  ==============  =====================
Chains                   Clock        1.2     1.3     1.5     1.5's change    Registers
=======================  ===========  ======  ======  ======  ==============  =====================
2t and 2t+1, t = 0 to 7  ``clk``      1115    1115    1115    1115            tile ``u_tile<t>``
16                       ``clk``      4973    4973    4980    4980            top, spine and strips
17                       ``clk``      4972    4974    4979    4981            top, spine and strips
18                       ``reg_clk``  227     230     232     235             top, register block
=======================  ===========  ======  ======  ======  ==============  =====================

The lengths are those that the shift simulation counted on the scan
netlists of the runs of record: ``top_signoff_11`` for release 1.2,
``eco_signoff_1`` for release 1.3, and the final databases of release 1.5's
top and changed top (``top_signoff_14``, ``eco_signoff_4``), 28,012, 28,017,
28,031 and 28,036 flops in all. Release 1.5's crossing repair adds 19 flops
to the top, and its chains are stitched by clock leaf, so they differ from
release 1.2's in order as well as length. The loop hold adds
``u_cdc.held`` and ``u_cdc.stat_hold[73]`` to chain 17 and ``u_regs.hold``,
``u_cdc.set_hold[52]`` and ``u_cdc.stat_copy[73]`` to chain 18. Each scan
flop passes its inverted output to the next, so a chain of odd length
returns its input inverted, which is what the shift simulation expects and
saw.

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns (100 MHz).
Every port then has 2000 ps each way (interface, section Port timing), and
every clock gate is held open. ``scan_en`` itself keeps that budget
against either clock, and its tree to the scan flops and clock gates of
both levels is timed in this mode. ``make scan-shift-top`` shifts a walking one
and a random word through every chain of the routed netlist with both
resets held low and the functional inputs at zero. ``scan_en`` is buffered
as a tree inside the macro and must be 0 in functional mode. Each
``scan_out`` leaves through an AND with ``scan_en``, so it stays low then.

Estimates
---------

``fakeregfile_64x64`` has a typical timing view only, and the kit has no
layout of it. It serves every corner with a 10% late derate, and its read
is taken early at 0.684 of typical, the kit's fast ratio of its registers
with the 5% early derate. These rest on it and are estimates:

- setup and hold of every path into and out of the sixteen delay-line
  macros, at every corner, which sign-off notes as estimates;
- the macro's power and static drop above, in which each delay-line macro
  is charged exactly 2.5 mW;
- the GDS, in which each delay-line macro is an empty cell. The chip must
  place a real memory of the same pins there, and DRC and LVS took it as
  a black box.

Views
-----

``make views`` writes each level's views into ``build/handoff/cpr/`` and
``build/handoff/cpr_tile/``. The chip needs the ``cpr`` set. The tile's
set describes the tile alone. For release 1.3, ``make views-eco`` writes
the changed top's set, with the same files and the same checks, into
``build/handoff/cpr_eco/``; its tile set is release 1.2's. In the run of
record of release 1.3 (``eco_signoff_1``) every check of that set passed.

==================================  ================================================
File                                Content
==================================  ================================================
``cpr.gds``                         layout with the tiles' and the cells' layouts
``cpr.lef``                         abstract with the pins and the blocked layers
``cpr_slow.lib``,                   timing view at SS, TT and FF, each written in a
``cpr_typical.lib``,                router session of its own corner from the
``cpr_fast.lib``                    functional constraints without the driving cell
``cpr.v``                           routed netlist, without filler cells
``cpr.spef``                        parasitics, one set for every corner
``cpr_func_slow.sdc`` and the       standalone constraints for each mode and corner,
other five                          in ps and fF, with the clock arrivals in their
                                    first lines and the sign-off driving cell, loads
                                    and derates
==================================  ================================================

The target then checks each level. For each mode and corner, OpenSTA loads
the timing view with the kit's cells and compares its pins, and those of
the abstract, with the ports of the netlist, name and direction. It reads
the SDC on the netlist with its parasitics and fails on any warning, on a
``source``, ``set`` or ``proc`` command in the file, and on a port left
without a delay that no ``set_max_delay`` bounds. KLayout then requires the
level's single top cell in the GDS, at the abstract's outline. An SDC with a port that the
netlist lacks, an SDC without the delays of ``sym_valid``, an abstract with
a pin renamed and a cut timing view each failed the check.

The target takes about ten minutes with four threads from the routed
layouts, most of it in the twelve timer sessions of the checks. In the
views run the views of both levels passed every check. The target builds
the layouts first where they are out of date, and the hand-off SDCs need
the sign-off runs of both levels, whose parasitics they read.

Open items
----------

``signoff/pending`` is empty. Sign-off times the typical corner beside the
slow and fast ones, in both modes, and ``make views`` checks the TT timing
views and SDCs as it checks the others.

Tile cell area after synthesis
==============================

The routed tile of ``tile_signoff_6`` filled 61.5% of its core against the specification's 58%.
The outline is frozen, so the only lever left was cell area. This record breaks the area added
after synthesis into its classes and follows the attempts that took it out again.

Breakdown
---------

``scripts/area_breakdown.py`` pairs the cells of the final DEF with the synthesized netlist by
instance name. A cell that synthesis made counts at its synthesized area, its swap to a scan flop
and any resizing count apart, and a cell that the layout added is classed by the name that each
step gives its cells. Fill and decap cells are left out, as the utilization check leaves them out.
The figures below are percent of the tile's core (5488.85 um2).

==========================  ===============  ===============  ===============
Class                       ``tile_area_0``  ``tile_area_2``  ``tile_area_3``
==========================  ===============  ===============  ===============
Synthesized logic           54.03%           54.03%           53.96%
Scan flop swap              3.64%            3.65%            3.65%
Resizing                    0.17%            0.19%            0.19%
Clock tree                  0.34%            0.34%            0.34%
Hold buffers                1.20%            0.13%            0.13%
Port buffers                0.66%            0.63%            0.63%
Timing repair               0.94%            0.93%            0.97%
Taps                        0.49%            0.49%            0.49%
Removed by the layout       -0.26%           -0.25%           -0.32%
**Total**                   **61.48%**       **60.40%**       **60.36%**
==========================  ===============  ===============  ===============

``tile_area_0`` is the layout of record at RTL freeze, rebuilt unchanged. The larger outline of
``top_route_8`` counts as the first attempt (``tile_area_1``). ``tile_area_2`` gives the bus
inputs the minimum delays that the top's layout shows (below), and ``tile_area_3`` adds an area
recovery after setup repair that may only size cells down or take buffers out, on paths with
slack beyond the setup margin.

Synthesis and the scan swap alone take 57.7% of the core, because the core was sized at 58% of
the synthesized scan netlist. The taps, the port buffers that sign-off requires and the clock tree
add 1.5%, so these alone come to 59.1%, and only 0.9% is left under the 60% limit of the geometry
check for timing repair and hold buffers.

Hold buffers
------------

Of the 755 hold buffers of ``tile_area_0``, 313 chains ended on the D pins of the tile's input
registers (126 on ``symbol_data``, 126 on ``delayed_data``, the rest on the phase inputs) and
about 110 on scan inputs. The functional constraints gave every input a minimum delay of 0 ps from
the tile's mean register clock, while the input registers' clocks arrive up to 17 ps after that
mean at the fast corner. The path from the first report::

    10.0   95.3 v input external delay
     5.8  101.0 v sym_data[5] (in)
    18.5  119.5 v hold923/Y (BUFx2_ASAP7_75t_R)
     3.2   91.5 ^ symbol_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.0   99.5   clock uncertainty
     7.0  106.5   library hold time

The top's layout shows what the tile's inputs really get. At the fast corner, with the tile's fast
timing view, the earliest arrival at any tile input comes 322.2 ps into the cycle
(``u_tile2/ph2_freq[5]``, launched by a top register), against 207.6 ps at that tile's clock pin
and 85.3 ps from there to the tile's mean register clock, so 29 ps after the mean. The delay
line's read data (``dly_data``) comes straight from the macros and arrives first at 477.7 ps, 185
ps after the mean. In ``tile_area_2`` the tile counted on 25 ps and 100 ps, which left 4 ps and
85 ps in hand; the top's own hold repair sees the tile's requirement through its timing view and
keeps its side. The reset and scan ports keep 0 ps, since their arrivals were not measured. With
those budgets 92 hold buffers remain, most of them on scan inputs.

Port buffers
------------

Each input feeds exactly one register and each output is driven by exactly one, so a run without
port buffers was tried: it routed at 59.92%, but sign-off's electrical check failed it
(``port_buffers``: 266 ports meet logic with no buffer or pad between), since every digital port
must have a buffer. The same run, whose shift-mode constraints still gave the inputs 0 ps, also
missed hold in shift mode by 34 ps on ``dly_data[62]``, because the shift clock is the same tree
and the same minimum applies. Both modes now carry the same minimum delays, and every port keeps
its buffer.

Attempts that did not pay
-------------------------

=========================================================  =========  ===========================
Attempt                                                    Total      What happened
=========================================================  =========  ===========================
Larger outline, 81.2 x 75.6 um (``top_route_8``)           58.0%      die wider, far feeder
                                                                      stages 80 ps short at the
                                                                      top, outline sized back
No port buffers, min input 0 ps                            60.90%     48 more hold buffers
No port buffers, power recovery after setup repair         60.85%     279 cells downsized, but
                                                                      2,985 of the 3,405 changes
                                                                      were threshold swaps
Output buffers only, slack spent on area in placement      61.48%     timing repair -0.3 points,
and repair, min input 0 ps                                            hold buffers +0.5 points
Output buffers only, min input 10 ps                       60.90%     every input register still
                                                                      took a hold buffer
Synthesis for area, min input 10 ps                        61.62%     synthesis 0.2% larger
Output buffers only, min input 25 ps on every input        60.22%     ``delayed_data`` still
                                                                      needed 124 hold buffers
Slack spent on area, min input 25 ps                       60.57%     hold buffers +0.3 points
No port buffers, min input 25 ps and 100 ps                59.92%     sign-off's electrical and
                                                                      shift hold checks fail
Area recovery after setup repair on the layout of record    61.47%     no gain at the 0 ps budget
(``tile_area_4``)
=========================================================  =========  ===========================

Result of the first round
-------------------------

``tile_area_2`` and ``tile_area_3`` routed at 60.40% and 60.36%, and sign-off's slack and
electrical checks passed on ``tile_area_2`` (setup +30.5 ps, hold +9.6 ps). Its ``sdc`` check
then failed them in the early sign-off of a CI trial:

    fail input_delay/func: dly_data[0], dly_data[100], dly_data[101] and 123 more: [0.1, 0.38] ns
    as written at SS (min at most 0, max at least 0.38); dly_valid, ph1_base[0], ph1_base[10] and
    191 more: [0.025, 0.38] ns as written at SS (min at most 0, max at least 0.38)

Both attempts were withdrawn then, on the reading that the specification's limits hold every
input's minimum delay at 0 ps. That reading was wrong. The tile's limits carry no port budget,
and the requirements leave the tile's port budgets to the project (Contractor tasks). The
``[0.0, 0.380]`` that the check enforced stood in the tile's own sign-off configuration, which
still held the first budget that the plan had given every port. The tile went back to
``tile_area_0`` (61.48%) for release 1.0 on that false reading.

Budgets from the top's layout
-----------------------------

The plan now derives each input group's minimum budget (Sizes and margins, tile port budgets):
``scripts/tile_input_arrivals.tcl`` times the top of release 1.0 at the fast corner with the
tile's fast view and gives each group's earliest arrival after the tile's mean register clock,
and the plan takes its margins off. The constraints of both modes and the port entries of the
tile's sign-off configuration carry the result::

    group dly_data   earliest   201.2 ps after the tile's mean register clock (u_tile3/dly_data[15] ...)
    group ph2_freq   earliest    43.8 ps after the tile's mean register clock (u_tile2/ph2_freq[14] ...)
    group rst_n      earliest    46.9 ps after the tile's mean register clock (u_tile3/rst_n ...)
    group scan_in    earliest   104.6 ps after the tile's mean register clock (u_tile4/scan_in[1] ...)
    group sym_data   earliest    44.6 ps after the tile's mean register clock (u_tile3/sym_data[17] ...)

The tile routed from these constraints (``tile_area_5``) took 82 hold buffers in all, against
755 in ``tile_area_0``, and none of them on an input register:

==========================  ===============  ===============
Class                       ``tile_area_0``  ``tile_area_5``
==========================  ===============  ===============
Synthesized logic           54.03%           54.03%
Scan flop swap              3.64%            3.65%
Resizing                    0.17%            0.19%
Clock tree                  0.34%            0.34%
Hold buffers                1.20%            0.11%
Port buffers                0.66%            0.63%
Timing repair               0.94%            0.93%
Taps                        0.49%            0.49%
Removed by the layout       -0.26%           -0.25%
**Total**                   **61.48%**       **60.38%**
==========================  ===============  ===============

One more run (``tile_area_6``) kept the netlist through timing-driven placement, so that only
the tree stage's repair could add cells. The placement's repair passes had added 567 buffers, and
without them the tree stage found 562 failing endpoints and added repair and design buffers of
its own, and the router's hold padding grew from 65 to 166 buffers: 60.48%, not kept.

Result of the layout changes
----------------------------

``tile_area_5`` was the tile's layout of record for release 1.1. Its 60.38% was the best routed
figure of the layout changes, against the specification's 58%. Synthesis and the scan swap alone
took 57.7% of the core, because the core was sized at 58% of the synthesized scan netlist, and the
taps, the port buffers that sign-off requires and the clock tree added 1.5%, so the classes that
limited the tile were the synthesized logic and those three. A tile at 58% needed about 4% less
cell area, and the outline is frozen.

Area recovered in the RTL
-------------------------

The classes above showed that the limit was the synthesized netlist itself, so the next round
looked for cell area in the tile's RTL that serves no function at this clock, inside the frozen
outline. ``make area-tile`` now also splits the synthesized netlist by unit
(``scripts/area_by_unit.py``): each register and clock gate belongs to the unit of its RTL name,
each logic cell to the units of the registers that it feeds (shared equally, 1.8 um2 in all), and
each flop carries the area of its later scan swap. Figures are um2 with the scan swap, and the last
column is percent of the tile's core. The first columns are the netlist of release 1.1, the last
the netlist after the three changes below (commit c521e62).

===================================  ======  ========  =======  ======  ========  =======
Unit (nine lanes where per lane)     Flops   um2       Core     Flops   um2       Core
===================================  ======  ========  =======  ======  ========  =======
Lane phase ``base + j*freq``         162     126.2     2.30%    162     125.9     2.29%
Sine and cosine tables               324     482.6     8.79%    324     417.3     7.60%
Rotator products                     1080    1697.1    30.92%   648     1644.8    29.97%
Rotator rounding and saturation      252     370.9     6.76%    252     346.7     6.32%
Slicer and detector products         162     136.9     2.49%    90      109.9     2.00%
Lane error                           90      55.0      1.00%    90      36.7      0.67%
Lane clock gates (90 ICG)            0       25.6      0.47%    0       25.6      0.47%
Lane valid flags                     64      27.7      0.50%    64      27.7      0.50%
Tile sum                             14      22.9      0.42%    14      23.1      0.42%
Output registers                     141     64.5      1.18%    141     64.5      1.18%
Input registers and phase copies     444     162.5     2.96%    444     162.2     2.95%
Reset stage and output ports         1       6.8       0.13%    1       6.8       0.13%
**Total**                            2734    3178.7    57.91%   2230    2991.1    54.49%
===================================  ======  ========  =======  ======  ========  =======

By function and by kind of cell (um2 with the scan swap):

=================================  ========  ========  ==============================  ========  ========
Function                           1.1       c521e62   Kind of cell                    1.1       c521e62
=================================  ========  ========  ==============================  ========  ========
Flops with their scan swap         996.8     813.0     Flops (DFFHQN)                  797.5     650.4
Multipliers (rotator, detector)    1381.3    1485.7    Scan swap                       199.3     162.6
Adders, rounding and saturation    386.1     343.6     Full and half adders            585.9     574.8
Tables and their quadrant muxes    364.5     299.0     AND-OR and OR-AND               997.5     946.5
Valid, reset and output gating     26.3      26.3      Exclusive or                    140.8     167.0
Clock gates                        23.6      23.6      Simple gates, inverters         434.1     466.2
=================================  ========  ========  ==============================  ========  ========

The rotators are 38% of the core: their Booth rows and carry-save trees alone are 24%. Each
rotator held its products as a 16-bit sum row and a 14-bit carry row for each output, 60 flops,
although the rounding stage reads only the upper byte of the sum, its carry in from the low byte
and whether the low byte is all ones.

Levers and their estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each estimate was made from the first table before the change was built; each change was judged
at synthesis and then laid out together with the others.

==============================================  ==================  ==================  =========
Change                                          Estimate            At synthesis        Commit
==============================================  ==================  ==================  =========
Rotator product register: upper byte of sum     432 flops, about    -128.3 um2          430ca68
and carry, the low byte's carry and all-ones     -158 um2, less a
flag, 18 flops an output in place of 30         low-byte carry
Phase detector: difference formed at cycle 3,   72 flops, about     -50.5 um2           c521e62
delayed at cycle 4 (10 flops a lane, was 18)    -26 um2, and the
                                                error adder
Sine and cosine as sign and magnitude, the      about -65 um2 of    -8.8 um2 (tables    65fa576
sign taken by the rotator's Booth rows          negation            -65, rotator +57)
==============================================  ==================  ==================  =========

Synthesis and the scan swap went from 3178.7 to 2991.1 um2, 57.9% to 54.5% of the core. These
count every synthesized cell; the class tables count only the cells that the layout keeps, which is
why release 1.1's netlist reads 57.7% there. The sign
fold gained least, because the Booth rows then need the sign in every row's negative flag and the
constant row, which gave back most of what the tables lost. The locked benches pass unchanged on
the new RTL, since the results are bit-exact.

Levers not tried, and why:

- One phase input copy per five lanes (two copies in place of three, 64 flops, about 23 um2): the
  plan clones them per four lanes for the fanout rule (design review R5), and the tile's worst
  broadcast flop already drives 14 sinks.
- The whole sum in the product register (9 flops an output, a further 324 flops, about 118 um2):
  the products stage's worst path is about 800 ps at SS after routing (Booth select and four
  carry-save levels), and a 16-bit carry on top of it would not fit 941 ps.
- A three-multiplication complex product: it needs pre-added table values (two more 10-bit
  registers a table pair) and an adder on the symbol's path into the Booth select, which is the
  products stage's critical path.
- Synthesis for area or at a relaxed period: the earlier run for area gave 0.2% more area (first
  round, above), and the layout closes the clock only after repair. Not needed once the RTL changes
  met the target.
- Sharing the lanes' valid flags (64 flops, 23 um2): each lane keeps its own so that no flag drives
  more than 16 sinks.

Routed result
~~~~~~~~~~~~~

The first layout of the new netlist (``tile_area_7``) was not in the frozen outline. The floorplan
script still sized the core from the synthesized netlist at 58%, as it had at RTL freeze, so the
smaller netlist got a die of 76.842 x 71.28 um, and the top's global route on that tile
overflowed (36,148 tracks, 55 gcell edges short). The floorplan now takes the frozen core's 264
rows of 1426 sites, and the placed-design check in CI holds the tile's die to the frozen outline
(it fails on the DEF of ``tile_area_7``: ``FAIL outline: die 76.842 x 71.280 um, frozen at 79.164 x
73.44 um``). ``tile_area_8`` lays out the new netlist in the frozen outline with the constraints of
``tile_area_5``:

==========================  ===============  ===============
Class                       ``tile_area_5``  ``tile_area_8``
==========================  ===============  ===============
Synthesized logic           54.03%           51.12%
Scan flop swap              3.65%            3.01%
Resizing                    0.19%            0.22%
Clock tree                  0.34%            0.24%
Hold buffers                0.11%            0.15%
Port buffers                0.63%            0.63%
Timing repair               0.93%            0.99%
Taps                        0.49%            0.49%
Removed by the layout       -0.25%           -0.41%
**Total**                   **60.38%**       **56.86%**
==========================  ===============  ===============

Sign-off's slack and electrical checks pass on it (``signoff run --only slack,electrical,sdc``):
setup +25.7 ps at SS and hold +9.7 ps at FF, against +30.0 and +9.5 ps for ``tile_area_5``.
SLVT is 0.7% of 22,560 cells. The routed tile is 3120.8 um2 of cells, under the 3183 um2 that 58%
of the core allows.

Layout of record
~~~~~~~~~~~~~~~~

With scan enable timed in the shift mode and the tile's input budgets derived again on the top laid
out on this tile (plan, Sizes and margins), the tile was laid out once more. ``make signoff`` in a
clean checkout of 5557797 rebuilt it byte for byte and passed it (``tile_signoff_10``, SIGNOFF
PASS, 28 checks); the geometry check reads::

    PASS geometry: cpr_tile utilization 57.1% (3132.6 um2 of cells in 5488.8 um2 of core), within 56 to 58%, outline 79.164 x 73.440 um as frozen

==========================  ===============  ===================
Class                       ``tile_area_5``  ``tile_signoff_10``
==========================  ===============  ===================
Synthesized logic           54.03%           51.42%
Scan flop swap              3.65%            3.07%
Resizing                    0.19%            0.21%
Clock tree                  0.34%            0.23%
Hold buffers                0.11%            0.25%
Port buffers                0.63%            0.73%
Timing repair               0.93%            0.66%
Taps                        0.49%            0.49%
Removed by the layout       -0.25%           -0.11%
**Total**                   **60.38%**       **57.07%**
==========================  ===============  ===================

The hold buffers grew from 115 to 188 with the lower input budgets (20 ps on the bus in place of
25 ps, 60 ps on the scan inputs in place of 85 ps). Setup is +31.7 ps at SS and hold +9.0 ps at FF. The row ``tile_utilization`` is closed.

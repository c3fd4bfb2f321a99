Corbridge-CPR interface
=======================

Corbridge-CPR takes 8 x ``LANES`` equalized 16QAM symbols per cycle of ``clk``
on the ``eq_`` bus, removes the carrier phase, and returns the same number of
corrected symbols per cycle on the ``dm_`` bus. Settings and status use a
request and acknowledge register port on ``reg_clk``. ``LANES`` is 9, so the
buses carry 72 symbols (1008 bits) per cycle.

All times in cycles below are exact in zero-delay RTL simulation. In silicon
each crossing between ``clk`` and ``reg_clk`` can take one cycle more or less
of the receiving clock.

Ports
-----

============== ==== ============ =========== ================================================================
Port           Dir  Width        Clock       Function
============== ==== ============ =========== ================================================================
``clk``        in   1                        core clock, 1.0625 GHz (941 ps)
``rst_n``      in   1            ``clk``     core reset, active low, synchronized inside
``eq_valid``   in   1            ``clk``     qualifies every symbol of ``eq_data`` in this cycle
``eq_data``    in   14 x 8 x L   ``clk``     symbol ``k`` at ``[14k+13:14k]``
``dm_valid``   out  1            ``clk``     qualifies every symbol of ``dm_data`` in this cycle
``dm_data``    out  14 x 8 x L   ``clk``     symbol ``k`` at ``[14k+13:14k]``; zero while ``dm_valid`` is low
``reg_clk``    in   1                        register-port clock, 250 MHz, asynchronous to ``clk``
``reg_rst_n``  in   1            ``reg_clk`` register-port reset, active low, synchronized inside
``reg_req``    in   1            ``reg_clk`` request, held until acknowledged
``reg_we``     in   1            ``reg_clk`` 1 for a write, 0 for a read; held with ``reg_req``
``reg_addr``   in   8            ``reg_clk`` register address; held with ``reg_req``
``reg_wdata``  in   32           ``reg_clk`` write data; held with ``reg_req``
``reg_ack``    out  1            ``reg_clk`` high for one cycle per request
``reg_rdata``  out  32           ``reg_clk`` read data, valid while ``reg_ack`` is high; zero otherwise
``scan_en``    in   1                        scan shift enable; 0 in functional mode
``scan_in``    in   19                       scan chain inputs
``scan_out``   out  19                       scan chain outputs; tied low in the RTL
============== ==== ============ =========== ================================================================

L is ``LANES``. Each symbol holds I in its upper 7 bits and Q in its lower 7
bits, both two's complement (-64 to 63). Symbol 0 (bits 13:0) is the earliest
in time and symbol 8L-1 the latest.

Scan chains 2t and 2t+1 run through tile ``u_tile<t>``, chains 16 and 17
through the top's ``clk`` registers and chain 18 through the top's
``reg_clk`` registers. Every chain stays within one clock domain.

Symbol bus
----------

The ``eq_`` bus has no back-pressure. Every cycle in which ``eq_valid`` is
sampled high at a rising edge of ``clk`` carries one block of 8L symbols, and
every block that the core accepts comes out on the ``dm_`` bus exactly 25
cycles later: a block sampled at edge ``n`` is driven on ``dm_valid`` and
``dm_data`` from edge ``n + 25`` to edge ``n + 26``. Blocks keep their order
and spacing. A cycle with ``eq_valid`` low carries nothing, and ``eq_data`` is
then ignored.

Output symbol ``k`` is input symbol ``k`` turned by the recovered phase, with
rounding to nearest (ties away from zero) and saturation to 7 bits. The
arithmetic is given bit for bit in the plan (Loop arithmetic) and in the
reference model.

Port timing
-----------

Every port budget counts from the clock as it arrives at this block's
registers, not from its clock pin, so the chip must clock the equalizer
that drives ``eq_`` and the demapper that takes ``dm_`` with that same
insertion delay, within its own skew budget. The register port and the scan
ports follow the same rule on their clocks. The table gives the functional
mode; in the shift mode, with both clocks at 10 ns, every port has 2000 ps
each way. ``scan_en`` must be 0 throughout the functional mode. In the
shift mode it is timed like the other ports, from the mean arrival of
either clock, because the scan flops and clock gates of both take it.

================================  ========  ========  =================================
Ports                             Max (ps)  Min (ps)  Counted from
================================  ========  ========  =================================
``eq_valid``, ``eq_data`` in      380       0         mean arrival of ``clk``
``dm_valid``, ``dm_data`` out     420       0         mean arrival of ``clk``
``reg_`` inputs and outputs       2000      0         mean arrival of ``reg_clk``
``scan_in``, ``scan_out``         380, 420  0         mean arrival of the chain's clock
================================  ========  ========  =================================

An input delay is the latest (max) and earliest (min) time after that edge
at which the input changes; an output delay is the time before the next
edge by which the output must be stable (max) and the hold it needs (min).

The reference edge of each clock is fixed as follows:

- The mean arrival is taken over the top's own rising-edge registers, each
  counted midway between its early and late arrival. Registers inside the
  tiles, the delay-line macros and the clock gates are not counted.
- Each corner has its own mean. The budgets count from the top register
  whose arrival lies nearest that mean, with its early arrival under a min
  delay and its late arrival under a max delay.
- The hand-off SDC of each mode and corner writes these references as
  numbers. Each of its port delays counts from the edge at the clock pin
  and already holds the reference arrival. It is resolved on sign-off's
  own parasitics of that corner, so its references are sign-off's.

Timing of both levels together uses these same references, taken from the
hand-off SDC of the corner, and not a mean over the registers of both
levels, which lies elsewhere.

The mean arrivals of the signed-off layouts, as the hand-off SDC writes
them, are the insertion delays that the chip's clock tree must match
(release 1.2's top from run ``top_signoff_10``, release 1.5's from
``top_signoff_14``):

======  =================  =================  =====================  =====================
Corner  ``clk``, 1.2 (ps)  ``clk``, 1.5 (ps)  ``reg_clk``, 1.2 (ps)  ``reg_clk``, 1.5 (ps)
======  =================  =================  =====================  =====================
SS      440.7              419.6              80.4                   79.9
TT      353.9              335.7              61.9                   61.6
FF      307.6              290.5              51.8                   51.6
======  =================  =================  =====================  =====================

Register port
-------------

A master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds all four until it samples ``reg_ack`` high. The port acknowledges
a request at the first rising edge of ``reg_clk`` at which it samples
``reg_req`` high while ``reg_ack`` is low, so ``reg_ack`` is high for exactly
one cycle per request. A write takes effect at that edge, and a read returns
the register's value at that edge on ``reg_rdata`` while ``reg_ack`` is high.
The master can raise its next request in the cycle after the acknowledge,
which gives one access every two cycles. Reads never wait for ``clk``.
``reg_rdata`` is zero except in the cycle in which ``reg_ack`` answers a
read.

Registers
---------

Addresses not listed read as zero and ignore writes. Writes to read-only
registers and to unused bits are acknowledged and ignored. Unused bits read
as zero.

======= ================ ==== ============== ================================================================
Address Name             Type Reset          Fields
======= ================ ==== ============== ================================================================
0x00    ``ID``           RO   0x4350_5209    [31:8] 0x435052, [7:0] ``LANES``
0x04    ``KP``           RW   0x100          [11:0] proportional gain, unsigned
0x05    ``KI``           RW   0x004          [11:0] integral gain, unsigned
0x06    ``KF``           RW   0x000          [11:0] feedforward gain, unsigned; zero turns it off
0x07    ``FREQ_OFFSET``  RW   0x0000         [15:0] frequency offset, two's complement, 2^-16 turn per symbol
0x08    ``CONTROL``      RW   0x0            [0] ``HOLD``, holds the loop (Loop hold); release 1.3 and later
0x10    ``STATUS``       RO   0x1            [0] ``CORE_DOWN``, [1] ``SYNC``, [2] ``HELD`` (release 1.3 and later)
0x11    ``FREQ``         RO   0              [23:0] loop frequency ``F``, sign-extended to 32 bits
0x12    ``BLOCKS``       RO   0              [31:0] valid blocks counted by the core, wrapping
0x13    ``ERROR``        RO   0              [15:0] last valid block's error sum ``E``, sign-extended
======= ================ ==== ============== ================================================================

``KP``, ``KI``, ``KF``, ``FREQ_OFFSET`` and ``CONTROL`` form the settings
set. They live on ``reg_clk`` and are copied as one set into the core
(Settings copy).
``FREQ``, ``BLOCKS``, ``ERROR`` and the core's set-loaded flag form the
status set, which the core pushes into copies on ``reg_clk`` (Status push).

``BLOCKS`` counts a block at the edge at which the NCO advances for it
(plan, Pipeline, cycle -4). ``ERROR`` holds ``E`` of the last valid block
(plan, Pipeline, cycle 8), as the ``E`` register stands before the edge at
which the push starts, and the core's reset clears it. ``CORE_DOWN`` is high when no status push
has landed in the last 16 cycles of ``reg_clk``, which happens when the core
is in reset or ``clk`` has stopped. ``SYNC`` is high when ``set_pending``,
``set_req`` and the synchronized ``set_ack`` are all low and the last pushed
status says that the core holds a copied set. ``HELD`` is the hold that the
core applies, as the last status push carried it.

Release 1.2 has neither ``CONTROL`` nor ``HELD``: there address 0x08 reads
as zero and ignores writes, and ``STATUS`` [2] reads as zero. Release 1.3
adds both by an engineering change on release 1.2's layout. With ``HOLD``
at 0, release 1.3 behaves at every functional port exactly as release 1.2
does, writes of 0 to ``CONTROL`` included. The scan chains hold the new
flops (Test), so shift patterns of release 1.2 do not apply to it.

Settings copy
-------------

The copy is a four-phase handshake. Its registers on ``reg_clk`` are the
request ``set_req``, the held set ``set_hold``, the flag ``set_pending``, a
two-flop synchronizer of the core's ``set_ack`` and a two-flop synchronizer
of the core's reset. That reset is the one that the core's registers take,
low as sampled from E6 to X5 (Resets), not ``rst_n`` itself. Its registers
on ``clk`` are a two-flop synchronizer of ``set_req``, ``set_ack``, the
core's set ``set_core``, the flag ``set_loaded`` and a two-flop
synchronizer of the register block's reset, which is low as sampled from R3
to Y2. ``set_core`` holds ``FREQ_OFFSET`` as it is, the three gains as
radix-4 digits (plan, Loop arithmetic) and ``HOLD``, all loaded at one
edge. Below, a domain is seen running at an edge when the output of its
reset synchronizer is high as sampled at that edge. The samples of the
edge before, of that output and of each side's own reset, are held in
registers with no reset, so no reset clears them.

At each rising edge of ``reg_clk``, outside reset, these rules apply in
order, and a later one wins where two set the same register:

- A write to a settings register sets ``set_pending``.
- Otherwise, if ``set_req`` is low, the synchronized ``set_ack`` is low,
  ``set_pending`` is set and the core is seen running at this edge:
  ``set_hold`` takes the five settings registers, ``set_req`` rises and
  ``set_pending`` clears.
- If ``set_req`` is high and the synchronized ``set_ack`` is high,
  ``set_req`` falls.
- If a status push lands with the core's ``set_loaded`` low while
  ``set_req`` is low, ``set_pending`` is set.

At each rising edge of ``clk``, outside reset:

- If the core was also out of reset at the edge before, the register block
  is seen running at this edge and at the edge before, the synchronized
  ``set_req`` is high and ``set_ack`` is low: ``set_core`` takes
  ``set_hold``, ``set_loaded`` is set and ``set_ack`` rises.
- If the synchronized ``set_req`` is low and ``set_ack`` is high,
  ``set_ack`` falls.

While the register block is in reset, ``set_pending`` is set and
``set_req`` falls only when the synchronized ``set_ack`` is high, or when
the register block has been in reset with the core seen in reset at each
of the four ``reg_clk`` edges before this one. Otherwise it holds, so ``set_hold``
stays still until the core has taken it. While the core is in reset,
``set_core`` takes the reset values of the settings registers,
``set_loaded`` clears, and ``set_ack`` falls only when the synchronized
``set_req`` is low. It never rises in reset. ``set_hold`` has no reset and
the synchronizers have none either, so they follow their inputs through
either reset. Resets during a transfer gives what this means for a copy in
flight.

All of ``set_core`` changes at one edge of ``clk``. The loop reads
``set_core`` as it stands before each edge (plan, Loop arithmetic). While
both domains run, a copy starts at the first ``reg_clk`` edge after the
write's acknowledge, and ``set_core`` changes at the third rising edge of
``clk`` after the edge at which ``set_req`` rises. A write that lands while
a copy is in flight is held in ``set_pending``, and its copy starts once
the four phases end, so the core always ends with the last written set.
Two writes to the same register before a copy starts reach the core as the
second value alone.

Status push
-----------

The push is a four-phase handshake the other way. Its registers on ``clk``
are ``stat_req`` and the held status ``stat_hold``, with the synchronizers
of ``stat_ack`` and of the register block's reset. On ``reg_clk`` they are
a synchronizer of ``stat_req``, ``stat_ack``, the status copies and the
counter ``stat_age``, with the synchronizer of the core's reset.

At each rising edge of ``clk``, outside reset:

- If ``stat_req`` is low, the synchronized ``stat_ack`` is low and the
  register block is seen running at this edge: ``stat_hold`` takes ``F``,
  the block count, ``E``, ``set_loaded`` and the hold in ``set_core``, each
  as it stands before the edge, and ``stat_req`` rises.
- If ``stat_req`` is high and the synchronized ``stat_ack`` is high,
  ``stat_req`` falls.

At each rising edge of ``reg_clk``, outside reset:

- If the register block was also out of reset at the edge before, the core
  is seen running at this edge and at the edge before, the synchronized
  ``stat_req`` is high and ``stat_ack`` is low, the push lands: the copies
  take ``stat_hold``, ``stat_ack`` rises and ``stat_age`` clears.
- At every other edge ``stat_age`` counts up and holds at 16, and if the
  synchronized ``stat_req`` is low and ``stat_ack`` is high, ``stat_ack``
  falls at that same edge.

``CORE_DOWN`` is ``stat_age`` equal to 16. While the register block is in
reset, the copies are clear, ``stat_age`` is 16 and ``stat_ack`` falls
only when the synchronized ``stat_req`` is low. While the core is in reset,
``stat_req`` falls only when the synchronized ``stat_ack`` is high, or when
the core has been in reset with the register block seen in reset at each of
the 16 ``clk`` edges before this one. No push waits for a count of edges after a
reset of either domain, so a core reset has no wait to restart. A push
lands about every six cycles of ``reg_clk`` while both clocks run.

Loop hold
---------

Firmware sets ``HOLD`` while the equalizer retrains, because the slicer's
decisions and so the detector's errors are then noise, and clears it once
the equalizer has converged. ``HOLD`` travels with the other settings: a
write to ``CONTROL`` that changes ``HOLD`` starts a settings copy like a
write to a gain, and the core applies the hold at the edge at which
``set_core`` changes, together with the gains and ``FREQ_OFFSET`` of the
same copy. A write to ``CONTROL`` that leaves ``HOLD`` as it is starts no
copy.

While the hold in ``set_core`` is 1, the loop filter takes a zero error for
its proportional and integral terms (plan, Loop arithmetic):

- ``P`` and ``D`` are zero, so ``acc`` gains no proportional step and ``I``
  keeps its value.
- ``F = I + FREQ_OFFSET*256`` keeps its value unless ``FREQ_OFFSET``
  changes, and ``acc`` goes on gaining ``8*LANES*F`` for each valid block.
- The feedforward offset ``O = (E*KF + 2048) >>> 12`` still follows ``E``
  and ``KF``, so the second rotation is unchanged.
- Symbols keep flowing with the same latency, and ``FREQ``, ``BLOCKS`` and
  ``ERROR`` keep reporting.

A block's products use ``set_core`` as it stands before the edge at which
they are formed, as for a gain change, so the hold starts and ends at a
block boundary. Writing ``HOLD`` to 0 lets the loop go on from the ``I``
and ``acc`` that it held. ``KP`` and ``KI`` keep their written values
while the loop is held and read back unchanged.

Firmware confirms a hold or a release by reading ``STATUS`` until one read
shows ``SYNC`` at 1 and ``HELD`` equal to ``HOLD``. Neither alone is
enough. ``SYNC`` can read 1 before the push that carries a new hold has
landed, because that push may have started before the core took the copy.
``HELD`` can equal ``HOLD`` while a copy that carries the other value is
still on its way: with the loop held, a write of 0 and then at once of 1
leaves ``HELD`` at 1, yet the core applies the copy of 0 before the copy of
1 holds the loop again. ``SYNC`` at 1 means that no copy is pending or in
flight, so the core has applied the last written set, and ``HELD`` in the
same read shows that hold from the core's side.

Resets during a transfer
------------------------

A reset never moves a request or an acknowledge out of turn. A sender's
reset keeps its request until the synchronized acknowledge is high. A
receiver's reset lets its acknowledge fall only once its synchronizer shows
the request low, and never raises it. A sender reloads its held set only
when its request and the synchronized acknowledge are both low. Outside a
joint reset (below) that happens only after the receiver has seen the
request fall, and every acknowledge answers a request that is still high.

A receiver takes a request only at an edge at which it was out of reset at
the edge before too, and only when it has seen the sender running at both
edges. At the first two edges after its clock restarts, a receiver acts on
what its synchronizers sampled before the stop. This is safe because a
request falls unanswered only within a joint reset (below). A copy is not
taken while the register block is seen in reset, and a push does not land
while the core is seen in reset. Each is taken once its sender is seen
running again. This holds with either clock stopped or restarted at any
phase, during a reset or after it ends. For example, after a register reset
while ``clk`` is stopped with ``set_req`` in the core's synchronizer, the
core, which never saw that reset, takes the set from before the reset at
the first or second edge after ``clk`` runs again, and the copy of the
reset values follows.

A request falls without an acknowledge only within a joint reset. The
register side drops ``set_req`` once the register block has been in reset
with the core seen in reset at each of the last four edges of ``reg_clk``
(16 ns), and the core drops ``stat_req`` once it has been in reset with the
register block seen in reset at each of the last 16 edges of ``clk``
(15.1 ns). Each wait is longer than the receiver's view of the sender's
reset can lag, three periods of the receiver's clock (2.8 ns for ``clk``,
12 ns for ``reg_clk``). The receiver therefore sees the sender in reset
before the request falls, and takes nothing until it has seen the sender
running at two edges, by which time its synchronizer shows the request low.
At power-up this brings both handshakes to idle. When a clock stops just
after such a drop, the receiver's synchronizer can hold the dropped request
while the sender, out of reset, reloads its held set. The receiver cannot
take it, because the samples that it took before the stop show the sender
in reset, and by the time it has seen the sender running at two edges its
synchronizer shows the request low. So a held set (``set_hold`` or
``stat_hold``) never changes while the other domain can capture it.

If ``clk`` stops between X5 and X6, the core takes nothing before X7. At
X7 it can take a request on ``set_req`` as sampled at X5 and the register
block's reset as sampled at X4 and X5. A request that the core
acknowledged before its reset is not taken again, because ``set_ack``
stays high until the core's synchronizer shows the request low. The
register side cannot start the next copy, and so cannot reload
``set_hold``, until it has seen ``set_ack`` fall. The core's reset returned
``set_core`` to the reset values, so the core runs on them until a copy
lands. That is the next copy if a write is pending, and otherwise the copy
that follows the first push with ``set_loaded`` low. Either way the core
ends with the last written set.

``SYNC`` reports the status as last pushed. After a core reset it can
therefore read high until the first push that the core starts after X6
lands, which is within 10 cycles of ``reg_clk`` after X6 while both clocks
run. A push that was in flight when the core entered reset lands with the
values from before the reset, once the register side has seen the core
running at two edges.

Resets
------

Both resets are synchronous inside, so each needs its clock running, and
each must be held low for at least one rising edge of its clock. At power-up
both must be held low together, with both clocks running, for at least 8
cycles of ``reg_clk``, so that each handshake starts from idle.

``rst_n`` passes a two-flop synchronizer and then a pipeline of three
registers of equal depth to every part of the core, so the core enters and
leaves reset at one edge. Count the rising edges of ``clk`` at which
``rst_n`` is sampled low as E1, E2 and so on, and those at which it is
sampled high after it rises as X1, X2 and so on.

- At E6 every register of the core takes its reset value. ``dm_valid`` and
  ``dm_data`` are zero from E6 on. Blocks sampled before E6 that have not
  left on the ``dm_`` bus by E6 are dropped.
- ``eq_`` transfers sampled at E6 and later, up to X5, are not accepted.
- X6 is the first edge at which the core accepts an ``eq_`` transfer again.
  The loop state (``acc``, ``I``, ``F``) starts from zero and ``set_core``
  from the reset values.

``reg_rst_n`` passes a two-flop synchronizer alone. Count the rising edges
of ``reg_clk`` at which it is sampled low as R1, R2 and so on, and those at
which it is sampled high after it rises as Y1, Y2 and so on.

- A request sampled at R1 or R2 is served normally. From R3 every register
  of the register block takes its reset value, and no request is
  acknowledged.
- Y3 is the first edge at which a request is acknowledged.

A reset of one domain alone does this to the other:

- Core reset alone: the register port keeps working. Writes during the core
  reset are acknowledged and read back. ``CORE_DOWN`` rises at most 16
  cycles of ``reg_clk`` after the last push. A settings copy in flight at
  the core's reset that the core has not yet acknowledged is kept and taken
  from X7, and no copy starts while the core is seen in reset. Otherwise the
  core runs on the reset values of the settings after X6 until the first
  status push tells the register block that ``set_loaded`` is low, and the
  copy that follows brings the core the written set. ``SYNC`` is high once
  a push with ``set_loaded`` high lands after that copy.
- Register reset alone: the core keeps running on ``set_core``. It takes a
  copy that was in flight once it sees the register block running again.
  When the register block leaves reset it copies the reset values of the
  settings to the core, which applies them at one edge. No status push
  lands during the register reset or before Y4, so ``CORE_DOWN`` reads high
  after it until the first push lands.

The hold follows the same rules as the other settings:

- Register reset alone: ``HOLD`` reads 0 from Y3. The core keeps the hold
  it applies until the copy of the reset values lands, which releases the
  loop together with the reset gains. A write of ``HOLD`` to 1 sampled at
  R1 starts its copy at R2 if no copy is in flight. The register block's
  reset shows at the core no later than that request, so the core takes the
  copy only once it sees the register block running again, and the copy of
  the reset values follows it and releases the loop. One sampled at R2
  holds off the copy at that edge, and the register block is in reset at
  R3, so the core never applies it. ``HELD`` reads 0 at Y3, because the
  status copies are cleared, and then shows the core's hold as each push
  lands, so it can read 1 again until the copy of the reset values has
  reached the core and a push has followed.
- Core reset alone: ``HOLD`` keeps its written value. The core's hold is 0
  from E6, with ``acc``, ``I`` and ``F`` from zero at X6. If a copy is in
  flight at E6 and not yet acknowledged, the core takes it from X7,
  ``HOLD`` included, so it holds the loop from then when that copy carries
  1. Otherwise the loop runs unheld on
  the reset values of the settings from X6 until the copy that follows the
  first push with ``set_loaded`` low brings the written set, ``HOLD``
  included. ``HELD`` reads the last value pushed before the reset until the
  first push after X6 lands, and then the core's hold as each push lands.
  The synchronizers of a copy and a push can resolve one edge apart, so a
  second copy of the same set may follow the first after X6. It changes
  nothing in the core.
- Both resets together: ``HOLD``, the core's hold and ``HELD`` are 0.

At the first access after each reset ends:

============================== ============================================ ==============================================
Reset                          ``CONTROL`` reads                            ``STATUS`` reads
============================== ============================================ ==============================================
Register reset alone (at Y3)   0x0                                          0x1: ``CORE_DOWN`` 1, ``SYNC`` 0, ``HELD`` 0
Core reset alone (first        the value last written                       the last status pushed before the core's
``reg_clk`` edge after                                                      reset, with ``CORE_DOWN`` 1 if no push has
``rst_n`` rises)                                                            landed in the last 16 cycles of ``reg_clk``
Both resets (at Y3)            0x0                                          0x1
============================== ============================================ ==============================================

Collisions
----------

=============================================== ====================================================================
Case                                            Outcome
=============================================== ====================================================================
Write while a copy is in flight                 The register reads back the new value at once; a second copy follows
                                                the first, and the core ends with the new value
Two writes before a copy starts                 The core gets the later value only
Write to a setting, read of it next             The read returns the written value
Read of status while a push lands               The read returns the copy as it stood before the acknowledging edge;
                                                one push updates all status registers at one edge, but two reads
                                                can see different pushes
Request during register reset                   Not acknowledged; if still held at Y3, acknowledged then
Request during core reset                       Served normally; status reads return the last pushed values and
                                                ``CORE_DOWN`` rises once the pushes stop
``eq_`` transfer during core reset              Not accepted, and nothing appears on ``dm_`` for it
Gain change while blocks stream                 The new set takes effect at one edge of ``clk``; every product
                                                stage after it uses all four new fields
Settings copy against a core reset              A copy in flight and not yet acknowledged when the core leaves reset
                                                is taken from X7; a status push with ``set_loaded`` low starts
                                                another one
``HOLD`` write while a copy is in flight        Held in ``set_pending``; the next copy brings the hold, and the core
                                                applies it at that copy's edge
``HOLD`` and gain writes before one copy starts One copy carries both, and the core applies them at one edge
``HOLD`` and gain writes in successive copies   Each copy's fields take effect at its own edge, in the order of the
                                                copies
``HOLD`` write at R1                            Acknowledged; its copy starts at R2 if none is in flight, and the core
                                                applies it once it sees the register block running again, just
                                                before the copy of the reset values releases the loop
``HOLD`` write at R2                            Acknowledged; its copy never starts, and ``HOLD`` reads 0 from Y3
``CONTROL`` write that leaves ``HOLD`` as it is Acknowledged; no copy starts
``HOLD`` set through a core reset               The loop runs unheld from X6 until the copy that follows the first
                                                push after X6 brings the hold back, unless a copy carrying the hold
                                                was in flight at E6 and not yet acknowledged, which holds it from X7
                                                (Resets)
=============================================== ====================================================================

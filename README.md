# Corbridge-CPR

Corbridge-CPR is the decision-directed carrier phase recovery block of a
400G coherent-lite transceiver DSP, hardened in ASAP7 at 1.0625 GHz
(941 ps). It takes 72 equalized 16QAM symbols per cycle (76.5 GBd), turns
each by the recovered carrier phase and hands them to the demapper. Eight
copies of one hardened tile (`cpr_tile`, nine lanes each) do the per-lane
work. The top level (`cpr`) holds the input and output pipelines, a
1008-bit delay line of sixteen `fakeregfile_64x64` macros, the cross-tile
reduction, the second-order loop filter, the NCO, the feedforward estimator
and a register block on its own 250 MHz clock. From release 1.3 the loop
can be held by a register while the equalizer retrains (`CONTROL` at 0x08,
`STATUS` [2] `HELD`; interface, Loop hold).

![Routed top level of release 1.5](runs/top_signoff_14/cpr.png)

![Changed top of release 1.5, with each cell of the loop hold in red](runs/eco_signoff_4/cpr_eco.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`) and the design review
(`doc/design_review.rst`). Run records are in `runs/`, with one row per run
in `runs/runs.csv`.

**Release 1.5 repairs the crossing between `clk` and `reg_clk` and is
signed off.** A reset of either domain no longer moves a request or an
acknowledge out of turn. A receiver takes a request only when it is out of
reset at this edge and was at the edge before, and has seen the sender
running at this edge and the one before, and a request falls unanswered
only within a joint reset, with either clock stopped or restarted at any
time (interface, Resets during a transfer; `runs/release_1_5.rst`). The top
is laid out again with release 1.4's flow, and the loop hold of release 1.3
is laid onto it with the same patches, rebased. The tile is release 1.2's.
`make signoff` in a clean checkout of commit a0d9fba with an empty build
folder gave SIGNOFF PASS at the tile, the top and the changed top
(`tile_signoff_14`, `top_signoff_14`, `eco_signoff_4`), every project check
of that run passed, and `signoff run --release` on the same build gave
SIGNOFF PASS at all three (`tile_release_5`, `top_release_6`,
`eco_release_2`). Commits after a0d9fba change documents, make comments,
comments in the crossing's RTL and unit bench (with the line numbers of
the loop hold's patches), comments in the reference model, and run records, and no netlist. `make signoff` at the head of `main` builds release 1.5.

**Release 1.4 was not signed off.** It laid release 1.2's RTL out again with
the hold buffers and the placer's own buffering removed at their causes
(`runs/release_1_4.rst`, working build only), and its flow carries on in
release 1.5. Commit 66e4964 builds it.

**Release 1.3 (commit 13f90c0) adds the loop hold as an engineering change
on release 1.2's routed top.** The RTL, model, benches and scripts of
release 1.2 are unchanged; the change is a set of patches in `eco/` that
the build applies to a copy, and a layout stage that lays the changed
registers' logic into release 1.2's routed database with every cell of it
locked. `make signoff` in a clean checkout with an empty build folder
(commit b99264c, whose build inputs 13f90c0 keeps) built release 1.2's
tile and top, with final DEFs identical byte for byte to a clean build of
5557797, then the change, and gave SIGNOFF PASS at the tile and the top
(`tile_signoff_11`, `top_signoff_11`). On the change (`eco_signoff_1`) 30
checks passed and only `record` failed, because its figures had not been
recorded yet; they were recorded from the same layouts in 13f90c0.
`signoff run --release` on 13f90c0 gave SIGNOFF PASS at all three
(`tile_release_4`, 28 checks; `top_release_4`, 30; `eco_release_1`, 31),
so **release 1.3 is signed off**. Every project check of the run of
record passed on both tops, and release 1.2's locked bench passed unchanged on the change's RTL and
netlists (`eco_locked_1`). At commit 13f90c0, `make tile top` builds
release 1.2 alone. The record is `runs/release_1_3.rst`. Releases 1.2 and
1.3 carry the crossing defect that release 1.5 repairs.

**Release 1.2 (commit 5557797) is signed off.** `make signoff` in a clean
checkout of that commit with an empty build folder gave SIGNOFF PASS at
both levels (`tile_signoff_10`, 28 checks; `top_signoff_10`, 30
checks), and every project check of the same run passed. `signoff run
--release` on the same checkout gave SIGNOFF PASS at both levels too
(`tile_release_3`, `top_release_3`). Every figure below names the run that
made it. Each release is a commit on `main`, and a checkout of
that commit builds it with `make signoff`: release 1.1 is commit d7de9ae
(`runs/release_1_1.rst`) and release 1.0 is commit d6aa879
(`runs/release_1.rst`). Release 1.0's top bench differs from the locked
copy, so its sign-off would fail the lock check against the present lock
(read from the files, not run).

**RTL freeze.** The RTL was frozen at commit 0a3253c, with the outline: the
tile is 79.164 x 73.44 um, sized at 58% utilization of its synthesized scan
netlist, and the die is 381.888 x 190.890 um (2:1 within 0.03%), with
channels of 11.988 um. `make check-geometry` holds both layouts to these
outlines. Two changes followed: one for review case S2 (resets during a
transfer, commit c82155f), which touched only the crossing at the top, and
the tile's area recovery of release 1.2 (commits 65fa576, 430ca68 and
c521e62), which took the routed tile from 60.4% to 57.1% of its frozen
core without moving a pipeline cycle or a port (`doc/plan.rst`, RTL freeze;
`runs/tile_area.rst`).

## Targets and measured figures

### Release 1.5: the crossing repaired, the top laid out again, and the loop hold on it

On the run of record of release 1.5 (commit a0d9fba, `runs/release_1_5.rst`).
Release 1.4's figures, from its working build, are in `runs/release_1_4.rst`.

| Target | Specification | Top | Changed top (loop hold) | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 checks; release run PASS | PASS, 31 checks; release run PASS | `top_signoff_14`, `top_release_6`; `eco_signoff_4`, `eco_release_2` |
| Tile sign-off | SIGNOFF PASS | PASS, 28 checks; release run PASS | (same tile) | `tile_signoff_14`, `tile_release_5` |
| Crossing: held sets, acknowledges, last written set | never changed under a capture; each answers a live request; `SYNC` 1 only over the last written set | 13,908 of 13,908 unit-bench cases; 12 of 12 top-bench runs with the bound checks | the same in the change's copy | `make sim-cdc`, `make sim-bound` |
| Hold buffers in the top | 1,500 at most (goal) | 772 | | `make check-cell-classes` |
| Top's own routed cells | 45,000 at most (goal) | 36,927 | 37,164 | same; `eco_signoff_4` |
| Power, tiles by their own run | 224.0 mW at most (goal) | 219.9 mW | 220.0 mW | `top_signoff_14`, `eco_signoff_4` |
| Setup at SS, hold at FF, both modes | slack >= 0 | +48.0 ps, +5.4 ps; flat +31.7 ps, +5.4 ps | +46.9 ps, +4.2 ps | same runs; `make check-flat` |
| Clock insertion and skew over both levels | 595 ps, 100 ps | 470.3 ps, 50.9 ps at SS | | `make check-clock` |
| Static IR drop, top | 2.5% | 1.57% VDD, 1.23% VSS | 1.57% VDD, 1.23% VSS | same runs |
| Change's size | 650 added, 450 removed, 0 resized or moved, 4,000 nets (goals) | | 582, 345, 0, 0, 2,712 | `eco_signoff_4` |
| Top bench of the unchanged design on the changed top | passes | | bench 16 of 16, gatesim 24 of 24 | `eco_locked_4` |
| Loop stages | slack >= 0 | worst setup 31.7 ps, hold 12.0 ps | | `make check-stages` |
| Scan shift, reset | every chain; outputs known | tile 2 chains, 2,230 flops, final database; top 19 chains, 28,031 flops; 23 outputs known | | `make scan-shift-tile scan-shift-top xcheck-tile xcheck-top`, `make eco-checks` |
| Routed netlist against its RTL | (own check) | equivalent | equivalent | `make lec-top-final`, `make lec-eco-final` |

Power is sign-off's power check of the top, which counts each tile at its
own passing run's 15.55 mW, made on the same tile GDS in the same build
(`doc/integration.rst`, Power). A top run without that tile run counts the
tiles as zero and says so in its notes; no such figure is recorded.

### Release 1.3: the loop hold

On the run of record of release 1.3 (`eco_signoff_1`, `runs/release_1_3.rst`):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Changed top's sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (`--release`); the plain run passed 30 and failed `record` only, before the figures were recorded | `eco_signoff_1`, `eco_release_1` |
| Release 1.2's locked bench on the changed top | passes unchanged | bench 16 of 16, gatesim 24 of 24 (RTL, synthesized and routed netlists) | `eco_locked_1` |
| Frozen items of release 1.2's routed top | ports, pins, pin order, outline, placement, clock tree, V7 to M9 unchanged | no change; 414 removed gates and 5 new clock sinks listed | `eco_signoff_1` |
| Cells added, removed | 650, 450 at most (goals) | 596, 414 | `eco_signoff_1` |
| Cells resized, moved | 0 (goals) | 0, 0 | `eco_signoff_1` |
| Nets routed again | 4,000 at most (goal) | 3,534 | `eco_signoff_1` |
| Setup at SS, hold at FF, both modes | slack >= 0 | +38.9 ps, +6.0 ps; flat +31.7 ps, +5.9 ps | `eco_signoff_1`; `make eco-checks` |
| Loop latency with `HOLD` at 0 | 16 cycles or fewer | 14 on the RTL and both netlists | bench `phase_step` |
| Loop stages at both corners | slack >= 0 | worst setup 31.7 ps, worst hold 13.7 ps | `make eco-checks` |
| Clock insertion and skew over both levels | 595 ps, 100 ps | 518.6 ps, 82.0 ps at SS | `make eco-checks` |
| Fanout, SLVT | 16 sinks, 25% | 13 sinks, 0.9% of 233,887 cells | `make eco-checks` |
| Static IR drop, top | 2.5% | 1.59% VDD, 1.23% VSS | `eco_signoff_1` |
| Scan shift, reset | every chain; control outputs and `HELD` known | 19 chains, 28,017 flops; 24 outputs known, `HELD` known in 6 reads | `make eco-checks` |
| Mutants of the patched RTL | 85% and 70% | 93.3% and 100% (survivors those of release 1.2) | `eco_signoff_1` |
| Routed change against the patched RTL | (own check) | equivalent, 6207 compare points | `make lec-eco-final` |

### Release 1.2

All runs below are on commit 5557797 unless a commit is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `tile_signoff_10` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `top_signoff_10` |
| Core clock, setup at SS with 5% OCV and 30 ps | slack >= 0 at 941 ps | tile +31.7 ps; top +41.4 ps; flat over both levels +31.7 ps | `tile_signoff_10`; `top_signoff_10`; `make check-flat` |
| Hold at FF and SS, both modes | slack >= 0 | tile +9.0 ps; top +5.8 ps; flat +5.7 ps at FF, +28.8 ps at SS | same |
| Scan enable in the shift mode | timed at both levels | timed as an input in the shift mode at both levels: flat setup +2794.7 ps at SS, hold +19.0 ps at FF; tile alone setup +4829.3 ps, hold within the tile's +9.0 ps | `make check-flat` |
| Symbols per cycle | 72 or more | 72 | bench `workload` in `top_signoff_10` |
| Loop latency | 16 cycles or fewer | 14 on the RTL and on the synthesized and routed netlists | bench `phase_step` in `top_signoff_10` (`runs/top_signoff_10/stages.rst`) |
| Clock insertion delay over both levels | 595 ps or less | 515.6 ps at SS, 361.2 ps at FF | `make check-clock` |
| Clock skew over both levels | 100 ps or less | 79.2 ps at SS, 56.9 ps at FF | same |
| SLVT share | 25% of cells or less | 0.9% of 233,705 cells | `make check-slvt` |
| Tile utilization | 58% | 57.1% routed (3132.6 um2 of cells in the frozen core; `runs/tile_area.rst`) | `make check-geometry` |
| Channels between tiles | 12 um or less | 11.99 um | same |
| Static IR drop, tile | 0.5% | 0.24% VDD, 0.26% VSS, fed at the top mesh's 168 + 154 landings | `tile_signoff_10` |
| Static IR drop, top | 2.5% | 1.59% VDD, 1.23% VSS | `top_signoff_10` |
| Power | (reported) | 226.4 mW (tile 15.55 mW each, from the tile bench's workload), an estimate: each delay-line macro counts 2.5 mW | `top_signoff_10`, `tile_signoff_10` |
| Phase broadcast and lane enables | 16 sinks or fewer | tile 12, top 13 | `make check-fanout` (`runs/top_signoff_10/fanout.rst`) |
| Loop stages at both corners | slack >= 0 | every stage met, worst setup 31.7 ps, worst hold 13.3 ps | `make check-stages` |
| Mutants caught, general and control draws | 26 of 30, 14 of 20 | tile 100% and 100% (own bench), top 93% and 100% (two survivors, neither visible at the ports; `runs/mutants.rst`) | `tile_signoff_10`, `top_signoff_10` |
| Placed cells | about 223,000 | 233,705 standard cells over both levels (tile 22,647, top 52,529) | `make check-slvt` |
| Die outline | 2:1, fixed at freeze | 381.888 x 190.890 um, tile 79.164 x 73.44 um | `make check-geometry` |
| Routed top against the RTL | (own check) | equivalent: all 6207 compare points (outputs and the pins of tiles and macros) proved with registers free, so `integral_step` is proved through what it drives | `make lec-top-final` (`runs/release_1_2.rst`) |

## Building

The build folder `build/` may be a link to a cache folder. `make` redoes a
stage when the content of its inputs changes, not their dates.

| Command | What it does |
|---|---|
| `make tile` | the tile from RTL to GDS and its slow, typical and fast timing views |
| `make top` | the top from RTL to GDS, on the tile's views and GDS |
| `make views` | the hand-off views of both levels in `build/handoff/`, checked (see `doc/integration.rst`) |
| `make signoff` | the tile, the top and the change on it from a clean checkout, then the sign-off command at the tile, the top and the changed top, the top bench of the unchanged design on the changed top, and the project's own checks of both tops |
| `make eco-sources` | applies the patches in `eco/` to a copy of the RTL, model, benches and cases in `build/eco/src` (fails if one does not apply) |
| `make eco` | the loop hold's change: the changed top's synthesis, the register diff, the patch, its layout on the top's routed layout, GDS and picture |
| `make eco-checks` | the project's own checks on the changed top (`make views-eco` builds its hand-off views) |
| `make lec-eco-final` | the equivalence check of the changed top's routed netlist against the patched RTL |
| `make sim TEST=workload` | one testbench run in the simulator |
| `make sim-bound` | every testbench run with the bound checks of the held sets, the tile ports and the lane clock gates |
| `make sim-cdc` | the crossing's unit bench: resets of either domain at every step of a copy and a push, clocks stopped during and after each reset, and the held-set and acknowledge checks |
| `signoff run signoff/cpr_tile.toml --only bench` | the tile's own bench (`tb/cpr_tile_tb.sv`): nine runs at the tile's ports, every output checked in every cycle |
| `make area-tile` | the tile's cell area by class (synthesis, scan swap, clock tree, hold, repair, taps), and the synthesized tile's area by unit, function and kind of cell |
| `make lec-top-final` | the equivalence check of the routed top's netlist against the RTL |
| `make check-cell-classes` | the top's own cells by class, with area and sign-off's power (`scripts/cell_classes.py`), held to the plan's goals of 1,500 hold buffers and 45,000 own cells |
| `make timing-groups` | flat timing of both levels, worst path of each group, both corners and modes |
| `make ci` | the test command: see below |

`make ci` (called by `.ci/run`, which installs what it needs) runs the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the tile flow through placement with its flow checks (unconstrained
endpoints, constraints that match nothing, illegal macros, open supply
pins), the equivalence check of the placed tile against the RTL, the
floorplan and scan check of the placed tile, the tests of the project's own
checks, the crossing's unit bench, the bench with its bound checks, the
early sign-off of both levels, and the patches of release 1.3 with the
design and bench checks of the changed top's configuration: 15 steps in
three lanes side by side. It ends
with a line of passed and failed steps.

The flow's tools, their versions and the step each one runs are listed in
`tools/README.rst`. Everything that names a tool stays in `tools/`.

## Sign-off

Sign-off is the installed `signoff` command, which the project needs and
does not contain: `signoff run signoff/cpr_tile.toml`, then
`signoff run signoff/cpr.toml`, and for release 1.3 `signoff run
signoff/cpr_eco.toml` (the changed top, with the same limits, a `[frozen]`
table on the top's routed layout and goals on the change's size). Only
SIGNOFF PASS at every level signs the design off. The project's own scripts cover what the command does not
measure:

| Target | Command |
|---|---|
| Flat setup and hold across both levels, both corners and both modes, scan enable included | `make check-flat` |
| Clock insertion delay and skew over every register of both levels | `make check-clock` |
| Fanout of the phase broadcast and the lane enables (16 sinks) | `make check-fanout` |
| SLVT share (25% of cells) | `make check-slvt` |
| Tile utilization and channels between tiles | `make check-geometry` |
| Worst routed path of each loop stage, both corners | `make check-stages` |
| Scan shift through every chain; no unknown control output after reset | `make scan-shift-tile scan-shift-top xcheck-tile xcheck-top` |
| Hand-off views of both levels load, match the netlist and stay within the outline | `make views` |
| All of the above on the changed top of release 1.3, with `HELD` in the reset check | `make eco-checks` |

## Open items

`signoff/pending` is empty: every check of the run of record passed.
What the crossing's benches and checks cannot show, and the mutants that
zero-delay simulation cannot kill, are listed in `runs/release_1_5.rst`
(What failed or went unchecked).

Not signed off by any run: everything that rests on the delay-line
macro's typical-only model, which is an estimate (`doc/integration.rst`,
Estimates). The macro's read is timed early at 0.684 of its typical view,
the kit's fast ratio with the early derate, so that hold at the tiles'
`dly_data` pins sees a fast read (design review, B1).

## Release run

Release 1.5: in the build folder of its run of record (a clean checkout of
commit a0d9fba), `signoff run --release` gave SIGNOFF PASS at the tile
(`tile_release_5`), the top (`top_release_6`) and the changed top
(`eco_release_2`), each with the figures of its plain run. The record is
`runs/release_1_5.rst`.

Release 1.3: from a checkout of commit 13f90c0 in the build folder of its
run of record, `signoff run --release` gave SIGNOFF PASS at the tile
(`tile_release_4`, 28 checks), release 1.2's top (`top_release_4`, 30
checks) and the changed top (`eco_release_1`, 31 checks), each with the
figures of its plain run. The record is `runs/release_1_3.rst`.

Release 1.2: from the clean checkout of commit 5557797, after the run of record,
`signoff run --release` gave SIGNOFF PASS at both levels (`tile_release_3`,
28 checks; `top_release_3`, 30 checks), with the figures of the plain runs. The run of record, the own
checks and the equivalence of the routed top with the RTL are recorded in
`runs/release_1_2.rst`; releases 1.1 and 1.0 are recorded in
`runs/release_1_1.rst` and `runs/release_1.rst`.

To rebuild the hand-off views, run `make views`: it builds both levels'
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and standalone SDC for
each mode into `build/handoff/` and checks them; `doc/integration.rst`
says what the chip team receives. `make views-eco` builds and checks the changed top's set of release 1.3
in `build/handoff/cpr_eco/`; its tile is release 1.2's, whose set stays in
`build/handoff/cpr_tile/`.

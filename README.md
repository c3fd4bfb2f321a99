# Corbridge-CPR

Corbridge-CPR is the decision-directed carrier phase recovery block of a
400G coherent-lite transceiver DSP, hardened in ASAP7 at 1.0625 GHz
(941 ps). It takes 72 equalized 16QAM symbols per cycle (76.5 GBd), turns
each by the recovered carrier phase and hands them to the demapper. Eight
copies of one hardened tile (`cpr_tile`, nine lanes each) do the per-lane
work. The top level (`cpr`) holds the input and output pipelines, a
1008-bit delay line of sixteen `fakeregfile_64x64` macros, the cross-tile
reduction, the second-order loop filter, the NCO, the feedforward estimator
and a register block on its own 250 MHz clock.

![Routed top level](runs/top_signoff_7/cpr.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`) and the design review
(`doc/design_review.rst`). Run records are in `runs/`, with one row per run
in `runs/runs.csv`.

**Release 1.0 (tag `v1.0`, commit d6aa879) is not signed off.** Both
levels give SIGNOFF PASS in `tile_signoff_7` and `top_signoff_7`, the
sign-off command's whole runs from `make signoff` in a clean checkout of
that commit, but three of the project's own checks fail in the same run:
the tile's utilization, flat hold at FF on four of the top's input
registers, and the hand-off GDS's outline. Each stands in `signoff/pending`
with its figure and cause (see Open items). `signoff run
--release` on the same checkout passed at both levels too (`tile_release_1`,
`top_release_1`; see Release run below). Every figure below names the run
that made it.

**RTL freeze.** The RTL was frozen at commit 0a3253c, with the outline: the
tile is 79.164 x 73.44 um, sized at 58% utilization of its synthesized scan
netlist, and the die is 381.888 x 190.890 um (2:1), with channels of 11.988
um. `make check-geometry` holds both layouts to these outlines. One late
change followed, for review case S2 (resets during a transfer, commit
c82155f); it touched only the crossing at the top, and the outline did not
move (`doc/plan.rst`, RTL freeze).

## Targets and measured figures

All runs below are on commit d6aa879 unless a commit is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `tile_signoff_7` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `top_signoff_7` |
| Core clock, setup at SS with 5% OCV and 30 ps | slack >= 0 at 941 ps | tile +35.9 ps; top +30.3 ps; flat over both levels +30.1 ps | `tile_signoff_7`; `top_signoff_7`; `make check-flat` |
| Hold at FF and SS, both modes | slack >= 0 | tile +11.5 ps; top +5.5 ps; flat -1.9 ps at FF on four top input registers (open) | same |
| Symbols per cycle | 72 or more | 72 | bench `workload` in `top_signoff_7` |
| Loop latency | 16 cycles or fewer | 14 on the RTL and on the synthesized and routed netlists | bench `phase_step` in `top_signoff_7` (`runs/top_signoff_7/stages.rst`) |
| Clock insertion delay over both levels | 595 ps or less | 516.4 ps at SS, 370.4 ps at FF | `make check-clock` |
| Clock skew over both levels | 100 ps or less | 93.3 ps at SS, 77.2 ps at FF | same |
| SLVT share | 25% of cells or less | 0.9% of 241,014 cells | `make check-slvt` |
| Tile utilization | 58% | 61.5% routed (open; `runs/tile_area.rst`) | `make check-geometry` |
| Channels between tiles | 12 um or less | 11.99 um | same |
| Static IR drop, tile | 0.5% | 0.20% VDD, 0.24% VSS, fed at the top mesh's 168 + 154 landings | `tile_signoff_7` |
| Static IR drop, top | 2.5% | 1.60% | `top_signoff_7` |
| Power | (reported) | 225.4 mW (tile 15.41 mW each), an estimate: each delay-line macro counts 2.5 mW | `top_signoff_7` |
| Phase broadcast and lane enables | 16 sinks or fewer | tile 14, top 13 | `make check-fanout` (`runs/top_signoff_7/fanout.rst`) |
| Loop stages at both corners | slack >= 0 | every stage met, worst setup 30.1 ps, worst hold 12.1 ps | `make check-stages` |
| Mutants caught, general and control draws | 26 of 30, 14 of 20 | tile 93% and 85%, top 97% and 95% | `tile_signoff_7`, `top_signoff_7` |
| Placed cells | about 223,000 | 241,014 standard cells over both levels (tile 23,618, top 52,070) | `make check-slvt` |
| Die outline | 2:1, fixed at freeze | 381.888 x 190.890 um, tile 79.164 x 73.44 um | `make check-geometry` |

## Building

The build folder `build/` may be a link to a cache folder. `make` redoes a
stage when the content of its inputs changes, not their dates.

| Command | What it does |
|---|---|
| `make tile` | the tile from RTL to GDS and its slow, typical and fast timing views |
| `make top` | the top from RTL to GDS, on the tile's views and GDS |
| `make views` | the hand-off views of both levels in `build/handoff/`, checked (see `doc/integration.rst`) |
| `make signoff` | both levels from a clean checkout, then the sign-off command at both levels and the project's own checks |
| `make sim TEST=workload` | one testbench run in the simulator |
| `make sim-bound` | every testbench run with the bound checks of the held sets, the tile ports and the lane clock gates |
| `make sim-cdc` | the crossing's unit bench: resets of either domain at every step of a copy and a push |
| `signoff run signoff/cpr_tile.toml --only bench` | the tile's own bench (`tb/cpr_tile_tb.sv`): nine runs at the tile's ports, every output checked in every cycle |
| `make area-tile` | the tile's cell area by class (synthesis, scan swap, clock tree, hold, repair, taps) |
| `make timing-groups` | flat timing of both levels, worst path of each group, both corners and modes |
| `make ci` | the test command: see below |

`make ci` (called by `.ci/run`, which installs what it needs) runs the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the tile flow through placement with its flow checks (unconstrained
endpoints, constraints that match nothing, illegal macros, open supply
pins), the equivalence check of the placed tile against the RTL, the
floorplan and scan check of the placed tile, the tests of the project's own
checks, the crossing's unit bench, the bench with its bound checks, and the
early sign-off of both levels: 13 steps in three lanes side by side. It ends
with a line of passed and failed steps.

The flow's tools, their versions and the step each one runs are listed in
`tools/README.rst`. Everything that names a tool stays in `tools/`.

## Sign-off

Sign-off is the installed `signoff` command, which the project needs and
does not contain: `signoff run signoff/cpr_tile.toml`, then
`signoff run signoff/cpr.toml`. Only SIGNOFF PASS at both levels signs the
design off. The project's own scripts cover what the command does not
measure:

| Target | Command |
|---|---|
| Flat setup and hold across both levels, both corners | `make check-flat` |
| Clock insertion delay and skew over every register of both levels | `make check-clock` |
| Fanout of the phase broadcast and the lane enables (16 sinks) | `make check-fanout` |
| SLVT share (25% of cells) | `make check-slvt` |
| Tile utilization and channels between tiles | `make check-geometry` |
| Worst routed path of each loop stage, both corners | `make check-stages` |
| Scan shift through every chain; no unknown control output after reset | `make scan-shift-tile scan-shift-top xcheck-tile xcheck-top` |
| Hand-off views of both levels load, match the netlist and stay within the outline | `make views` |

## Open items

Each stands in `signoff/pending` with its figure and cause:

- `tile_utilization`: the routed tile fills 61.5% of its core against the
  specification's 58%. Synthesis and the scan swap alone take 57.7%, and
  the taps, port buffers, clock tree and the hold buffers that the 0 ps
  input budget needs take it past 60% before timing repair. Three attempts
  after the freeze are recorded in `runs/tile_area.rst`.
- `flat_hold`: flat timing of both levels misses hold at FF by up to 1.9 ps
  on four of the top's input registers. The flat session places the input
  budget at a reference register whose clock arrives 11.4 ps earlier than
  the one the sign-off constraints resolve to, and sign-off's own hold check
  of the same path reads +5.5 ps.
- `handoff_gds_outline`: the top's GDS reaches 23 nm past the abstract's
  outline at the north and south edges (`make views`).

Not signed off by any run: the typical corner (no sign-off run covers TT),
and everything that rests on the delay-line macro's typical-only model,
which is an estimate (`doc/integration.rst`, Estimates).

## Release run

From the clean checkout of `v1.0`, `signoff run --release` gave SIGNOFF
PASS at both levels (`tile_release_1`, 28 checks; `top_release_1`, 30
checks), with the figures of the plain runs; nothing failed there that the
plain run passed. Both runs and the own checks are recorded in
`runs/release_1.rst`.

To rebuild the hand-off views, run `make views`: it builds both levels'
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and standalone SDC for
each mode into `build/handoff/` and checks them; `doc/integration.rst`
says what the chip team receives.

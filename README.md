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

![Routed top level](runs/top_route_9/cpr.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`) and the design review
(`doc/design_review.rst`). Run records are in `runs/`, with one row per run
in `runs/runs.csv`.

**Status: RTL frozen; both levels SIGNOFF PASS** (`tile_signoff_6` and
`top_signoff_6`, whole runs in both modes on the GDS of both levels). Two
of the project's own checks and one reset case stay open, each in `signoff/pending` with its
figure (see Open items), and the figures below name the run that made them.
The bench run `sparse_valid`, added after those runs, passed the sign-off
command's design and bench checks at both levels on its own.

**RTL freeze.** The RTL is frozen as of commit 0a3253c. The outline is
frozen with it: the tile is 79.164 x 73.44 um, sized at 58% utilization of
its synthesized scan netlist, and the die is 381.888 x 190.890 um (2:1),
with channels of 11.988 um. `make check-geometry` holds both layouts to
these outlines. A later RTL change needs a reason from a report, a review
or a failing test, and its commit names it (see `doc/plan.rst`, RTL freeze).

## Targets and measured figures

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `tile_signoff_6`, 6a7f975 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `top_signoff_6`, 2619e86 |
| Core clock, setup at SS with 5% OCV and 30 ps | slack >= 0 at 941 ps | tile +35.9 ps; top +31.2 ps; flat over both levels +30.8 ps | `tile_signoff_6`; `top_signoff_6`; `make check-flat` on the same layouts (`top_signoff_5`) |
| Hold at FF and SS | slack >= 0 | tile +11.5 ps; top +8.6 ps in both modes; flat +7.9 ps at FF | same runs |
| Symbols per cycle | 48 or more | 72 | bench `workload` in `top_signoff_6` |
| Loop latency | 16 cycles or fewer | 14 | bench `phase_step` in `top_signoff_6` |
| Clock insertion delay over both levels | 595 ps or less | 505.0 ps at SS, 352.4 ps at FF | `make check-clock` on `top_signoff_5`'s netlists |
| Clock skew over both levels | 100 ps or less | 67.6 ps at SS, 47.6 ps at FF | same |
| SLVT share | 25% of cells or less | 0.9% over the whole design (tile 0.7%, top 1.6%) | `make check-slvt`, 814544f |
| Tile utilization | 58% | sized at 58% of the synthesized scan netlist; 61.5% routed (open) | `make check-geometry`, 814544f |
| Channels between tiles | 12 um or less | 11.99 um | same |
| Static IR drop, tile | 0.5% | 0.24%, fed at the top mesh's 168 + 154 landings | `tile_signoff_6` |
| Static IR drop, top | 2.5% | 1.54% on VDD, 1.22% on VSS | `top_signoff_6` |
| Phase broadcast and lane enables | 16 sinks or fewer | tile 14, top 13 | `make check-fanout`, 814544f |
| Loop stages at both corners | slack >= 0 | every stage met, worst 30.8 ps at SS | `runs/top_signoff_5/stage_table.txt` |
| Placed cells | about 223,000 | 241,623 standard cells over both levels (tile 23,618, top 52,679) | `make check-slvt`, 814544f |
| Die outline | 2:1 | 381.888 x 190.890 um, tile 79.164 x 73.44 um (frozen) | `make check-geometry`, 814544f |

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

The misses of the last runs, each with its cause, are in `signoff/pending`:

- the routed tile at 61.5% of its core against the specification's 58%.
  The core is sized at 58% of the synthesized scan netlist, as the plan
  sizes it, and the clock tree, repair and hold buffers add 6% of cell
  area. A tile sized to route at 58% widened the die and left the far
  feeder stages 80 ps short at the top's global route (`top_route_8`), so
  the outline was frozen at the first size;
- a reset of one clock domain during a settings copy or status push can
  reload the held set while the other domain takes it, in two cases that
  the interface lists (Resets during a transfer); the fix is an RTL change
  that keeps each request through the sender's reset, not yet made;


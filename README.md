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

![Routed top level](runs/top_route/cpr.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`) and the design review
(`doc/design_review.rst`). Run records are in `runs/`, with one row per run
in `runs/runs.csv`.

**Status: not signed off.** Both levels are routed to GDS and have had a
whole sign-off run in both modes. Every miss stands in `signoff/pending`
with its figure, and the figures below name the run that made them.

## Targets and measured figures

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `tile_signoff_4`, 3cb4564 |
| Top sign-off | SIGNOFF PASS | not signed off: shift-mode hold on one scan input and the top's IR drop fail | `top_signoff_3`, 3cb4564 |
| Core clock, setup at SS with 5% OCV and 30 ps | slack >= 0 at 941 ps | tile +35.9 ps; flat over both levels +27.2 ps | `tile_signoff_4`; `make check-flat` on `top_signoff_3` |
| Hold at FF and SS | slack >= 0 | tile +11.5 ps; flat +2.3 ps at FF; top shift mode -30.7 ps on one scan input | same runs |
| Symbols per cycle | 48 or more | 72 | bench `workload` in `tile_signoff_4` |
| Loop latency | 16 cycles or fewer | 14 | bench `phase_step` in `tile_signoff_4` |
| Clock insertion delay over both levels | 595 ps or less | 503.3 ps at SS, 349.5 ps at FF | `make check-clock` on `top_signoff_3` |
| Clock skew over both levels | 100 ps or less | 79.5 ps at SS, 56.7 ps at FF | same |
| SLVT share | 25% of cells or less | 0.9% over the whole design (tile 0.7%, top 1.7%) | `make check-slvt`, 3cb4564 |
| Tile utilization | 58% | 61.5% (open) | `make check-geometry`, 3cb4564 |
| Channels between tiles | 12 um or less | 11.99 um | same |
| Static IR drop, tile | 0.5% | 0.37%, fed at the top mesh's 84 + 84 landings | `tile_signoff_4` |
| Static IR drop, top | 2.5% | 12.1% on VDD, 6.3% on VSS (open) | `top_signoff_3` |
| Phase broadcast and lane enables | 16 sinks or fewer | tile 14, top broadcast 2; three top loop valid flags 17 to 82 (open) | `make check-fanout`, 3cb4564 |
| Loop stages at both corners | slack >= 0 | every stage met, worst 27.2 ps at SS | `runs/top_signoff/stage_table.txt` |
| Placed cells | about 223,000 | 240,334 standard cells over both levels (tile 23,618, top 51,390) | `make check-slvt`, 3cb4564 |
| Die outline | 2:1 | 381.888 x 190.890 um, tile 79.164 x 73.44 um | top floorplan, 3cb4564 |

## Building

The build folder `build/` may be a link to a cache folder. `make` redoes a
stage when the content of its inputs changes, not their dates.

| Command | What it does |
|---|---|
| `make tile` | the tile from RTL to GDS and its slow, typical and fast timing views |
| `make top` | the top from RTL to GDS, on the tile's views and GDS |
| `make signoff` | both levels from a clean checkout, then the sign-off command at both levels and the project's own checks |
| `make sim TEST=workload` | one testbench run in the simulator |
| `make ci` | the test command: see below |

`make ci` (called by `.ci/run`, which installs what it needs) runs the
sign-off command's lock, design, bench and mutant checks at both levels, the
tile flow through placement with its flow checks (unconstrained endpoints,
constraints that match nothing, illegal macros, open supply pins), the
equivalence check of the placed tile against the RTL, the floorplan and scan
check of the placed tile, the tests of the project's own checks, and the
early sign-off of both levels. It ends with a line of passed and failed
steps.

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
| Tile drop fed at the mesh landings, own estimate | `make check-tile-ir` |
| Scan shift through every chain; no unknown control output after reset | `make scan-shift-tile scan-shift-top xcheck-tile xcheck-top` |

## Open items

The misses of the last runs, each with its cause and the next step, are in
`signoff/pending`:

- the top's static drop (12.1% on VDD), where the spine's free row bands
  beside the macros get no M8 row from the mesh that was placed for the
  tiles' landings;
- one shift-mode hold miss of 30.7 ps on `scan_in[17]`, which the
  functional-mode exception on the scan inputs hid from the flow's hold
  repair;
- the tile at 61.5% utilization against 58%, since the larger tile's die
  left the far feeder stages short at the top's global route;
- three top-level valid flags above 16 sinks;
- the RTL freeze, which is not declared yet.

The sign-off command's IR figure fed at point sources was seen not to fall
when feed points were added (`runs/second_pass.rst`); on the final tile it
reads 0.37% with one point a landing, and the project's own, deliberately
pessimistic estimate (`make check-tile-ir`) reads 0.90%.

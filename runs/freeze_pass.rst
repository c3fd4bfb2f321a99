Closing pass before RTL freeze
==============================

The first whole sign-off (``top_signoff_3``, ``runs/top_signoff.rst``) left three things for
the RTL and the flow: three top-level valid flags over 16 sinks, one shift-mode hold path on a
scan input, and 12.1% of static drop at the top. This pass fixed all three, rebuilt the top from
synthesis to GDS on the unchanged tile, and ran sign-off whole at both levels.

Changes
-------

- RTL (commit 0a3253c): ``u_reduce.capture_valid`` (82 sinks) became one flag for
  ``error_valid`` and eight byte copies for ``E`` and its three copies; the loop filter's step
  valid (31) became four copies, its valid for the NCO's step (17) two, and the NCO's block valid
  (16) three. Bench runs ``workload``, ``phase_step``, ``freq_offset``, ``gaps`` and
  ``core_reset`` passed before the layout, and the whole bench again in sign-off.
- Constraints (commit 2a98710): the functional mode keeps hold on the scan ports. It had taken
  the scan inputs out of hold, and the flow repairs hold in that mode, so ``scan_in[17]`` never
  reached hold repair and missed shift-mode hold by 30.7 ps.
- Power grid (commit 9114899, ``runs/top_power_grid.rst``): M8 rows of both nets every 5.976 um
  and the top's M5 straps at 2.7 um.

Runs
----

``top_route_9`` (commit 9114899, four threads): 24,028 cells from synthesis; after routing
+21.9 ps of setup at SS and +9.2 ps of hold at FF by the flow's own timer, no gcell edge short
of tracks with 7.6% of the die over the adjusted capacity (``top_route_9/congestion.rpt`` and
``congestion.png``), and no violation after detailed routing. The flow's own clock-slew target
of 70 ps was exceeded by up to 4.2 ps on three trunk buffers; sign-off's clock-slew check passed.

``tile_signoff_5``: the unchanged tile run whole again, since its drop is fed at the landings
of the new mesh. SIGNOFF PASS, 26 checks; drop 0.24% (from 0.37%).

``top_signoff_4``: 27 checks passed; slack and ir failed only because their rows in
``signoff/pending`` no longer matched a failure (``nothing fails under the pending row``). The
rows were removed.

``top_signoff_5`` (commit 814544f), the whole run on the final layout: SIGNOFF PASS, 29 checks. Setup
+31.2 ps at SS and hold +8.6 ps at FF in both modes, 225.9 mW, drop 1.54% on VDD and 1.22% on
VSS, no rule violation, coverage 100% of lines and branches, 93% of mutants killed. The excerpt is
in ``top_signoff_5/signoff.rpt``, and the tile's in ``tile_signoff_5/signoff.rpt``.

Project checks on ``top_signoff_5``'s netlists and parasitics (``top_signoff_5/own_checks.txt``
and ``stage_table.txt``); the same commands on ``top_signoff_4``'s outputs gave the same figures:

======================================  ===============================================
Check                                   Result
======================================  ===============================================
``make check-flat``                     PASS: setup +30.8 ps at SS, hold +7.9 ps at FF
``make check-clock``                    PASS: 505.0 ps and 67.6 ps of skew at SS, 352.4
                                        and 47.6 ps at FF, over 31,827 registers
``make check-stages``                   PASS: 21 stages met at both corners, worst 30.8 ps
``make check-fanout``                   PASS: tile 14 sinks, top 13
``make check-slvt``                     PASS: 0.9% of 241,623 cells
``make check-geometry``                 top PASS (channels 11.99 um, outline as frozen,
                                        aspect 2.001); tile FAIL at 61.5%
``make check-tile-ir``                  FAIL: 0.67% VDD, 0.88% VSS, an upper bound
scan shift and four-state reset         PASS at both levels (2 and 19 chains)
======================================  ===============================================

Clean checkout
--------------

``make signoff`` ran in a fresh clone of commit 201b918 with an empty build folder. It rebuilt
both levels to GDS with final DEFs identical to those above (same SHA-256), and both sign-off
runs ended SIGNOFF PASS. The own checks gave the figures above, so the target ended in failure
on the two open own checks (tile utilization and the tile drop estimate), as it must while they
stand in ``signoff/pending``.

Final bench
-----------

Two bench runs were added afterwards for surviving mutants (``runs/mutants.rst``). Both levels
were run whole again on the same layouts with the new bench: ``tile_signoff_6`` and
``top_signoff_6`` ended SIGNOFF PASS with the same timing, power and drop figures, and they are
the runs of record.

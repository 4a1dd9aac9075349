.. ----------------------------------------------------------------------
.. r15_release.rst: release 1.2 from a clean clone
.. ----------------------------------------------------------------------

===========================================
R15: release 1.2 from a clean clone
===========================================

1. Runs
=======

A clean clone of commit 3fd3013, with an empty build folder on this machine,
ran these targets one after the other, at 8 threads:

- `make signoff-1100 THREADS=8 SIGNOFF_FLAGS=--record` (102 minutes):
  the 1.1 levels and the grade levels to GDS side by side, the sign-off of
  `txc_tile_1100` and `txc_top_1100`, then every own check on the grade.
- `make handoff-1100 RUN=R15 THREADS=8` (23 minutes).
- The steps of `make signoff` for release 1.1, whose levels the first
  target had already built: `signoff run -j 8 signoff/txc_tile.toml`, then
  `signoff run -j 8 signoff/txc_top_eco.toml` with `make -k` of every
  own check beside it (68 minutes in all). They ran without `--record`, so
  that the record checks compare release 1.1's figures with R13's rows of
  runs/signoff.csv. The steps were run by hand, not as the one target, so
  that the own checks could run beside the top's sign-off.

.. image:: img/top_route_r15.png
   :width: 480

2. Grade
========

The layouts are those of R14's last runs, bit for bit: the routed netlists
of both grade levels have the same SHA-256 as R14's. Both sign-offs ran with
`--record`, which wrote the grade's rows of runs/signoff.csv. The tile's
sign-off read::

  PASS  frozen       3 of 3 items passed, 130 s
  PASS  slack        30 of 30 items passed, 167 s
          setup/func/SS 0.045745 ns (at least 0), u_column_terms.vertical_contrast[0] to u_window_sums.window_contrast[13]
          hold/func/SS 0.011835 ns (at least 0), scan_in[1] to u_config.homogeneity_edges[104]/SI
  PASS  clocks       10 of 10 items passed, 421 s
          slew/func/TT 38.779 ps (at most 60); 0 of 3934 pins over
  PASS  ir           drop/VSS 0.23471 % (at most 1)
  PASS  mutants      all 27 of 30, control 17 of 20
  SIGNOFF PASS txc_tile_1100: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

with hold +6.3 ps at FF and 7.02 mW on the workload at TT. The top's read::

  PASS  frozen       3 of 3 items passed, 328 s
          pins 0 changes, pin_order 0 changes, outline 0 changes
  PASS  slack        setup/func/SS 0.045298 ns, u_statistics.sum_total[0] to u_statistics.u_multiplier.held_multiplicand[34]
                     output_setup/func/SS 0.059573 ns, u_tile3/scan_out[3] to scan_out[3]
  PASS  clocks       port_skew/func/SS/clk 0.044364 ns (at most 0.04545), u_decoder.table_write[0]
                     slew/func/TT 26.732 ps (at most 60); 0 of 1698 pins over
  PASS  ir           drop/VDD 0.589 % (at most 2)
  PASS  drc          3 of 3 items passed, 2224 s
  PASS  levels       txc_tile: build/signoff/txc_tile_1100/report.json says PASS
  PASS  goals        bench_pixels_per_cycle 8, bench_latency_cycles 17, die_area_um2 79840, power_mw 130.26 (at most 140)
  OPEN  mutants      all 30 of 30; control 13 of 20 (at least 70 %), 'tool:' row
          note: survivors were not tried for equivalence: yosys exited with -9
  SIGNOFF OPEN txc_top_1100 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

with hold +11.5 ps at FF in both modes. The port skew at SS, 44.4 ps against
45.5 ps, is the closest figure to its bar: the table write registers, which
feed the table write gates' enables, are clocked 44 ps ahead of the mean.
The bench took 43 s at 909 ps, over the command's 40 s guide for its runs.

The own checks on the grade passed:

=============================== ==============================================
Check                           Result
=============================== ==============================================
floorplan, placed and routed    pass at both levels, outline 86.994 x 58.860
                                um and 399.600 x 199.800 um
SLVT share (routed)             tile 1.9% of 18,611 cells, top 6.8% of 17,437
four-state reset                RTL and routed netlists of both levels
scan shift                      4 tile chains (983 and 984 flops) and 8 top
                                chains (4,145 and 4,146 flops), 0 mismatches
flat timing                     setup +37.7 ps at SS, hold +8.1 ps at FF, both
                                modes, 33,177 registers
load enables                    four runs, BENCH PASS
idle power, standard cells      7.07% (4.44 of 62.80 mW, limit 15%)
idle total, with memories       7.43% (6.37 of 85.81 mW, limit 15%), estimate
memory clock edges in idle      none in the window 3,376.6 to 12,476.6 ns
=============================== ==============================================

The gate-level runs of the idle check ran at 909 ps, so the workload's
standard cells take 62.80 mW here against 57.54 mW in R14's run at 1 ns.

`make handoff-1100 RUN=R15` (23 minutes) built the grade's views and
checked them::

  check_handoff: txc_tile.lef: size, 263 signal pins with their shapes and 2 supply pins as in build/handoff_1100/reference/txc_tile.lef
  check_handoff: txc_top.lef: size, 201 signal pins with their shapes and 2 supply pins as in build/handoff_1100/reference/txc_top.lef
  check_handoff: PASS, build/handoff_1100
  handoff_manifest: 29 files of run R15 at 3fd3013acef3 (work tree dirty, 1 paths differ from the commit)

The one path that differs is runs/signoff.csv, which `--record` had
rewritten. The grade's abstracts are the same files as release 1.1's, byte
for byte (SHA-256 c0522d1f for the tile, 34747ffb for the top).

3. Release 1.1 from the same commit
===================================

The clone built release 1.1 from the 1.2 commit beside the grade. Its routed
netlists and parasitics have the SHA-256 that R12's hand-off manifest gives
(txc_top.v 02da49b8, txc_top.spef b36ae41d, txc_tile.v db97c269, txc_tile.spef
79a66bdf), so the 1.2 commit's changes to the shared flow scripts leave
release 1.1 as it was. The sign-offs read::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS txc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  frozen       4 of 4 items passed, 275 s
  PASS  goals        7 of 7 items passed, 0 s
  OPEN  mutants      1 of 2 items passed, 1460 s
          fail control: 65 % (at least 70), 13 of 20 caught [open: tool: the same crash on the release 1.1 top ...]
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF OPEN txc_top-eco (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, faults

with R13's figures: tile +49.7 ps and +8.1 ps, top +75.1 ps and +7.5 ps,
122.3 mW, drop 0.52%, 41 cells added and 129 nets rerouted. The lock check
passed here too, with the lock folder beside the clone, and the top's two
more passing checks against R13's 28 are the lock and the record. Every own
check passed, with R13's figures: flat +43.3 ps and +7.2 ps, idle 7.00% and
7.58%, SLVT 1.3% and 3.9%, no memory clock edge in the idle window.

4. Not run
==========

The top's mutant check crashed as in R14 on both tops ('tool:' rows). The
bump probe (`make probe-bumps`) was not run on the grade, and `make
handoff` was not run for release 1.1 again.

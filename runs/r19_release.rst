.. ----------------------------------------------------------------------
.. r19_release.rst: release 1.3 from a clean clone, chains balanced
.. ----------------------------------------------------------------------

===========================================================
R19: release 1.3 from a clean clone, with balanced chains
===========================================================

1. Runs
=======

R18 left one own check failing: the floorplan check's balance of the top's
scan chains, whose own shares ran 213 to 226 flops after the spare stage had
put each spare flop behind its nearest chain flop. The spare stage now
spreads the spare flops over the chains (plan section 10.2): each first takes
its nearest chain flop, and while two chains differ by two flops or more, the
spare whose move adds the least wire moves to a free place in a shorter
chain. Commit 30bc017 carries the change.

A clean clone of commit 30bc017, with an empty build folder on this machine,
ran the release's targets in turn, each as one command, at 8 threads:

- `make signoff-1.3 THREADS=8 SIGNOFF_FLAGS=--record` (181 minutes): the
  1.1 levels and both spare bases to GDS side by side, the change in metal,
  the sign-off of `txc_tile_1100_spares`, `txc_top_1100_spares` and
  `txc_top_1100_metal`, then every own check on both bases and on the
  changed top. Exit status 0.
- `make handoff-1.3 RUN=R19 THREADS=8` (24 minutes, after the first): the
  grade's 1.2 levels and views, whose abstracts the hand-off is compared
  with, and the hand-off of the changed top over the spare tile (section 5).
  Exit status 0.

The sign-offs ran with `--record`, which wrote the release's rows of
runs/signoff.csv.

.. image:: img/top_change_r19.png
   :width: 480

The picture shows the change's spares and nets in the band, as in R18
(runs/img/top_spares_r19.png shows every spare of the top base; the tile
base is R18's, byte for byte, runs/img/tile_spares_r18.png).

2. Rebuilt layouts
==================

The tile base is R18's, byte for byte (DEF and SPEF): its spare flops' nearest
places already give its four chains 996 or 997 flops, and the stage moved
none, as its log shows::

  spares: chain lengths before the spares: 983 984 983 984
  spares: chain lengths with the spares: 996 997 996 997
  spares: longest splice 3.1 um from a spare flop to the flop ahead of it

At the top the stage read the same placement and tree as R18 and moved 28
spare flops, some more than once, to bring the top's own shares to 217 or
218 flops::

  spares: chain lengths before the spares: 211 211 211 212 212 211 211 211
  spares: spare_5_3_flop_0 moves from chain 4 to chain 1, 3.4 um more
  ...
  spares: spare_11_3_flop_0 moves from chain 7 to chain 6, 87.1 um more
  spares: spare_6_3_flop_0 moves from chain 6 to chain 2, 21.9 um more
  spares: chain lengths with the spares: 217 217 217 217 218 217 217 218
  spares: longest splice 123.0 um from a spare flop to the flop ahead of it

The spares' places, the clusters and the change's mapping are R18's; only
the chain links behind the spare flops differ, and with them the routing
from the spare stage on. The layouts of both bases and of the change are
those of the development build of the same commit on this machine, byte for
byte (DEF and SPEF). The 1.0 tile, the 1.0 top and the 1.1 top that the
first target built have the same routed netlists and SPEFs as R15's, byte
for byte.

3. Sign-off
===========

The tile base's sign-off is R18's (SIGNOFF PASS, setup +39.8 ps, hold at FF
+4.4 ps, 7.12 mW, port skew 4.4 ps, control mutants 17 of 20)::

  SIGNOFF PASS txc_tile_1100_spares: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

The top base's sign-off read::

  PASS  frozen       pins 0 changes, pin_order 0 changes, outline 0 changes
  PASS  slack        output_setup/func/SS 0.031615 ns, u_tile3/scan_out[3] to scan_out[3]
                     setup/func/SS 0.033036 ns, rst_n to u_decoder.overrun_seen
                     hold/func/FF 0.004182 ns, u_decoder.packet_data[46] to gen_table_port[3].u_table_port.u_table.u_ram/wdata_in[46]
                     hold/func/TT 0.014554 ns, spare_8_3_flop_0/QN to u_statistics.sumsq_total[37]/SI
  PASS  clocks       port_skew/func/SS/clk 0.031851 ns (at most 0.04545), u_results.res_last
                     slew/func/TT 51.14 ps (at most 60), u_decoder.status_snapshot[17]; 0 of 1746 pins over
  PASS  ir           drop/VDD 0.61571 % (at most 2)
  PASS  goals        bench_pixels_per_cycle 8, bench_latency_cycles 17, die_area_um2 79840, power_mw 131.36 (at most 140)
  OPEN  mutants      all 30 of 30; control 13 of 20 (at least 70 %), 'tool:' row
  SIGNOFF OPEN txc_top_1100_spares (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults, record

The changed top's sign-off read::

  PASS  equiv        6 of 6 items passed (1762 of 1762 registers' next states)
  PASS  rtl          6 of 6 items passed
  PASS  frozen       base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
                     layer/V7, layer/M8, layer/V8, layer/M9 0 changes
  PASS  slack        output_setup/func/SS 0.031642 ns, u_tile3/scan_out[3] to scan_out[3]
                     setup/func/SS 0.033198 ns, rst_n to u_decoder.overrun_seen
                     hold/func/FF 0.004232 ns, u_decoder.packet_data[46] to gen_table_port[3].u_table_port.u_table.u_ram/wdata_in[46]
  PASS  clocks       port_skew/func/SS/clk 0.031998 ns (at most 0.04545), u_results.res_last
                     slew/func/TT 51.146 ps (at most 60); 0 of 1746 pins over
  PASS  bench        13 of 13 items passed (status_state among them)
  PASS  gatesim      22 of 22 items passed
  PASS  faults       status_state_wrong caught by bench:run/test=packets: status word: expected 20c3a00803 (state 3), seen 2083a00803 (state 2)
  PASS  levels       txc_tile: build/signoff/txc_tile_1100_spares/report.json says PASS
  PASS  goals        cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0),
                     nets_rerouted 57 (at most 100), power_mw 131.36 (at most 140)
  OPEN  mutants      all 30 of 30; control 13 of 20, 'tool:' row, the same seven survivors
  SIGNOFF OPEN txc_top_1100_metal (not signed off): 29 passed; open: mutants; not applicable: lock, antenna, rebuilt, record

Against R18 the top's worst setup path moves from the reset input
(+24.2 ps) to the tile's scan output (+31.6 ps), whose 40 ps gap to the
flow's figure plan section 9.1 explains; hold at FF falls from +6.0 to
+4.2 ps on a table write input, and a spare flop's new chain link is the
worst hold path at TT (+14.6 ps). The change reroutes 57 nets where R18's
rerouted 42, because its routing starts from a base whose scan nets differ.

The change's own endpoints, from its stage's report of the extracted
layout, keep +42.8 and +38.2 ps of setup at SS at the two state flops' data
inputs and +197.0 and +192.9 ps at result bits 30 and 31, at least +39.9 ps
of hold at FF on its own pins, and +25.7 ps at the scan input of the chain
flop behind a taken spare flop (plan section 10.3). The mapping and the
stage's summary are R18's (13 gates, 32 nets touched, 0 cells changed, 0
router markers).

4. Own checks
=============

The table gives every own check on the bases and on the changed top, with
their logs under build/checks/top_1100_spares and build/checks/top_1100_metal.

=============================== ======================== ========================
Check                           Bases                    Changed top
=============================== ======================== ========================
flat timing, setup at SS        +33.9 ps                 +33.9 ps
flat timing, hold at FF         +7.7 ps (both modes)     +7.7 ps (both modes)
scan shift, 100 MHz             4 tile, 8 top chains     4 tile, 8 top chains
four-state reset                pass, RTL and netlists   pass, RTL and netlists
load enables (RTL)              pass                     pass (1.3 RTL)
idle power, standard cells      7.66%                    7.66% (4.88 of 63.71 mW)
idle power with memories        7.86%, estimate          7.86%, estimate
memory clock edges in idle      0 of 23 pins             0 of 23 pins
SLVT share, routed              tile 3.9%, top 6.4%      top 6.4%
spare check                     tile 338 and top 480,    pass, 13 spares used,
                                worst 16.5 and 29.8 um   the rest tied, unloaded
floorplan, placed layouts       pass, both levels        (not run)
floorplan, routed layouts       pass, both levels        pass
=============================== ======================== ========================

The floorplan check now passes on the routed tops::

  pass  scan chains              band flops 217 217 217 217 218 217 217 218

and the scan shift check shifts every whole chain, the top's through its
tile's four chains, at 4,203 or 4,204 flops::

  check_scan: SCAN chain 0: length 4203, inverted, 4269 bits compared, 0 mismatches
  ...
  check_scan: SCAN chain 7: length 4204, true, 4268 bits compared, 0 mismatches
  check_scan: txc_top PASS: 8 chains, 0 failures

The top's SLVT share is 6.4% against 25% (5.9% in R18): the changed top
holds 1,177 SLVT cells where R18's held 1,074, 66 more of them synthesized
gates and 31 more repair buffers, from the setup repair of the global route
stage, which ran anew from the spare stage on.

5. Hand-off
===========

`make handoff-1.3 RUN=R19` built the grade's 1.2 views, then the changed
top's views, and collected build/handoff_1.3 as in R18. Its check read::

  check_handoff: txc_tile: 23 ports (263 bits) agree in txc_tile.lef, txc_tile_SS.lib, txc_tile_TT.lib, txc_tile_FF.lib, txc_tile.v, txc_tile_synth.v, txc_tile.spef
  check_handoff: txc_tile.lef: size, 263 signal pins with their shapes and 2 supply pins as in build/handoff_1.3/reference/txc_tile.lef
  check_handoff: txc_top.lef: size, 201 signal pins with their shapes and 2 supply pins as in build/handoff_1.3/reference/txc_top.lef
  check_handoff: PASS, build/handoff_1.3

Both LEFs are byte-identical to release 1.2's. The grade's 1.2 levels that
the target rebuilt have the same routed netlists and SPEFs as R15's, byte
for byte. The manifest names commit 30bc017 and one changed path,
runs/signoff.csv, which the first target's `--record` had rewritten.

6. Releases 1.1 and 1.2 from the same commit
============================================

Behind the hand-off target, the same clone ran `make signoff THREADS=8
SIGNOFF_FLAGS=--record` (101 minutes, exit status 0), which reused the 1.0
tile and the 1.1 top that the first target had built, signed them off and
ran every own check on them::

  SIGNOFF PASS txc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN txc_top-eco (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults, record

These are R13's verdicts. The two fewer passes than R15's reading of the
same configurations are `lock` and `record`, which have nothing to judge in
a clone outside the project's home (no copy of the specification's lock to
compare with, and `--record` writes the figures rather than comparing
them). The figures that `--record` wrote for `txc_tile` and `txc_top-eco`
are R13's, row for row (tile setup +49.7 ps, hold +8.1 ps, 6.35 mW; top
setup +75.1 ps, hold +7.5 ps, 122.3 mW), and the own checks gave R13's
figures: flat timing +43.3 ps at SS and +7.2 ps at FF in both modes, idle
7.00% of the workload and 7.58% with the memories (an estimate), scan shift
through every chain, four-state reset, the floorplan check on both levels,
no memory clock edge in the idle window.

Then `make signoff-1100 THREADS=8 SIGNOFF_FLAGS=--record` reused the grade's
1.2 levels that the hand-off target had built, and signed them off::

  SIGNOFF PASS txc_tile_1100: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN txc_top_1100 (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults, record

These are R15's verdicts, again with `lock` and `record` not applicable in
the clone, and the figures that `--record` wrote are R15's, row for row
(tile setup +45.7 ps, hold +6.3 ps, 7.02 mW; top setup +45.3 ps, hold
+11.5 ps, 130.3 mW). The target ended in 94 minutes with exit status 0, and
its own checks gave R15's figures: flat timing +37.7 ps at SS and +8.1 ps at
FF in both modes, idle 7.07% of the workload (4.44 of 62.80 mW) and 7.43%
with the memories (an estimate), SLVT 1.9% in the tile and 6.8% at the top,
scan shift through every chain, four-state reset, the floorplan check on both
levels, the load-enable runs, no memory clock edge in the idle window.

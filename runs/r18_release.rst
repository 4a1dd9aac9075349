.. ----------------------------------------------------------------------
.. r18_release.rst: release 1.3 from a clean clone
.. ----------------------------------------------------------------------

===========================================
R18: release 1.3 from a clean clone
===========================================

1. Runs
=======

A clean clone of commit cf16d0b, with an empty build folder on this machine,
ran the release's two targets, each as one command, at 8 threads, the second
after the first:

- `make signoff-1.3 THREADS=8 SIGNOFF_FLAGS=--record` (130 minutes): the
  1.1 levels and both spare bases to GDS side by side, the change in metal,
  the sign-off of `txc_tile_1100_spares`, `txc_top_1100_spares` and
  `txc_top_1100_metal`, then every own check on both bases and on the
  changed top.
- `make handoff-1.3 RUN=R18 THREADS=8` (12 minutes, after the first): the grade's 1.2
  levels and views, whose abstracts the hand-off is compared with, and the
  hand-off of the changed top over the spare tile.

The sign-offs ran with `--record`, which wrote the release's rows of
runs/signoff.csv.

.. image:: img/top_change_r18.png
   :width: 480

The picture shows the change's spares and nets in the band, between the
decoder at the bottom of the band and the result register at its top
(runs/img/top_spares_r18.png and runs/img/tile_spares_r18.png show every
spare of the two bases).

2. Rebuilt layouts
==================

The layouts of both bases and of the change are those of the last
development layouts of R16, byte for byte (DEF and SPEF), and the change's
synthesized netlist is R16's too. The 1.0 tile, the 1.0 top and the 1.1 top
that the first target built as the bases' starts have the same routed
netlists and SPEFs, byte for byte, as R15's, and so have the grade's 1.2
levels that the hand-off target built (build/tile_1100 and build/top_1100).
The scripts that release 1.3 changed therefore leave releases 1.0 to 1.2 as
they were. `make signoff` and `make signoff-1100` were not run again in R18,
so their verdicts rest on R13's and R15's runs, whose inputs these are.

3. Sign-off
===========

The tile base's sign-off read::

  PASS  frozen       pins 0 changes, pin_order 0 changes, outline 0 changes
  PASS  slack        setup/func/SS 0.039774 ns, u_window_sums.square_history[1][0] to u_window_sums.window_square_sum[20]
                     hold/func/FF 0.004401 ns, scan_in[2] to u_window_sums.vertical_homogeneity_history[1][2]/SI
  PASS  clocks       slew/func/TT 38.218 ps (at most 60); 0 of 3986 pins over
                     port_skew/func/SS/clk 0.0044222 ns (at most 0.04545)
  PASS  ir           drop/VSS 0.23571 % (at most 1)
  PASS  power        7.12 mW on the run test=workload, mode func, corner TT
  PASS  mutants      all 27 of 30, control 17 of 20
  SIGNOFF PASS txc_tile_1100_spares: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

The top base's sign-off read::

  PASS  frozen       pins 0 changes, pin_order 0 changes, outline 0 changes
  PASS  slack        setup/func/SS 0.024174 ns, rst_n to u_decoder.position[7]
                     output_setup/func/SS 0.031885 ns, u_tile3/scan_out[3] to scan_out[3]
                     hold/func/FF 0.006002 ns, u_decoder.packet_data[40] to gen_table_port[3].u_table_port.u_table.u_ram/wdata_in[40]
  PASS  clocks       port_skew/func/SS/clk 0.033965 ns (at most 0.04545), u_results.res_last
                     slew/func/TT 50.851 ps (at most 60), u_decoder.status_snapshot[17]; 0 of 1746 pins over
  PASS  ir           drop/VDD 0.64286 % (at most 2)
  PASS  goals        bench_pixels_per_cycle 8, bench_latency_cycles 17, die_area_um2 79840, power_mw 131.36 (at most 140)
  OPEN  mutants      all 30 of 30; control 13 of 20 (at least 70 %), 'tool:' row
                     survivors were not tried for equivalence: yosys exited with -9
  SIGNOFF OPEN txc_top_1100_spares (not signed off): 28 passed; open: mutants

The control draw's survivors are those of release 1.2's top (90, 92, 94, 97,
105, 107 and 108), whose pending row explains them.

The changed top's sign-off read::

  PASS  equiv        6 of 6 items passed (against the change's synthesis of the 1.3 sources)
  PASS  rtl          6 of 6 items passed
  PASS  frozen       base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
                     layer/V7, layer/M8, layer/V8, layer/M9 0 changes
  PASS  slack        setup/func/SS 0.023032 ns, rst_n to u_decoder.position[7]
                     output_setup/func/SS 0.033103 ns, u_tile3/scan_out[3] to scan_out[3]
                     hold/func/FF 0.006014 ns, u_decoder.packet_data[40] to gen_table_port[3].u_table_port.u_table.u_ram/wdata_in[40]
  PASS  clocks       port_skew/func/SS/clk 0.034141 ns (at most 0.04545), u_results.res_last
                     slew/func/TT 50.885 ps (at most 60); 0 of 1746 pins over
  PASS  bench        14 of 14 items passed (status_state among them)
  PASS  gatesim      22 of 22 items passed
  PASS  faults       1 of 1 items passed (tests/cases/status_state_wrong.patch fails the bench)
  PASS  levels       1 of 1 items passed
  PASS  goals        cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0),
                     nets_rerouted 42 (at most 100), power_mw 131.36 (at most 140)
  OPEN  mutants      all 30 of 30; control 13 of 20, 'tool:' row, the same seven survivors
  SIGNOFF OPEN txc_top_1100_metal (not signed off): 29 passed; open: mutants

The change's own endpoints, from its stage's report of the extracted layout,
keep +35.9 and +33.8 ps of setup at SS at the two state flops' data inputs
and +195.0 and +186.5 ps at result bits 30 and 31, and at least +36.5 ps of
hold at FF (plan section 10.3).

4. Own checks
=============

The table gives every own check on the bases and on the changed top, with
their logs under build/checks/top_1100_spares and build/checks/top_1100_metal.

=============================== ======================== ========================
Check                           Bases                    Changed top
=============================== ======================== ========================
flat timing, setup at SS        +22.8 ps                 +22.9 ps
flat timing, hold at FF         +8.7 ps (both modes)     +8.7 ps (both modes)
scan shift, 100 MHz             4 tile, 8 top chains     8 top chains
four-state reset                pass, RTL and netlists   pass, RTL and netlists
load enables (RTL)              pass                     pass (1.3 RTL)
idle power, standard cells      7.66% (4.88 of 63.70 mW) 7.66% (4.88 of 63.70 mW)
idle power with memories        7.85%, estimate          7.85%, estimate
memory clock edges in idle      0 of 23 pins             0 of 23 pins
SLVT share, routed              tile 3.9%, top 5.9%      top 5.9%
spare check                     tile 338 and top 480,    pass, 13 spares used,
                                worst 16.5 and 29.8 um   the rest tied, unloaded
floorplan, placed layouts       pass, both levels        (not run)
floorplan, routed layouts       tile pass; top FAIL      top FAIL (chain balance)
                                (chain balance)
=============================== ======================== ========================

The floorplan check fails the routed tops on one item, the balance of the
top's scan chains::

  FAIL  scan chains              lengths 217 215 214 213 225 215 213 226 differ by more than one

The stitch leaves the top's own shares of the chains at 211 or 212 flops
(the check on the placed top passes), and the spare flops, which join the
chain behind their nearest flop, add up to 14 to a share. The whole chains
run 4,199 to 4,212 flops, through the tiles' chains, and the scan shift check
passes on all of them. The item stays open (README section 6).

5. Hand-off
===========

`make handoff-1.3 RUN=R18` built the grade's 1.2 views, then the changed
top's views, and collected build/handoff_1.3: GDS, LEF, Liberty at SS, TT
and FF, routed and synthesized netlists, SPEF and SDC of each mode for both
levels, with the idle and workload power reports, whose memory figures are
marked as estimates. Its check read::

  check_handoff: txc_tile: 23 ports (263 bits) agree in txc_tile.lef, txc_tile_SS.lib, txc_tile_TT.lib, txc_tile_FF.lib, txc_tile.v, txc_tile_synth.v, txc_tile.spef
  check_handoff: txc_top: 13 ports (201 bits) agree in txc_top.lef, txc_top_SS.lib, txc_top_TT.lib, txc_top_FF.lib, txc_top.v, txc_top_synth.v, txc_top.spef
  check_handoff: txc_tile.lef: size, 263 signal pins with their shapes and 2 supply pins as in build/handoff_1.3/reference/txc_tile.lef
  check_handoff: txc_top.lef: size, 201 signal pins with their shapes and 2 supply pins as in build/handoff_1.3/reference/txc_top.lef
  check_handoff: PASS, build/handoff_1.3

Both LEFs are byte-identical to release 1.2's. The manifest names commit
cf16d0b and one changed path, runs/signoff.csv, which the first target's
`--record` had rewritten.

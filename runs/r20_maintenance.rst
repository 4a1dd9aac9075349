.. ----------------------------------------------------------------------
.. r20_maintenance.rst: maintenance releases 1.1.1, 1.2.1 and 1.3.1
.. ----------------------------------------------------------------------

==============================================
R20: maintenance releases 1.1.1, 1.2.1, 1.3.1
==============================================

1. Cause and change
===================

Three faults were mended in one change of every released top.

- In the first cycle of a reset, `res_pkt` and `res_last` showed the word
  that was due then while `res_valid` was low, because only `res_valid`
  took `rst_n` into its next state. eco/maintenance/result_fields.patch
  qualifies both, after the released patches, and a change stage puts the
  mend on each routed top (plan sections 11.1 and 11.2). The bench run
  `reset_result` puts a status word, the statistics header, the last
  statistics word and a line's last pixel result in that cycle. On the
  unmended sources of releases 1.1 and 1.3 it fails at each of the four::

    BENCH FAIL: cycle 39: status word: res_valid 0 with res_pkt 1 res_last 1 res_data 0000000000, rst_n low from cycle 38
    BENCH FAIL: cycle 93: statistics header: res_valid 0 with res_pkt 1 res_last 0 res_data 0000000000, rst_n low from cycle 92
    BENCH FAIL: cycle 1471: last statistics word: res_valid 0 with res_pkt 1 res_last 1 res_data 0000000000, rst_n low from cycle 1470
    BENCH FAIL: cycle 3763: last pixel result of a line: res_valid 0 with res_pkt 0 res_last 1 res_data 0000000000, rst_n low from cycle 3762

  and each top's sign-off plants the unmended RTL as a fault that this run
  must catch.
- Power was averaged over the whole `workload` run, in which the tiles
  complete windows in 32% of the cycles. The maintenance benches mark a
  window of full-rate lines (plan section 11.3), and the sign-off and the
  idle check now average it.
- The delivered shift constraints held `scan_en` at 1, which left every
  register behind a clock gate untimed in a timer. They now hold the scan
  flops' SE pins (plan section 11.4).

2. Runs
=======

Two clones of commit 1f60bc7 ran the release targets, each as one command,
at 8 threads. The first is the clone in which the change was developed: its
build folder already held the released levels and the maintenance tops,
which the content stamps showed unchanged, so the targets reused them. It ran
`make signoff-1.3.1 THREADS=8 SIGNOFF_FLAGS=--record` (113 minutes), `make
signoff-1.2.1` (107 minutes) and `make handoff-1.3.1 RUN=R20` (27 minutes).
A first start of the hand-off, before `make signoff-1.2.1`, was stopped after
five minutes so that the sign-off could start first. The second, a clean
clone with an empty build folder, ran `make signoff-1.1.1` (119 minutes,
exit status 0), `make handoff-1.1.1 RUN=R20` (32 minutes) and `make
handoff-1.2.1 RUN=R20` (section 6). The sign-offs ran with `--record`, which
wrote the releases' rows of runs/signoff.csv. The 1.0 tile, the 1.1 top and the 1.1.1
top of the clean clone are those of the first clone, byte for byte (DEF and
SPEF).

A first try of `make signoff-1.3.1`, at commit 7125546, took the reset for
the 1.3.1 mend from the leaf of its buffer tree beside the result flops. The
top's sign-off then failed setup at SS by 1.6 ps on the reset path into the
decoder, whose BUFx3 drives that leaf too::

  fail setup/func/SS: -0.001594 ns (at least 0), rst_n to u_decoder.overrun_seen$_SDFF_PP0_/D

It was stopped, and commit 1f60bc7 takes the next state of `res_valid`,
ahead of its hold cells, for the 1.3 top (plan section 11.2). The same path
then kept +33.2 ps, as in the base.

.. image:: img/top_change_r20.png
   :width: 480

The picture shows the nets of the 1.3.1 mend: the four spares beside the
result flops and the `res_valid` net, whose wire runs up the band from the
reset logic.

3. Release 1.3.1
================

The change took four spares and rerouted 11 nets::

  gate             kind   cell                           from_um  connections
  result_packet_nand nand2  spare_5_4_nand2_0                 13.3  A=_10615_ B=net8333 Y=result_packet_reset_n
  result_packet_reset inv    spare_5_4_inv_1                   15.3  A=result_packet_reset_n Y=result_packet_reset_out
  result_last_nand nand2  spare_6_4_nand2_0                 14.7  A=net11021 B=net8333 Y=result_last_reset_n
  result_last_reset inv    spare_6_3_inv_0                   16.8  A=result_last_reset_n Y=result_last_reset_out

The flow's timing of the extracted layout gives its endpoints the slack
below (SS for setup, FF for hold).

=============================== ============ ============
Endpoint                        Setup, SS    Hold, FF
=============================== ============ ============
`res_pkt` flop (D)              +78.5 ps     +60.2 ps
`res_last` flop (D)             +75.4 ps     +60.1 ps
`res_valid` flop (D)            +100.2 ps    +52.2 ps
=============================== ============ ============

The sign-offs read::

  SIGNOFF PASS txc_tile_1100_spares: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

  PASS  slack        output_setup/func/SS 0.031636 ns, u_tile3/scan_out[3] to scan_out[3]
                     setup/func/SS 0.033199 ns, rst_n to u_decoder.overrun_seen
  PASS  equiv        1762 of 1762 registers' next states proved equal to the synthesised netlist
  PASS  frozen       base_layers, pins, pin_order, outline, V7 to M9: 0 changes
  PASS  faults       result_fields_unmended_131 caught by bench:run/test=reset_result: BENCH FAIL: cycle 39: status word: res_valid 0 with res_pkt 1 res_last 1
  OPEN  mutants      control: 65 % (at least 70), 13 of 20 caught, survivors 90, 92, 94, 97, 105, 107, 108 ('tool:' row)
  FAIL  goals        fail power_mw: 185.66 (at most 140)
  SIGNOFF FAIL txc_top_131 (not signed off): 28 passed; failed: goals; open: mutants; not applicable: lock, antenna, rebuilt, record

The tile's power over the window is 10.75 mW against 7.12 mW over the whole
run (R19), and the top's 185.7 mW against 131.4 mW. Every other figure of
both sign-offs is R19's: setup +39.8 ps and hold +4.4 ps in the tile, setup
+31.6 ps and hold +4.2 ps at the top, port skew 32.5 ps against 45.45 ps,
clock-pin slew 51.2 ps at TT. The static drop is 0.34% in the tile and
0.97% at the top. The goals of the change hold: 0 cells added, removed,
moved or resized, 11 nets rerouted against 30. The sign-off fails on the
grade's power goal alone (plan section 11.3).

The own checks read as below.

=============================== ================================================
Check                           Release 1.3.1
=============================== ================================================
flat timing                     setup +33.9 ps at SS, hold +7.7 ps at FF, both modes
shift hops                      tile 3,986 and top 1,746 hops, none untimed;
                                worst hold +4.9 ps (tile scan input)
scan shift, 100 MHz             4 tile and 8 top chains pass
four-state reset                pass, RTL and netlists
load enables (RTL)              pass
idle power, standard cells      5.07% (4.88 of 96.20 mW, sustained window)
idle power with memories        4.80%, estimate
memory clock edges in idle      0 of 23 pins
SLVT share, routed              tile 3.9%, top 6.4%
floorplan, routed               pass, both levels
spare check                     pass after a fix of its list of taken spares
=============================== ================================================

The spare check failed in the target: it read the second mapping file's
header line as a spare's name. Commit 6066c9e mends the list, and the check
then passes on the same layout (section 6).

The shift hop check, run by hand on the same layouts with the shift
constraints of commit 5e27b4b, which held `scan_en` at 1, fails as it
should::

  SHIFT HOPS FAIL: 3895 of 3986 scan hops of txc_tile have no hold check in shift mode
  SHIFT HOPS FAIL: 1411 of 1746 scan hops of txc_top have no hold check in shift mode

and in the target, with the delivered constraints::

  SHIFT HOPS txc_tile hops=3986 untimed=0 behind_gates=3845 worst_hold_ps=4.9 example: input port -> u_window_sums.vertical_homogeneity_history[1][2]$_DFFE_PP_/SI behind u_clock_gate.u_icg, hold +4.9 ps
  SHIFT HOPS txc_top hops=1746 untimed=0 behind_gates=1320 worst_hold_ps=7.7 example: spare_8_3_flop_0/QN -> u_statistics.sumsq_total[37]$_DFFE_PP_/SI behind u_statistics_gate.u_icg, hold +7.7 ps

4. Release 1.1.1
================

The change added two cells beside the result flops and rerouted 5 nets::

  gate             kind   cell                           from_um  connections
  result_packet_reset and2   result_packet_reset                0.4  A=_10551_ B=net245 Y=result_packet_reset_out
  result_last_reset and2   result_last_reset                  0.4  A=_10553_ B=net245 Y=result_last_reset_out

In the flow's timing the field flops keep +231.7 ps of setup at SS and
+30.2 ps of hold at FF, and the reset leaf's other loads +199.0 ps. The
sign-offs read::

  SIGNOFF PASS txc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN txc_top_111 (not signed off): 29 passed; open: mutants; not applicable: lock, antenna, rebuilt, record

with R13's timing (tile setup +49.7 ps and hold +8.1 ps, top +75.1 ps and
+7.5 ps), the change's goals (2 cells added, 0 moved or removed, 5 nets
rerouted) and the fault caught by `reset_result`. Over the sustained window
the tile takes 9.60 mW (6.35 mW over the whole run in R13) and the top
171.4 mW (122.3 mW), which misses release 1.0's whole-run 159.4 mW, the
README's target. The static drop is 0.30% in the tile and 0.84% at the top.
Every own check passed: flat timing +43.3 ps at SS and +7.2 ps at FF in both
modes, shift hops 3,934 in the tile and 1,698 at the top with none untimed,
idle 4.62% of the workload (3.98 of 86.12 mW) and 4.62% with the memories,
no memory clock edge in the idle window, SLVT 1.3% and 3.9%, scan shift,
four-state reset, the load-enable runs and the floorplan checks.

5. Release 1.2.1
================

The change added two cells and rerouted 5 nets, as on the 1.1 top. The
sign-offs read::

  SIGNOFF PASS txc_tile_1100: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
  FAIL  goals        fail power_mw: 184.22 (at most 140)
  SIGNOFF FAIL txc_top_121 (not signed off): 28 passed; failed: goals; open: mutants; not applicable: lock, antenna, rebuilt, record

with R15's timing (tile setup +45.7 ps and hold +6.3 ps, top +45.3 ps and
+11.5 ps, port skew 44.4 ps against 45.45 ps). Over the sustained window the
tile takes 10.61 mW (7.02 mW in R15) and the top 184.2 mW (130.3 mW). The
static drop is 0.33% in the tile and 0.97% at the top. The target ended
with exit status 2 for the top's sign-off alone: every own check passed,
with flat timing +37.7 ps at SS and +8.1 ps at FF in both modes, shift hops
3,934 in the tile and 1,698 at the top with none untimed, idle 4.67% of the
workload (4.44 of 95.05 mW) and 4.53% with the memories, no memory clock
edge in the idle window, SLVT 1.9% and 6.8%, scan shift, four-state reset,
the load-enable runs and the floorplan checks.

6. Hand-offs
============

`make handoff-1.1.1 RUN=R20` (32 minutes, exit status 0) and `make
handoff-1.3.1 RUN=R20` (27 minutes, exit status 0) collected
build/handoff_1.1.1 and build/handoff_1.3.1. Their checks read::

  check_handoff: txc_tile.lef: size, 263 signal pins with their shapes and 2 supply pins as in build/handoff_1.1.1/reference/txc_tile.lef
  check_handoff: txc_top.lef: size, 201 signal pins with their shapes and 2 supply pins as in build/handoff_1.1.1/reference/txc_top.lef
  check_handoff: PASS, build/handoff_1.1.1
  check_handoff: txc_top_shift.sdc: 12 port patterns name ports of the right direction, every port is clock, held or delayed
  check_handoff: PASS, build/handoff_1.3.1

and both LEFs of each are byte-identical to their release's (1.1's and
1.2's). The full-load power reports now give the sustained window, for
example at the 1.3.1 top::

  every copy       txc_tile            87.9927           0.0000
  own cells        txc_top              8.2079          45.7655
  whole block      txc_top             96.2006          45.7655

The manifests name commit 1f60bc7 and one changed path, runs/signoff.csv,
which `--record` had rewritten.

`make handoff-1.2.1 RUN=R20` in the second clone, which had not run `make
signoff-1.2.1`, stopped because the 1.2.1 top's synthesized netlist that the
hand-off copies had not been built: the target did not ask for it. Commit
2d3d498 adds it to the hand-off's prerequisites. The clone then built it
with `make r121-maintenance-final` and ran the hand-off again (section 7).

The spare check of the 1.3.1 top, `make r131-spare-check` in the first
clone updated to commit 2d3d498, passes with the 17 spares of both changes
exempt::

  Used spares (exempt): 17
  SPARES PASS

7. Release 1.2.1's hand-off
===========================

After `make r121-maintenance-final`, the second run of `make handoff-1.2.1
RUN=R20` (26 minutes, exit status 0) collected build/handoff_1.2.1::

  check_handoff: txc_tile.lef: size, 263 signal pins with their shapes and 2 supply pins as in build/handoff_1.2.1/reference/txc_tile.lef
  check_handoff: txc_top.lef: size, 201 signal pins with their shapes and 2 supply pins as in build/handoff_1.2.1/reference/txc_top.lef
  check_handoff: PASS, build/handoff_1.2.1

Both LEFs are byte-identical to release 1.1's.

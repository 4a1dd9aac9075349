.. ----------------------------------------------------------------------
.. r22_release_131.rst: release 1.3.1 built anew with the power change
.. ----------------------------------------------------------------------

=====================================================
R22: release 1.3.1 built anew with the power change
=====================================================

1. Cause and change
===================

In run R21 the status state change on the new 1.3.1 spare base missed the
sign-off's setup by 3.3 ps::

  FAIL  slack        fail setup/func/SS: -0.003273 ns (at least 0), rst_n to spare_5_4_flop_0/D

The change stage had taken, for each state flop, the nearest free spare
flop whose clock arrives within 50 ps of `status_fresh`'s, and for each
select the nearest free spare AO22 to `status_fresh`. The second flop lay
20 um from `status_fresh`, so the select's weak AO22 output drove the long
wire to its D pin. On the new base, `status_fresh` is clocked 540 ps after
the root at SS and keeps 86.5 ps of setup slack, and the nearest spare flop
(`spare_6_3_flop_0`) hangs on a tree net 409.6 ps earlier.

Commit 3b0df0e builds release 1.3.1 anew again with the power change (the
spare tile and the spare base top from the release 1.2.1 sources, the status
state field in metal on the base's spares), with two settings of the change
stage for this base (flow/txc_top_131_settings.tcl, plan section 10.3):

- `eco_flop_clock_window {25 10}`: a spare flop may take the state only if
  its clock at SS, read from the base's extracted wires, arrives at most
  25 ps before and 10 ps after `status_fresh`'s. 25 ps early costs at most
  25 ps of setup against 86.5 ps of slack and about 60 ps for the select;
  10 ps late keeps hold from the shared request. The stage writes each
  state flop's clock lag to report/change/flop_clocks.txt.
- `eco_gate_near_flop 1`: a select whose output drives a state flop's D is
  taken beside that flop, so that the request, not the spare AO22, drives
  the long wire.

Release 1.3's change is unchanged, since neither setting is set there. The
stage took these spares::

  gate             kind   spare                          from_um  connections
  status_state_0   flop   spare_6_4_flop_0                  17.2  D=status_state_next_0
  status_select_0  ao22   spare_6_4_ao22_0                   6.8  A1=_10816_ A2=status_state_load_0 B1=status_fresh_n B2=status_state_hold_0 Y=status_state_next_0
  status_state_1   flop   spare_5_4_flop_0                  19.9  D=status_state_next_1
  status_select_1  ao22   spare_5_4_ao22_0                   3.0  A1=_10816_ A2=status_state_load_1 B1=status_fresh_n B2=status_state_hold_1 Y=status_state_next_1

  gate             spare                        clock_lag_ps
  status_state_0   spare_6_4_flop_0                     +4.1
  status_state_1   spare_5_4_flop_0                    -21.2

In the flow's timing of the changed top (extracted, SS for setup, FF for
hold) the state flops' D pins keep +24.3 ps and +7.2 ps of setup and +44.1
ps and +40.2 ps of hold (report/final/change_SS_func.txt and
change_FF_func.txt). The flow's worst setup at SS, -3.6 ps, is tile 3's
scan output, which the sign-off times 36.7 ps looser (plan section 9.1).

.. image:: img/top_change_r22.png
   :width: 480

The picture shows the change's nets in the band above the middle row
buffers, between the decoder and the result register.

2. Clean-clone run
==================

.. image:: img/top_route_r22.png
   :width: 480

The picture shows the routed 1.3.1 top: the tiles above and below the band
of memories, with the top's logic and spares in the band.

A clean clone of commit 3b0df0e ran `make signoff-1.3.1 THREADS=8
SIGNOFF_FLAGS=--record`. Both levels signed off::

  SIGNOFF PASS txc_tile_131: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS txc_top_131: 31 passed; not applicable: antenna, rebuilt, record

  PASS  slack        setup/func/SS 0.01417 ns, rst_n to spare_5_4_flop_0/D
                     output_setup/func/SS 0.033064 ns, u_tile3/scan_out[3] to scan_out[3]
                     hold/func/FF 0.008031 ns
  PASS  frozen       8 of 8 items passed
  PASS  mutants      all 30 of 30; control 19 of 20 (survivor 112)
        note: nothing fails under the pending row txc_top_131:mutants:control in signoff 1.6d: remove the row if its fault is mended
  PASS  goals        9 of 9 items passed (power_mw 136.94, at most 140; nets_rerouted 41, at most 100)
  PASS  faults       4 of 4 items passed

The top's mutant check, whose proof had crashed for memory on the 1.3.1
tops of R20 and R21, finished and passed, so the row
txc_top_131:mutants:control is taken out of signoff/pending.

Every own check passed but one, so the target ended with exit status 2
("failed: own checks")::

  FAIL  utilization placed       0.643, allowed 0.570 to 0.640
  floorplan check of txc_tile: FAIL

That is the routed spare tile (build/tile_131/final/txc_tile.def) against
the own band of 58% plus at most 6 points. The placed tile holds 60.2%,
which passes. The routed tile has 2,378 more cells than the placed one,
1,348 of them hold cells, most on the scan hops between gated and ungated
flops that the power change makes (plan section 11.5), and it holds the 325
spares besides. The 1.2.1 tile, without spares, ends at 63.0% (R21). The band is
the project's own and is not widened; the miss is listed in the README's
open items. The tile meets every timing, drop, DRC and LVS limit of its
sign-off.

3. Tile mutants with the `upper_bits` run
=========================================

Commit d6532d4 adds the bench run `upper_bits` (eco/power), which takes
every segment-file entry's count past bit 14 and its sum of squares past bit
30, and commit cc58aa5 gives it to the 1.3.1 tile's bench. The same clone,
brought up to cc58aa5, ran the tile's sign-off again (`signoff run
signoff/txc_tile_131.toml -j 8 --record`); only the bench sources changed,
and no stage was rebuilt::

  PASS  mutants      all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
                     control 80 % (at least 70), 16 of 20 caught (2 others proved equivalent, 3 set aside)
  SIGNOFF PASS txc_tile_131: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The run catches survivors 1, 19 and 93 of the first run. The six left are
those of the 1.2.1 tile with the same run (R22 re-run of txc_tile_121,
SIGNOFF PASS):

======== ================================================================ =====================================
Survivor Mutation (txc_tile_131, R22)                                     Why no run catches it
======== ================================================================ =====================================
0        `read_sum[32]` stuck at 0 in the sum's saturation                 a segment's sum past 2^32 (about
                                                                           2^24 updates)
28       an update read select stuck at 1 for one group of bits            entry 8's count past 2^16 in one
                                                                           swath (65,536 updates)
94       entry 3's update select inverted for one group of bits            count bit 19 of that entry
107      entry 2's update select stuck at 0 for one group of bits          count bit 17 of that entry
105      the tile's window valid pipeline without its reset                only a reset shorter than the
                                                                           specified 8 cycles
112      one group's update select register stuck at 1                     only a reset shorter than the
                                                                           specified 8 cycles
======== ================================================================ =====================================

The first four need more updates of one entry than the bench's 40 s allow.
105 and 112 differ only when a reset is shorter than the specified 8 cycles
(a 1-cycle reset in a scratch run showed the difference); for the allowed
resets they are equivalent.

The top was then signed off again in the same clone (`signoff run
signoff/txc_top_131.toml -j 8 --record`), which records its figures:

  PASS  mutants      all 30 of 30; control 19 of 20 (survivor 112)
  PASS  goals        9 of 9 items passed
  SIGNOFF PASS txc_top_131: 31 passed; not applicable: antenna, rebuilt, record

Its figures equal the first run's. Survivor 112 of the top's control draw
is a tile's `term_valid` without its reset. By the RTL, the register then
loads `column_valid` in reset, which the reset clears a cycle earlier, so it
differs only under a reset shorter than the specified 8 cycles; no run was
made to show it.

4. Hand-off
===========

The same clone, at commit cc58aa5 with its work tree clean, then ran `make
handoff-1.3.1 RUN=R22` (the idle check runs again inside it, with the same
figures)::

  check_idle_power: idle 7.50% of workload (limit 15%) PASS
  check_idle_power: idle total 7.06% of workload total (limit 15%) PASS, estimate: the macro figures come from their typical-only Liberty
  check_handoff: txc_tile.lef: size, 263 signal pins with their shapes and 2 supply pins as in build/handoff_1.3.1/reference/txc_tile.lef
  check_handoff: txc_top.lef: size, 201 signal pins with their shapes and 2 supply pins as in build/handoff_1.3.1/reference/txc_top.lef
  check_handoff: PASS, build/handoff_1.3.1
  handoff_manifest: 29 files of run R22 at cc58aa5ba664 (work tree clean) in build/handoff_1.3.1/MANIFEST

Both LEFs are byte-identical to release 1.2's, and the power reports give
the sustained window.

5. Figures
==========

The table gives the 1.3.1 figures of run R20 (release 1.3's changed top
with the mend) and of this run.

=============================== ======================== ========================
Figure                          1.3.1 (R20)              1.3.1 anew (R22)
=============================== ======================== ========================
tile setup at SS, hold at FF    +39.8 ps, +4.4 ps        +39.8 ps, +4.6 ps
top setup at SS, hold at FF     +31.6 ps, +4.2 ps        +14.2 ps, +8.0 ps
top port skew, clock-pin slew   32.5 ps, 51.2 ps         23.3 ps, 41.3 ps
static drop, tile and top       0.34%, 0.97%             0.34%, 1.14%
tile, routed cells              19,322                   20,430
power, tile                     10.75 mW                 6.48 mW
power, top with tiles           185.7 mW                 136.9 mW
change: nets rerouted           11 (the mend alone)      41 (state field and
                                                         its spares)
top mutant check, control draw  13 of 20 ('tool:' row)   19 of 20
=============================== ======================== ========================

Own checks of this run (the `make signoff-1.3.1` target):

=============================== ================================================
Check                           Release 1.3.1 (R22)
=============================== ================================================
flat timing                     setup +11.1 ps at SS, hold +5.3 ps at FF, both
                                modes
shift hops                      tile 3,984 and top 1,804 hops, none untimed;
                                worst hold +5.3 ps (tile)
clock gates (RTL)               pass, in the five runs of the extra bench
scan shift, 100 MHz             4 tile and 8 top chains pass
four-state reset                pass, RTL and netlists
load enables (RTL)              pass
idle power, standard cells      7.50% (4.66 of 62.12 mW, sustained window)
idle power with memories        7.06%, estimate
memory clock edges in idle      0 of 23 pins
SLVT share, routed              tile 1.3%, top 5.0%
spare cells                     every cell within 20 um (tile) or 36 um (top)
                                of a spare of each kind
floorplan, routed               top pass; tile FAIL, 64.3% utilized (section 2)
=============================== ================================================

6. Not run
==========

- Release 1.1.1 and 1.2.1 were not rebuilt: their figures are R20's and
  R21's.
- The 1.3.1 top's idle total with the memories is an estimate, since the
  memories have a typical view alone.

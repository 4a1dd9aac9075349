.. ----------------------------------------------------------------------
.. r21_power.rst: power change of releases 1.2.1 and 1.3.1
.. ----------------------------------------------------------------------

================================================
R21: power change of releases 1.2.1 and 1.3.1
================================================

1. Cause and change
===================

Over the sustained window of run R20 the grade's top took 184.2 mW and the
1.3.1 top 185.7 mW against the grade's goal of at most 140 mW. Of the grade
tile's 10.61 mW the segment file took 2.94 mW and the configuration
registers 0.88 mW, although they load only at an update, a clear or a
write, and each table took 2.89 mW in its read clock pin, since every
window read its table. No change on the routed tops could save 44 mW, so
both releases are built anew with two design changes (plan section 11.5):

- eighteen clock gates behind each tile's gate, one for each segment-file
  entry, one for the means and limits and one for the configuration
  registers (eco/power/tile_gates.patch);
- a table read left out where the table's output holds the window's row,
  the last row read with no write since (eco/power/table_reads.patch);
- the gate check follows the 178 gates and the new read rule
  (eco/power/gate_check.patch).

2. Development
==============

The changes were first built in a development workspace at commit
f278592 with the grade's settings and measured one at a time.

- The gated tile's first sign-off failed its `rtl` and `mutants` checks:
  an always block for each entry under its own gated clock made the
  entries a memory (`$mem_v2`) for the sign-off's reader, which no
  Liberty holds. Each entry is now a register of its own in the generate
  loop, and the same sign-off then passed every check but `record`.
- The tile took 6.44 mW against 10.61 mW, its segment file 0.53 mW and its
  configuration registers under 0.01 mW. The gates cost 1,004 more hold
  cells, on the scan hops between gated and ungated flops.
- The read count of `make count-table-reads` fell from 1,428 a table in
  the window to 484 to 560.
- The first top build stopped in the clock tree stage::

    Error: cts.tcl, 372 no net of the tree of clk lies within 40 um of gen_table_port\[3\].u_table_port.u_table.u_ram

  With the memory clock reach at 60 um it took a net 57.3 um away, and
  the sign-off's power check gave 136.73 mW for the top.
- An independent review of plan section 11.5 (design review section 6)
  found that the gate check let the first read after a reset pass or
  block, although no table holds a row then. The check now requires it
  to pass, and the clean-clone runs below used that commit.
- A first start of the release 1.3.1 run with the change is described in
  section 5.

3. Release 1.2.1
================

.. image:: img/top_route_r21.png
   :width: 480

The picture shows the routed 1.2.1 top: the tiles above and below the band
of memories, whose clock and table nets run up the middle channel.

A clean clone of commit ac5ca21 ran `make signoff-1.2.1 THREADS=8
SIGNOFF_FLAGS=--record`. Its tile and top are the development builds, byte
for byte (DEF). The tile signed off, and so did the top but for its fault
check::

  SIGNOFF PASS txc_tile_121: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

  PASS  slack        setup/func/SS 0.024175 ns, tap_valid to u_decoder.tap_register[12]
                     output_setup/func/SS 0.070875 ns, u_tile3/scan_out[3] to scan_out[3]
  PASS  clocks       port_skew/func/SS 0.031848 ns (at most 0.04545); slew/func/TT 28.901 ps
  PASS  mutants      all 30 of 30 caught; control 19 of 20 caught (3 proved equivalent, 2 set aside)
  PASS  goals        power_mw 136.73 (at most 140)
  FAIL  faults       1 of 3 items passed
          fail table_read_every_window_121: no item of coverage went from pass to fail (error run: run test=workload of txc_tb does not pass ...)
          fail entry_gates_open_121: no item of coverage went from pass to fail (error run: run test=idle of txc_tb does not pass: BENCH FAIL: cycle 532: gating: edge 533: tile 0 entry 0 gate passed the edge ...)
  SIGNOFF FAIL txc_top_121 (not signed off): 29 passed; failed: faults; not applicable: lock, antenna, rebuilt, record

Both gate faults were caught, but the coverage check counts a failing run
of its extra bench as an error, not as a failed item, and the table fault
had left the table's read enable on the new condition while its gate took
the old one, so a clock edge without a read enable made the main bench's
data unknown. Commit 1553740 adds `make check-gates`, the gate check's runs
on the RTL in the simulator, which both gate faults now run, and the table
fault takes both pins back to release 1.2's code valid. A `--only faults`
run then passed::

  PASS  faults       3 of 3 items passed
          entry_gates_open_121: the command exited with 2 and printed 'entry 0 gate passed the edge, expected to block it'
          table_read_every_window_121: the command exited with 2 and printed 'read gate passed the edge, expected to block it'
          result_fields_unmended_121: caught by bench:run/test=reset_result

The top's mutant check, whose proof had crashed for memory on every top
since R7, finished on this RTL and passed, so its 'tool:' row is taken out
of signoff/pending.

A second clean clone, of commit b68d248, then ran `make signoff-1.2.1
THREADS=8 SIGNOFF_FLAGS=--record` as one command. Its tile and top equal
the first clone's, byte for byte (DEF), and both signed off::

  SIGNOFF PASS txc_tile_121: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS txc_top_121: 30 passed; not applicable: lock, antenna, rebuilt, record

The figures of both levels are below, with those of the grade's levels and
the mend in run R20.

=============================== ======================== ========================
Figure                          1.2 and mend (R20)       1.2.1 (R21)
=============================== ======================== ========================
tile setup at SS, hold at FF    +45.7 ps, +6.3 ps        +43.0 ps, +4.6 ps
top setup at SS, hold at FF     +45.3 ps, +11.5 ps       +24.2 ps, +12.9 ps
top port skew, clock-pin slew   44.4 ps, 26.7 ps         31.8 ps, 28.9 ps
static drop, tile and top       0.33%, 0.97%             0.34%, 1.17%
tile, routed cells              18,611                   19,772
power, tile                     10.61 mW                 6.44 mW
power, top with tiles           184.2 mW                 136.7 mW
top mutant check, control draw  13 of 20 ('tool:' row)   19 of 20 (3 proved equal,
                                                         2 set aside)
=============================== ======================== ========================

The top's worst setup path is now a tap input (`tap_valid` to the tap
register, +24.2 ps), and tile 3's scan output keeps +70.9 ps. Every own
check passed:

=============================== ================================================
Check                           Release 1.2.1 (R21)
=============================== ================================================
flat timing                     setup +28.1 ps at SS, hold +5.3 ps at FF, both
                                modes
shift hops                      tile 3,934 and top 1,754 hops, none untimed;
                                worst hold +5.3 ps (tile)
clock gates (RTL)               178 gates found, every edge as specified, in
                                the five runs of the extra bench
scan shift, 100 MHz             4 tile and 8 top chains pass
four-state reset                pass, RTL and netlists
load enables (RTL)              pass
idle power, standard cells      7.12% (4.41 of 61.91 mW, sustained window)
idle power with memories        6.81%, estimate
memory clock edges in idle      0 of 23 pins
SLVT share, routed              tile 1.3%, top 7.0%
floorplan, routed               pass, both levels; tile 63.0% utilized
=============================== ================================================

The target took 94 minutes and ended with exit status 0. The first clone,
brought up to commit acf5bbb, which changes only the tool table, then ran
`make handoff-1.2.1 RUN=R21` (29 minutes)::

  check_handoff: txc_tile.lef: size, 263 signal pins with their shapes and 2 supply pins as in build/handoff_1.2.1/reference/txc_tile.lef
  check_handoff: txc_top.lef: size, 201 signal pins with their shapes and 2 supply pins as in build/handoff_1.2.1/reference/txc_top.lef
  check_handoff: PASS, build/handoff_1.2.1
  handoff_manifest: 29 files of run R21 at acf5bbb4f25d (work tree clean) in build/handoff_1.2.1/MANIFEST

Both LEFs are byte-identical to release 1.2's, and the power reports give
the sustained window.


4. Release 1.1.1 against release 1.0
====================================

Release 1.1.1's top takes 171.4 mW over the sustained window (R20), which
the README had set against release 1.0's 159.4 mW over the whole run. `make
probe-window-1.0` runs the sign-off's power check on the routed 1.0 top with
the maintenance bench, which marks the window, after the 1.0 tile's own
sign-off over the same window (SIGNOFF PASS, 9.60 mW, as in R20)::

  PASS  power        3 of 3 items passed
        note: activity is counted from 6400.5 to 7859.5 ns of the run's 13614
        note: each txc_tile counts with the 9.602 mW of its own run
  figures: power_mw=193.39

On the same window release 1.0 takes 193.4 mW, 22.0 mW more than release
1.1.1, whose memory clock gates keep the tables' write clocks still in
traffic. The README's target, below release 1.0's power, is met on equal
terms.

5. Release 1.3.1 with the change
================================

Commit 211f718 built release 1.3.1 anew with the change: the spare tile and
a spare base top from the release 1.2.1 sources with release 1.3's
settings, and the status state field in metal on the base's spares. A
second clean clone built it. The spare tile signed off (SIGNOFF PASS, 27
passed). In the flow's timing the changed top failed badly::

  top_131/report/final/summary_SS_func.txt: worst_setup_slack_ps -321.7 worst_hold_slack_ps -210.6

The change stage takes the nearest free spare flop on the free-running
clock, and that flop hung on a tree net near the clock root, 130 ps from
the root at SS against 540 ps at `status_fresh`. With a clock window in the
stage, which took only spare flops whose clock arrives within 50 ps of
`status_fresh`'s, hold passed (+8.0 ps) but the second state flop lay 20 um
from `status_fresh`, behind a spare AO22, and the sign-off's timing check
failed::

  FAIL  slack        fail setup/func/SS: -0.003273 ns (at least 0), rst_n to spare_5_4_flop_0/D

Commit 6e83157 takes the 1.3.1 rewiring back, and release 1.3.1 stays R20's
(plan section 11.5). The clock window was not committed.

6. Not run
==========

- Release 1.1.1 was not rebuilt: its figures are R20's.
- The 1.2.1 top's idle total with the memories is an estimate, since the
  memories have a typical view alone.
- The tile's mutant check passes with survivors, listed below, that no run
  reaches. Four of the control draw's survivors are update selects of
  entries 2, 3 and 10 and a select copy that the entry gates make
  redundant, and the bench's runs do not use every segment in every tile.
  They are not yet answered with a test.

  ======== ================================================================
  Survivor Mutation (txc_tile_121, R21)
  ======== ================================================================
  0        `read_sum[32]` stuck at 0 in the sum's saturation
  1        configuration bit `variance_edges[147]` inverted
  19       entry 7's update select inverted for one group of bits
  28       an update read select stuck at 1 for one group of bits
  93       entry 10's update select stuck at 0 for one group of bits
  94       entry 3's update select inverted for one group of bits
  105      the tile's window valid pipeline without its reset
  107      entry 2's update select stuck at 0 for one group of bits
  112      one group's update select register stuck at 1
  ======== ================================================================

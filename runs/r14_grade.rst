.. ----------------------------------------------------------------------
.. r14_grade.rst: first layouts of the 1,100 MHz grade
.. ----------------------------------------------------------------------

==============================================
R14: first layouts of the 1,100 MHz grade
==============================================

1. Runs
=======

Release 1.2 is the function of release 1.1 at 909 ps, at 1.1's outline and
pins (plan section 9). The runs below were made in a working checkout on this
machine at 8 threads, each stage judged before the next was started:

- `make grade-tile-place`, then `make grade-tile-final grade-tile-views`,
  twice: with one output budget for every tile output, then with the flag
  outputs' budget of plan section 9.1.
- `make grade-top-place`, `make grade-top-global-route` and `make
  grade-top-final`, four times, for the fixes of section 3.
- `signoff run signoff/txc_tile_1100.toml` and `signoff run
  signoff/txc_top_1100.toml` (the top's run began on the third top and read
  the fourth from its DRC on), then every own check with `make -k
  grade-check-...`.
- `signoff run signoff/txc_top_eco.toml --only mutants`, the mutant check of
  the 1.1 top once more with sign-off 1.6d.

.. image:: img/top_route_r14.png
   :width: 480

.. image:: img/tile_route_r14.png
   :width: 320

2. Tile
=======

Synthesis at 909 ps gave 17,240 cells with 3.6% SLVT, and placement at the
1.1 outline (core 84.834 x 56.700 um, 60.1%) read +54.4 ps with an ideal
clock. The first routed tile read +40.3 ps of setup at SS and +2.4 ps of hold
at FF, the hold on a scan input port. The flag outputs' budget then went
from 600 to 650 ps at the top's side (section 9.1), and the tile was built
again from synthesis: +35.8 ps of setup at SS on a path into the update
square register, +6.4 ps of hold at FF, 1.9% SLVT, 18,611 cells.

Its sign-off read::

  PASS  frozen       3 of 3 items passed
  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF FAIL txc_tile_1100 (not signed off): 28 passed; failed: record

with setup +45.7 ps, hold +6.3 ps, drop 0.23%, 7.02 mW and a clock-pin slew
of 38.8 ps at TT. The record check fails until runs/signoff.csv has the
grade's rows, which a run with `--record` writes (R15).

3. Top
======

The table gives the worst figures of each top run from the flow's reports
with extracted wires, and the flat timing of the whole block.

=============================== =========== =========== =========== ===========
Figure                          A           B           C           D
=============================== =========== =========== =========== ===========
setup at SS                     +31.6 ps    +27.7 ps    +19.8 ps    +19.2 ps
hold at FF                      +7.4 ps     +10.3 ps    +8.9 ps     +11.2 ps
clock-net slew at SS, worst     213.7 ps    110.5 ps    73.1 ps     74.6 ps
flat setup at SS                not run     not run     +37.7 ps    +37.7 ps
flat hold at FF                 not run     not run     -4.2 ps     +8.1 ps
=============================== =========== =========== =========== ===========

Placement at 909 ps read -13.3 ps with an ideal clock, on the scan output of
tile 3 through six buffers across the band to the north edge, and the global
route of run A +33.1 ps with no gcell edge short of real tracks. No run needed
an RTL change.

Run A hung each memory clock gate, as an ICGx8DC, on a tree net of its own
choosing. Tables 0, 4 and 5 took one net, whose six gate clock pins of 6.8 fF
gave 213.7 ps of slew at SS::

  213.7  gen_table_port\[0\].u_table_port.u_read_gate.u_icg/CLK
  212.1  clkbuf_7_0__f_clk/A
  209.2  gen_table_port\[4\].u_table_port.u_write_gate.u_icg/CLK

Run B put one memory clock buffer in front of each memory's gates, as 1.0
did for the memory alone, and the memory pins' edges fell to at most 30.7 ps
at TT. The worst slew was then a BUFx4 that the tree builder left driving
ten leaf buffers, 110.5 ps at their inputs at SS. Run C upsizes every tree
buffer whose loads see over 60 ps at SS after the builder, 18 buffers in
three passes; a register lag buffer, which keeps its size, reads 72.6 ps at
its loads. Its flat hold failed at ten tap registers::

  tap_data[45] -> u_decoder.tap_register[45]   -3.0 ps (flat, FF)
  FLAT RESULT check=hold ... failing=10 worst_ps=-4.2

The flat timing counts the taps' input delay from the mean over all 33,177
registers, 208.0 ps at FF, while the top's own timing counts it from a mean
over its own registers and the tiles' views, where the taps had +8.9 ps. Run
D keeps 30 ps of hold at global route at every register input that a tap,
scan or reset port launches, by 111 delay cells; with the taps alone, a scan
input's first flop read -1.2 ps flat.

The memory clocks, the read enables and the port paths of run D are given in
plan sections 9.2 to 9.4. The routed top of run D has 6.8% SLVT (17,437 cells).

4. Sign-off
===========

The top's sign-off passed 26 checks before its mutant check, among them::

  PASS  frozen       3 of 3 items passed, 190 s
  PASS  slack        36 of 36 items passed, 444 s
  PASS  clocks       10 of 10 items passed, 647 s
  PASS  power        3 of 3 items passed, 700 s
  PASS  ir           2 of 2 items passed, 1112 s
  PASS  gatesim      20 of 20 items passed, 1596 s
  FAIL  mutants      1 of 2 items passed, 2408 s
          fail control: 65 % (at least 70), 13 of 20 caught
          note: survivors were not tried for equivalence: yosys exited with -9
          note: survivors were not tried for differences that no output uses: yosys exited with -9

The control survivors are 90, 92, 94, 97, 105, 107 and 108, those of the 1.1
draw. The 1.1 top's mutant check with sign-off 1.6d gave the same lines
(1,208 s), so the 'tool:' rows of signoff/pending stand and the grade has one
of its own. The run ended::

  PASS  drc          3 of 3 items passed, 3534 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail txc_tile: build/signoff/txc_tile_1100/report.json says FAIL
  PASS  goals        4 of 4 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL txc_top_1100 (not signed off): 28 passed; failed: mutants, levels, record

with setup +45.3 ps, hold +9.0 ps, drop 0.60% and 130.25 mW against the goal
of 140 mW. The levels check reads the tile's verdict, which failed only on
its record, and the grade's 'tool:' row was committed after the run began.

The own checks passed on run C's top but the flat timing (section 3): scan
through 4 tile and 8 top chains, four-state reset of RTL and routed netlists,
floorplan and load enables. The idle check read 7.71% for standard cells and
8.10% in total, and no memory clock edge in the idle window, with the
gate-level runs at 1 ns; they run at 909 ps from R15 on.

5. Not run
==========

The hand-off views of the grade were not built, and DRC of run D, the
grade's record and a run from a clean clone were left to R15.

.. ----------------------------------------------------------------------
.. r8_top_grid.rst: memory via stacks of the top grid
.. ----------------------------------------------------------------------

=====================================
R8: memory via stacks of the top grid
=====================================

1. Runs
=======

R7 fed the static drop over every M9 strap of the top, as the sign-off does
for a block's supply pins. To see what the chip's bumps would leave, the
power and drop checks were run once more from a variant configuration kept
under build/, with each net fed at 32 (VDD) and 28 (VSS) points on its M9
straps, 50 um apart for each net. The spacing is an assumption, since the
specification gives no bump map. The top was then rebuilt from its grid
stage (`make top-final THREADS=8`), its DRC run alone, and both levels put
through `make signoff`'s steps: the top's full sign-off with `--record`
(`-j 8`) and every own check.

Before this run, `make signoff` was run from a clean clone of commit 87c6c99
(`-j 8`, 54 minutes). It rebuilt both levels to GDS and gave the same
verdicts and figures as R7 (tile SIGNOFF PASS, top SIGNOFF OPEN with 29
checks passing and `record` within 2%), and every own check passed.

.. image:: img/top_route_r8.png

2. Cause and fix
================

The bump-fed run of the R7 layout dropped 2.70% on VDD (18.9 mV at table 2's
pins), over the top's 2.0% share. The memories' M5 straps joined M8 through
one-row stacks, taken in R7 to keep the V6 and V7 arrays equal where a strap
ends inside an M8 strap, so each table drew its current through about 20
stacks of three single cuts. The memories' stacks now take four rows like
the band's, and the grid script removes the 32 stacks at the upper tables'
top edges where the V7 array still comes out longer than the V6 array
(`top grid: 32 stacks with unequal V6 and V7 arrays removed`). The top's DRC
passes with the new stacks.

3. Results
==========

The table compares the two layouts. Sign-off figures are from the full runs
of R7 and R8; drop over the bumps is from the variant runs.

=============================== =============== ===============
Figure                          R7              R8
=============================== =============== ===============
static drop, fed over M9 pins   1.53%           0.92%
static drop, 50 um bump grid    2.70%           2.00%
setup slack, SS func            +63.9 ps        +35.8 ps
hold slack, FF                  +10.9 ps        +6.7 ps
shift setup, SS                 +4,485.8 ps     +4,514.0 ps
clock skew, clock-pin slew      42.2, 27.7 ps   54.8, 28.3 ps
mean clock latency, SS          471 ps          411 ps
placed cells                    16,980          16,954
power, workload                 159.3 mW        159.4 mW
DRC, LVS                        pass            pass
mutants, control                12 of 20        12 of 20
flat timing, func setup / hold  +43.3 / +7.2 ps +2.8 / +7.2 ps
idle power ratio                7.26%           7.31%
=============================== =============== ===============

The top's verdict is again SIGNOFF OPEN, with 28 checks passing and only the
mutants row ('tool:') open; `record` wrote the new figures to
runs/signoff.csv and compared none. Scan (8 chains of 4,145 or 4,146 flops),
four-state reset, the routed floorplan checks and the SLVT share (tile 1.3%,
top 2.8%) pass as in R7.

The new placement moved the worst setup path of the flow's final report to
the tile 2 scan chain output, which leaves the band for the north edge with the 500 ps budget
of `scan_out` in the functional mode. The flat worst path now runs from
`rst_n` through a 70 ps hold buffer into the decoder's position register::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_decoder.position[2]$_SDFFE_PP0P_
                      471.4  471.4   clock network delay (propagated)
                      500.0  971.4 v input external delay
                            1327.7   data arrival time
                            1330.5   data required time
                               2.8   slack (MET)

Flat timing counts the port budget from the mean arrival over every register
of the design, the tiles' included (471 ps), while the decoder's registers
see the clock at 383 ps, which takes 88 ps from this path. The top's own
analysis, which counts from its own registers' mean, gives the port +35.8 ps
or more.

4. Not checked
==============

The bump grid is an assumption, and the run with it is a probe that stays
out of the sign-off configuration. The tile was not rebuilt; its figures
are those of R7.

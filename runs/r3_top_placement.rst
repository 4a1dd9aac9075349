.. ----------------------------------------------------------------------
.. r3_top_placement.rst: first placement of the top
.. ----------------------------------------------------------------------

=====================================
R3: first placement of the top
=====================================

1. Run
======

`make top-place THREADS=6` synthesized the top with the tile as a macro (its SS
view written from the placed tile), and placed it with the eight tiles, the 15
macros, the grid and the scan stitch. The timing report reads the tile through
its SS and FF views, one corner per session.

.. image:: img/top_place_r1.png

2. Cause and fix
================

The first floorplan rounded the tile pitch up to the placement grid, which
left the east channels 12.042 um wide against the specification's 12 um. The
floorplan check found it, and the step between tiles is now rounded down, which
gives 11.988 um everywhere.

3. Results
==========

The figures are from the flow's placed timing reports, with an ideal clock.

=============================== =====================
Figure                          Value
=============================== =====================
die                             399.6 x 199.8 um
band                            y 66.96 to 132.96 um
channels                        11.988 um
standard cells                  15,729 (6,386 buffers, 512 ties)
cell area                       2,129.9 um2
worst setup slack, SS           +26.7 ps
setup TNS                       0
worst hold slack, FF            -17.6 ps (TNS -67.1 ps)
SLVT share                      2.6% placed
=============================== =====================

The worst setup path starts at the `rst_n` port, which the decoder uses
directly so that no beat is taken in the cycle in which reset begins. It
arrives at 914.9 ps against 941.6 ps required. The next paths are from tile 3
to `scan_out[3]` (+33.1 ps) and in the statistics engine's multiplier and sums
(+39 to +52 ps). Four placement seeds gave +26.7, +29.0, +33.0 and +16.7 ps.

The hold misses are all at macro inputs, which need 50 ps of hold, and are
left to hold repair after the clock tree.

4. Not checked
==============

No clock tree, routing or static drop was run. The tile views come from the
placed tile with an ideal clock, so the tile's clock latency is not yet in the
top's timing.

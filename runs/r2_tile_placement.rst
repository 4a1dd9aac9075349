.. ----------------------------------------------------------------------
.. r2_tile_placement.rst: first placement of the tile
.. ----------------------------------------------------------------------

=====================================
R2: first placement of the tile
=====================================

1. Run
======

`make tile-place THREADS=4` took the tile from synthesis through floorplan,
power grid, scan-flop swap, timing-driven global placement, scan stitching by
location and detailed placement. The outline follows from the synthesized
area at 58% starting utilization and an aspect of at most 1.5:1.

.. image:: img/tile_place_r1.png

2. Results
==========

The figures are from the flow's placed timing report, with an ideal clock.

=============================== =====================
Figure                          Value
=============================== =====================
synthesized cells               17,245
placed cells                    17,949
cell area                       2,873.0 um2
core                            84.834 x 56.700 um
die                             86.994 x 58.860 um
aspect                          1.48:1
utilization                     59.7% (60.2% with taps)
scan flops, chains              3,934 in 4 (983 to 984)
worst setup slack, SS           +46.1 ps
setup TNS                       0
worst hold slack, SS            +24.3 ps
SLVT share                      1.0% placed, 2.6% synthesized
=============================== =====================

The worst path runs from the difference pipeline into the square of the
update stage. It is a 9-bit square in one cycle:

::

  Startpoint: difference[12][8]$_DFFE_PP_
  Endpoint: u_segment_file.update_square[16]$_DFFE_PP_
     2    2.0   18.7   37.2  830.7 v _18464_/Y (OR2x2_ASAP7_75t_L)
                             900.3   data arrival time
                             946.5   data required time
                              46.1   slack (MET)

3. Checks
=========

The placed netlist was proved equal to the RTL with the chains stitched and
`scan_en` held at 0. The early sign-off of the placed DEF passed lock, taps,
exceptions (3 of 3), constrained (19 of 19) and sdc (20 of 20), and the
floorplan check passed its 21 items. The flow stopped, as it must, on each of
four bad inputs: a constraint that matches nothing, a missing output delay, a
macro placed MX and a disconnected supply pin.

4. Not checked
==============

The clock is ideal, so skew, insertion delay and hold after the tree are not
judged here. The shift mode and the FF corner were not timed in this run.

.. ----------------------------------------------------------------------
.. r5_tile_route.rst: tile routed to GDS and signed off
.. ----------------------------------------------------------------------

=====================================
R5: tile routed to GDS and signed off
=====================================

1. Run
======

`make tile-final THREADS=8` took the placed tile of R2 through the clock tree
behind the root gate, timing and hold repair at SS and FF, global and detailed
routing, fill, extraction, final reports in both modes at SS, TT and FF, and
the GDS merge. `signoff run signoff/txc_tile.toml -j 8` then ran every check.

.. image:: img/tile_route_r5.png

2. Cause and fix
================

The first full sign-off failed every gate-level run at the first clock edge:
the top's lockstep assertion was enabled by the top's reset register, which
starts at a random value, before any reset had reached the tiles. The
assertions now also wait for the reset pin. The structure check listed
`cfg_data[31:28]`, which no tile register reads because the widest edge has 28
bits; the bits are listed under `[[allow]]` with that reason.

3. Results
==========

The figures are from the sign-off report of the second full run, on the tile
database of 16:29.

=============================== =====================
Figure                          Value
=============================== =====================
placed cells                    18,465
cell area                       2,914.4 um2
utilization                     61.0%
setup slack, SS func            +49.7 ps
hold slack, FF                  +8.1 ps
clock skew                      12.9 ps
clock insertion, SS             207 ps
clock-pin slew, TT              38.1 ps (limit 60)
router violations               0
static drop                     0.23% (limit 1.0%)
power, workload at TT           6.35 mW
coverage, lines and branches    100%, 96.7%
mutants, all and control        27 of 30, 17 of 20
=============================== =====================

Every check passed except `record`, which needs a recorded run in
runs/signoff.csv:

::

  PASS  slack        setup/func/SS 0.049722 ns (at least 0)
  PASS  ir           drop/VSS 0.22814 % (at most 1), 1.6 mV
  PASS  drc          ran 258 rules
  PASS  lvs          0 n-wells reach no tap
  PASS  gatesim      synth/test=workload passes from seed1, seed2, seed3, ones
  ERROR record       runs/signoff.csv has no row for txc_tile

4. Not checked
==============

The run that records the figures is still to be made. The equivalence proof
against the RTL left 190 of 3,934 registers to random simulation, as the
sign-off's rtl check allows.

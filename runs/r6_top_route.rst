.. ----------------------------------------------------------------------
.. r6_top_route.rst: top routed to GDS
.. ----------------------------------------------------------------------

=====================================
R6: top routed to GDS
=====================================

1. Run
======

`make top-final THREADS=8` took the placed top of R3 through its clock tree,
with the SRAM clock pins taken off the tree during synthesis and hung on the
register tree afterwards, hold repair at FF, routing to M7, fill and the GDS
merge with the tile's GDS. `signoff run signoff/txc_top.toml -j 8 --only
slack,clocks,electrical,placement,routing,grid` judged the routed database.

.. image:: img/top_route_r6.png

2. Cause and fix
================

The first partial run failed `electrical` on four tap inputs (`tap_data[67]`,
`[69]`, `[74]` and `[90]`) that reached logic with no buffer between port and
gate; the flow now buffers every port that switches.

3. Results
==========

The figures are from the partial sign-off run of 16:11.

=============================== =====================
Figure                          Value
=============================== =====================
placed standard cells           16,760
cell area                       2,152.1 um2
setup slack, SS func            +72.3 ps
hold slack, FF                  +6.9 ps
clock skew                      62.0 ps
clock insertion, SS             455 ps
clock-pin slew, TT              29.7 ps (limit 60)
port skew                       18.3 ps
router violations               0
hold cells, flow report         941
=============================== =====================

4. Full sign-off, first attempt
===============================

A full run of every group but DRC (`-j 4`) passed lvs, slack, clocks, routing,
electrical, sdc, macros and grid. The structure check listed the eight lockup
latches, which are now allowed with their reason. equiv and rtl differed only
at the eight tile `scan_in[0]` pins that the top's chain stitch rewires. The
gate-level workload on the routed netlist lost every pixel result from line 6
on while equivalence passed, and which netlist failed moved with small netlist
changes, so a simulation ordering fault in the bench or the cell models is
suspected and not yet found. power and ir rest on that run and did not
complete. These items stand in signoff/pending.

5. Not checked
==============

The top's DRC has not run. Flat timing across the hierarchy was not run. About
30 tap and result nets cross tiles 1, 2, 5 and 6 on M7, which the plan keeps
for the grid's via stacks; routing and the grid checks passed regardless. The
band centre exceeds the router's adjusted capacity on 767 edges with no edge
short of real tracks, because row buffers 2 and 3 block M2 to M4 there.

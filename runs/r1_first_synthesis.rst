.. ----------------------------------------------------------------------
.. r1_first_synthesis.rst: first synthesis and the segment count
.. ----------------------------------------------------------------------

=====================================
R1: first synthesis of the tile
=====================================

1. Purpose
==========

The plan sets the segment count `SEGMENTS` between 8 and 16 after trial
synthesis, choosing the value whose tile comes nearest the 25,000-cell
estimate. The tile was synthesized alone at SS in LVT with a 1,000 ps clock,
30 ps uncertainty and 5% derate, at three segment counts.

2. Results
==========

The cell counts below are from synthesis, before scan and placement. Slack is
the synthesis tool's own estimate with wire load.

=========== ======== ========== ==========
SEGMENTS    Cells    Registers  Slack (ps)
=========== ======== ========== ==========
8           11,584   2,958      +5
12          13,273   3,446      +1
16          14,848   3,934      -4
=========== ======== ========== ==========

The segment file of 16 entries takes 7,304 cells against the plan's 9,500, and
the whole tile about 14,900 against 25,000. Every count lies below the
estimate, so `SEGMENTS` = 16, the largest value allowed, is the nearest and is
kept. Nothing was added to reach the estimate. The top alone, with the tiles
as black boxes, took 8,467 cells and 1,676 registers against the plan's 16,000,
which also counted about 1,100 hold buffers that come only after the clock
tree.

3. Notes
========

The -4 ps at 1,000 ps is no logic problem. The same RTL met 800 ps with +7 ps,
because synthesis trades spare time for area at a relaxed target. The update
loop arrived at 768.5 ps in the 800 ps build, so the single-cycle loop stands
and the plan's two-stage fallback is not needed.

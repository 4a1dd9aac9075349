.. ----------------------------------------------------------------------
.. r4_mutants.rst: mutant runs of the testbench at the top
.. ----------------------------------------------------------------------

=====================================
R4: mutants of the testbench
=====================================

1. Runs
=======

`signoff run signoff/txc_top.toml -j 4 --only mutants` was run twice on the
same RTL, once with the first nine bench runs and once after a tenth run was
added. The draw takes every module of the top, the tile's included, since the
tile is tested where it stands.

2. Cause and fix
================

The first run left mutant 0 alive: bit 10 of one copy of the update select in
tile 3 stuck at 0, which loses one 20-bit group of segment 10's update. No run
filled every segment of every tile, so a fault in a pair that no window reached
never showed. The run `segments` now gives each tile its own table and a
checkerboard image in 16 blocks of rising amplitude, so that all 128 tile and
segment pairs are filled, read, cleared and filled again over three swaths. It
catches mutant 0.

3. Results
==========

The table gives both draws before and after the new run.

=============== =============== =============== ==========
Draw            First run       Second run      Bar
=============== =============== =============== ==========
all modules     27 of 30        28 of 30        26 of 30
control         12 of 20        12 of 20        14 of 20
=============== =============== =============== ==========

The second run took 896 s. Of the eight control survivors, four (90, 105, 107
and 109) only hold a clock gate or a load enable open, and a check of each
against every bench run showed no difference at any port. The sign-off's
proof would set them aside, but both times it was killed for lack of memory,
once at 44 GB. The other four sit in accumulator bits that no short run
reaches: count bit 19 (92) and sum-of-squares bits 36 and 38 (94, 108) need
between 500,000 and 4.2 million windows in one swath, and 97 shows only with a
reset shorter than the specified 8 cycles. Survivors 5 and 17 of the
all-modules draw hold the result path's clock gate open and change no port.

4. Not checked
==============

Count bits above about 11, sum-of-squares bits above 27 and the saturation of
sum and sum of squares are reached by no run. A merged statistics word cannot
tell which tile a value came from, so a fault that swaps two tiles' read-out
is invisible there by specification.

.. ----------------------------------------------------------------------
.. r23_mutant_retry.rst: the top mutant check's proof, tried again alone
.. ----------------------------------------------------------------------

=============================================================
R23: the top mutant check's proof, tried again alone
=============================================================

1. Purpose
==========

The top's mutant check passed on the 1.2.1 and 1.3.1 tops (R21, R22), whose
RTL the power change alters, and was killed for memory on every other top.
Each remaining 'tool:' row of signoff/pending was tried again with sign-off
1.6d, one top at a time, alone on the 47 GB machine (46 GB free at the
start), with `signoff run signoff/NAME.toml -j 8 --only mutants --out
build/so_mut_NAME` on the sources of commit a7a2744. The check needs only the sources, so
no layout was built.

2. Results
==========

Every run ended as before. Both proofs were killed, and the report reads,
for each top::

  OPEN  mutants      1 of 2 items passed
        fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
        note: survivors were not tried for equivalence: yosys exited with -9: Running "alumacc" on wrapper $extern:wrap:$add:A_SIGNED=0:A_WIDTH=16:B_SIGNED=0:B_WIDTH=1:Y_WIDTH=16:...
        note: survivors were not tried for differences that no output uses: yosys exited with -9: 7. Executing OPT_EXPR pass (perform const folding).

=================== ======================= ========== ============ ===================================
Configuration       Top                     Time (s)   All draw     Control draw, survivors
=================== ======================= ========== ============ ===================================
txc_top_111         release 1.1.1           981        pass         13 of 20; 90 92 94 97 105 107 108
txc_top_eco         release 1.1             1,032      pass         13 of 20; the same seven
txc_top_1100        release 1.2             1,856      pass         13 of 20; the same seven
txc_top_1100_spares release 1.3 base        1,627      pass         13 of 20; the same seven
txc_top_1100_metal  release 1.3             1,731      pass         13 of 20; the same seven
txc_top             release 1.0             1,422      pass         13 of 20; the same seven
=================== ======================= ========== ============ ===================================

The seven are those of the rows: 90, 105 and 107 reload window registers
between windows (the own check `make check-load-enables` catches them on
the RTL), 92, 94 and 108 need segment-file count bit 19 or sum-of-squares
bits 36 and 38 to load, and 97 shows only with a reset shorter than the
specified 8 cycles.

3. Outcome
==========

The crash does not come from other runs beside the proof: it takes the
whole machine on these tops by itself. Each row stays open with this run
named. The 1.2.1 and 1.3.1 tops, the releases handed off with the power
change, pass the check (R21, R22); the 1.1.1 top, also handed off, stays
SIGNOFF OPEN on this row alone.

.. ----------------------------------------------------------------------
.. index.rst: table of implementation runs
.. ----------------------------------------------------------------------

=================
Run table
=================

1. Runs
=======

Every run that decided something has a record beside this table. Slack is at
SS, 0.63 V, 100 C in the functional mode with 5% OCV and 30 ps setup
uncertainty, hold at FF with 8 ps. Overflow and DRC are blank where the run
did not reach global or detailed routing. Slack and area of R7 to R13 are the
top's; the tile's are those of R5, which R7, R10 and R11 repeated. R14 and R15
are the 1,100 MHz grade at 909 ps, whose rows give each level apart; R14's top
row gives the flow's own report of its last layout, which R15 repeated, and
R15's rows the sign-off's figures. R16 to R19 are release 1.3: R16's rows
give the flow's own report of the last layouts (the top's worst path there is
an output that the sign-off times 35 ps looser, plan section 9.1), and R17's,
R18's and R19's the sign-off's, R18's and R19's top rows those of the
changed top. R20 is the maintenance releases 1.1.1 (at 1.0 GHz), 1.2.1 and
1.3.1, whose rows give the sign-off's figures of each level. R21 is release
1.2.1 built anew with the power change, whose rows give the sign-off's
figures and replace R20's 1.2.1 rows, and the 1.3.1 top's failed try with
the same change, whose row gives the sign-off's slack check alone. R22 is
release 1.3.1 built anew with the power change, whose rows give the
sign-off's figures and replace R20's 1.3.1 rows. R23 tried the top's
mutant check again on every top whose proof had crashed.
The runs are listed below.

===== ========== =============== ========== ========== ========== ========== ======= ============ ==========================
Run   Level      Stage reached   WNS (ps)   TNS (ps)   Hold (ps)  Overflow   DRC     Area (um2)   Record
===== ========== =============== ========== ========== ========== ========== ======= ============ ==========================
R1    txc_tile   synthesis       +5         0                                         see record   r1_first_synthesis.rst
R2    txc_tile   placement       +46.1      0          +24.3 (SS)                     2,873.0      r2_tile_placement.rst
R3    txc_top    placement       +26.7      0          -17.6                          2,129.9      r3_top_placement.rst
R4    txc_top    bench mutants                                                                     r4_mutants.rst
R5    txc_tile   sign-off        +49.7      0          +8.1       0          0       2,914.4      r5_tile_route.rst
R6    txc_top    routing         +72.3      0          +6.9       0          0       2,152.1      r6_top_route.rst
R7    both       sign-off        +63.9      0          +10.9      0          0       2,236.4      r7_signoff.rst
R8    txc_top    sign-off        +35.8      0          +6.7       0          0       2,241.6      r8_top_grid.rst
R9    txc_top    sign-off        +75.1      0          +10.2      0          0       2,245.0      r9_closure.rst
R10   both       release         +75.1      0          +10.2      0          0       2,245.0      r10_release.rst
R11   both       release repeat  +75.1      0          +10.2      0          0       2,245.0      r11_repeat.rst
R12   txc_top    1.1 change      +75.1      0          +7.5       0          0       2,255.8      r12_eco.rst
R13   both       release 1.1     +75.1      0          +7.5       0          0       2,255.8      r13_release.rst
R14   txc_tile   1.2 sign-off    +45.7      0          +6.3       0          0       2,926.7      r14_grade.rst
R14   txc_top    1.2 routing     +19.2      0          +11.2      0                  see record   r14_grade.rst
R15   txc_tile   release 1.2     +45.7      0          +6.3       0          0       2,926.7      r15_release.rst
R15   txc_top    release 1.2     +45.3      0          +11.5      0          0       2,301.5      r15_release.rst
R16   txc_tile   1.3 routing     +33.2      0          +4.9       0          0       2,979.7      r16_spares.rst
R16   txc_top    1.3 change      -3.7       -3.7       +8.8       0          0       2,324.1      r16_spares.rst
R17   txc_top    1.3 sign-off    +26.8      0          +11.2      0          0       2,366.1      r17_release_try.rst
R18   txc_tile   release 1.3     +39.8      0          +4.4       0          0       2,994.5      r18_release.rst
R18   txc_top    release 1.3     +23.0      0          +6.0       0          0       2,367.5      r18_release.rst
R19   txc_tile   release 1.3     +39.8      0          +4.4       0          0       2,994.5      r19_release.rst
R19   txc_top    release 1.3     +31.6      0          +4.2       0          0       2,369.1      r19_release.rst
R20   txc_tile   release 1.1.1   +49.7      0          +8.1       0          0       2,914.4      r20_maintenance.rst
R20   txc_top    release 1.1.1   +75.1      0          +7.5       0          0       2,256.0      r20_maintenance.rst
R20   txc_tile   release 1.2.1   +45.7      0          +6.3       0          0       2,926.7      r20_maintenance.rst
R20   txc_top    release 1.2.1   +45.3      0          +11.5      0          0       2,301.6      r20_maintenance.rst
R20   txc_tile   release 1.3.1   +39.8      0          +4.4       0          0       2,994.5      r20_maintenance.rst
R20   txc_top    release 1.3.1   +31.6      0          +4.2       0          0       2,369.1      r20_maintenance.rst
R21   txc_tile   release 1.2.1   +43.0      0          +4.6       0          0       3,030.7      r21_power.rst
R21   txc_top    release 1.2.1   +24.2      0          +12.9      0          0       2,360.8      r21_power.rst
R21   txc_top    1.3.1 try       -3.3       -3.3       +8.0       0                               r21_power.rst
R22   txc_tile   release 1.3.1   +39.8      0          +4.6       0          0       3,090.7      r22_release_131.rst
R22   txc_top    release 1.3.1   +14.2      0          +8.0       0          0       2,326.2      r22_release_131.rst
R23   txc_top    mutant retries                                                                   r23_mutant_retry.rst
===== ========== =============== ========== ========== ========== ========== ======= ============ ==========================

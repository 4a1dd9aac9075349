.. ----------------------------------------------------------------------
.. r17_release_try.rst: first release run of 1.3, two failures
.. ----------------------------------------------------------------------

===========================================
R17: first release run of release 1.3
===========================================

1. Run
======

A clean clone of commit 3f7851a ran `make signoff-1.3 THREADS=8
SIGNOFF_FLAGS=--record`. It rebuilt the 1.0 tile, the 1.0 top and the 1.1
top with the same routed netlists and SPEFs as R15, byte for byte, and both
spare bases and the change with the same layouts as the last of R16. The run
was stopped during the change's sign-off, after two failures, and its
records were not kept.

2. Results
==========

The tile base's sign-off passed (SIGNOFF PASS, 27 checks, setup +39.8 ps,
hold +4.4 ps, 7.12 mW). The top base's sign-off failed on one pin::

  FAIL  clocks       slew/func/TT 62.471 ps (at most 60), spare_6_6_flop_0/CLK; 1 of 1746 pins over
  OPEN  mutants      all 30 of 30; control 13 of 20, 'tool:' row
  SIGNOFF FAIL txc_top_1100_spares (not signed off): 27 passed; failed: clocks; open: mutants

The spare flop stands on the north edge among output buffers, and the
nearest clock net on the free-running clock was a leaf of the decoder 92 um
away. The flow's own report at TT gave that pin 56.3 ps. Every top spare flop
farther than 20 um from every register and tree buffer now gets a clock
buffer of its own beside it (12 of 48), whose input takes the long wire.

The change's sign-off failed its equivalence::

  FAIL  equiv        2 of 1760 registers' next states differ from the synthesised netlist: u_results.result_word[30], u_results.result_word[31]
                     2 registers of the final netlist have no partner: spare_5_2_flop_0, spare_6_2_flop_0
  PASS  rtl          6 of 6 items passed
  PASS  frozen       8 of 8 items passed

The change's synthesis had read the 1.1 copy of the RTL, because its list of
sources was derived from a list that the grade's settings had already
pointed at the 1.1 copy, so the equivalence compared the changed top with the
old function. The RTL check, which reads the design's own list of the 1.3
sources, passed. The list now derives from rtl/ itself, and the synthesized
netlist holds `status_state`.

Both fixes are in commit b232d43 and later, and R18 is the release run.

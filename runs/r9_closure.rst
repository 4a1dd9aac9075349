.. ----------------------------------------------------------------------
.. r9_closure.rst: top clock aim and the gating checks
.. ----------------------------------------------------------------------

=======================================
R9: top clock aim and the gating checks
=======================================

1. Runs
=======

The top was rebuilt from its floorplan with the clock tree change below
(`make top-final top-views`, four threads, 1.5 minutes), and then put
through the flat timing check, the sign-off without its mutant and coverage
checks (`--only`, `-j 8`, 12 minutes) and the mutant check alone (`--only
mutants`, `-j 8`). The tile was signed off again on its unchanged layout
(SIGNOFF PASS, 28 checks), since its GDS had been streamed again. The top's
`--only` run failed its `levels` check, because that tile sign-off came after
it, and its power then counted the tiles by their Liberty figures (108.6 mW);
R10 repeats the whole top sign-off in order. The RTL was not changed.

2. Flat setup margin
====================

In R8 the flat worst setup path ran from `rst_n` into the decoder's
position register with +2.8 ps. The top's registers saw the clock 24 to
30 ps before the tiles' registers at SS (means midway between early and
late of 411.7 to 417.9 ps against 441.5 ps, with the tiles' clock pins at
256 to 273 ps and their own tree adding about 178 ps, as their timing view
gives). The tree balances each tile's clock pin by that insertion delay, but
ends with the top's registers ahead, and the port budgets count from the
mean arrival over both levels, which the tiles' 31,472 registers set.

The clock tree script now finds every subtree that holds top registers and
nothing else (8 of them, covering all 1,698 top registers) and puts one
BUFx4 at each root::

  register lag: 8 subtrees, 1698 registers, mean arrival 450.5 ps before and 477.6 ps after

The table compares the flat timing of R8 and R9 (flat timing check, both
levels' routed netlists and parasitics).

=============================== =============== ===============
Figure                          R8              R9
=============================== =============== ===============
func setup, SS, worst           +2.8 ps         +43.3 ps
worst path                      `rst_n` to      tile 5 window
                                decoder         contrast sum
`rst_n` to decoder, setup       +2.8 ps         +99.4 ps
func hold, FF, worst            +7.2 ps         +7.2 ps
tap input hold, FF, worst       +26.0 ps        +10.7 ps
shift setup, SS / hold, FF      +4,498.5 /      +4,539.7 /
                                +7.2 ps         +7.1 ps
top's own sign-off setup, SS    +35.8 ps        +75.1 ps
top's own sign-off hold, FF     +6.7 ps         +10.2 ps
=============================== =============== ===============

The new worst flat path lies inside a tile and matches the tile's own
sign-off. The `rst_n` path also lost the 70 ps hold buffer that R8's hold
repair had put on its trunk, since the reset register's hold no longer
needed it. The tap inputs' hold margin fell by the added latency, as
expected, and stays positive.

3. Control mutants
==================

The survivors of R4 to R8 were answered with two checks written from plan
sections 5.2 and 5.3. The gate check, an extra bench of the top, reads every
clock gate through a probe bound to the kit's gate cell and holds each gate
to the edges of the plan's table in every cycle. It catches 5, 17 and 109 on
the sign-off's flattened mutant netlist, and fails on a copy of the RTL with
the feeder's enable forced high::

  BENCH FAIL: cycle 2285: gating: edge 2286: feeder gate passed the edge, expected to block it (1 rising edges, level 1, enable 1, test enable 0)

The load-enable check reads the window sums and edge compare bits, which the
flattened netlist does not keep, and runs on the RTL alone
(`make check-load-enables`). It catches 90, 105 and 107 there::

  BENCH FAIL: cycle 571: load enables: edge 572: tile 1 window sums loaded with no window: held S1 0 S2 0 C 0 H 0, seen S1 0 S2 0 C 0 H 511

The sign-off's mutant check counts only what its own benches catch on its
flattened netlist, so the control draw rises from 12 to 13 of 20, one short
of the bar. The proof that would replace 90, 105 and 107 as output-neutral
was tried once more with a 48 GB swap file added beside the 48 GB of memory.
Its netlist preparation ran for 34 minutes in 48 GB of memory and 33 GB of
swap without finishing and was stopped; the swap file was then removed. In
the mutant check run without swap, the proof was again killed for lack of
memory.

The mutant check (`--only mutants`, 713 s, the proof's processes given the
highest OOM score so that they would be the ones the kernel stopped) gave::

  OPEN  mutants      1 of 2 items passed, 713 s
        fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
        note: survivors were not tried for equivalence: yosys exited with -9
        note: all: 93.3% by the design's own bench alone, which is what binds at a release

The table gives both draws before and after the gate check.

=============== =============== =============== ==========
Draw            R8              R9              Bar
=============== =============== =============== ==========
all modules     28 of 30        30 of 30        26 of 30
control         12 of 20        13 of 20        14 of 20
=============== =============== =============== ==========

This was the third attempt at the control bar after the run `segments` (R4)
and the proof run alone (R7). The item stays in signoff/pending as a miss
with this figure and its cause, and no longer as a fault of the command.

4. Not checked
==============

Count bit 19 (survivor 92) needs 524,288 windows of one segment in one tile
and swath, about 50 s of simulation at the bench's 10,000 to 12,000 cycles a
second, against 40 s for all runs, so no run reaches it. Sum-of-squares bits
36 and 38 (94, 108) need more. Survivor 97 shows only with a reset shorter
than the specified 8 cycles. The gate check probes one cell type; a gate
swapped for another kind of clock gate would be reported missing, and an
added gate of another kind would not be seen.

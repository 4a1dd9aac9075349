.. ----------------------------------------------------------------------
.. integration.rst: placing the classifier in the chip
.. ----------------------------------------------------------------------

=============================================
Jambiya-TXC texture classifier: integration
=============================================

1. Block
========

`txc_top` is delivered as one hardened block with its eight `txc_tile` copies
and fifteen memories inside. `make handoff RUN=NAME` collects what the chip
needs in one folder, checks that the views agree with each other on every pin
and that the pins sit on their specified edges, and writes a manifest with the
size and checksum of every file and the commit and run it came from. This
document describes release 1.1, which adds a clock gate on every memory clock
pin to the routed top of release 1.0. Its figures come from run R13 of the run
table, `make signoff` and `make handoff RUN=R13` from a clean clone of the
release commit, unless another run is named. Section 6 gives what changes
for the 1,100 MHz grade of release 1.2, section 7 for release 1.3, and
section 8 for the maintenance releases, which replace all three for
hand-off.

The top is not signed off. Its sign-off is SIGNOFF OPEN on one item, the
control draw of the mutant check (13 of 20 caught, 14 needed), a 'tool:' row
because the command's proof crashes for memory on this top. Every other check
of both levels passes. The tile is signed off.

Release 1.1 changes nothing at the block's pins, in its outline, grid or
scan chains. The chip sees lower power, and the memories inside see their
clock 10 to 29 ps later at SS than in release 1.0 (plan section 5.5), which
the block's own timing and its views include.

The hand-off folder contains the files below.

=================== ===============================================================
File                Contents
=================== ===============================================================
`txc_top.gds`       layout, with the tiles' layout merged and the memories as cells
`txc_top.lef`       abstract: outline, signal pins, supply pins, obstructions
`txc_top_SS.lib`    timing view at SS 0.63 V 100 C, written from the routed block
`txc_top_TT.lib`    timing view at the typical corner
`txc_top_FF.lib`    timing view at FF, for hold
`txc_top.v`         routed netlist, the tiles as instances of `txc_tile`
`txc_top_synth.v`   synthesized netlist, before scan and layout
`txc_top.spef`      extracted parasitics of the top's own nets
`txc_top_*.sdc`     the block's constraints in the functional and shift modes
`txc_tile/`         the same set for the tile, for flat analysis
`power/`            workload and idle power of the routed netlists, whole and by
                    level, with the memories' figures apart
`MANIFEST`          every file with its size and SHA-256, the commit and the run
=================== ===============================================================

The kit has one set of extraction rules, which the sign-off reads at SS, TT
and FF, so each level has one SPEF for every corner. Each timing view was
written in a session with only its own corner loaded, from the functional
constraints without the port driving cell, and carries the port budgets as
timing arcs and the clock pin's insertion delay. The memories have
typical-only models, so every figure that passes through a memory is an
estimate.

2. Physical
===========

The block is 399.600 um wide and 199.800 um tall. The taps enter on its
south edge and the results leave on its north edge, so it is placed with the
south edge facing the alignment block and the north edge facing the defect
merger.

The pins are listed below.

=============================== ======= ===== ==================================================
Pins                            Edge    Layer Place
=============================== ======= ===== ==================================================
`clk`, `rst_n`, `tap_*`,        south   M5    x = 192.6 to 206.9 um, 0.096 um pitch
`scan_en`, `scan_in`
`res_*`, `scan_out`             north   M5    x = 197.4 to 202.2 um, 0.096 um pitch
`VDD`, `VSS`                    top     M9    straps of 1.6 um the whole height, alternating,
                                              5.4 um pitch for each net
=============================== ======= ===== ==================================================

The abstract obstructs M1 to M9 over the whole block, so the chip routes
no signal across it. The supply straps on M9 must be joined to the chip's
grid along their length.

3. Timing
=========

There is one clock, `clk`, at 1.0 GHz in the functional mode and 100 MHz in
the shift mode. The block's registers see the clock later than the pin by
the latencies below, the mean over the registers that the sign-off's port
budgets count from (run R13; release 1.0 gave 439, 321 and 253 ps). The
top's own registers are built level with the tiles' registers, so the flat
analysis of both levels and the top's own analysis count from nearly the
same arrival.

=============== ===============
Corner          Mean latency
=============== ===============
SS              441 ps
TT              322 ps
FF              254 ps
=============== ===============

The chip's tree should deliver `clk` so that the block's registers and the
registers that drive or capture its ports are balanced. The block's port
budgets count from that mean arrival: the taps take a 400 ps input delay and
the results a 450 ps output delay, as the specification sets them, and
`rst_n`, `scan_in` and `scan_out` take 500 ps. In the shift mode every port
takes half of the 10 ns period. Every minimum delay is 0 ps,
so the chip's hold repair must hold each input for the block's hold time
given in the FF view.

`scan_en` is held at 0 in the functional mode by case analysis. The shift
mode holds the SE pin of every scan flop at 1 instead and times `scan_en` as
an input with the 5 ns shift budget, because the kit's clock gates pass no
rising edge in a timer once their test enable is held at 1. With the
delivered shift constraints every scan hop, lockup latch and chain join has a
hold check, in the block's own analysis and in a flat one over the tile
netlists.

4. Reset and test
=================

`rst_n` is synchronous and active low, and must stay low for at least 8
cycles with the clock running. With `rst_n` low in cycles r to u - 1, the
tap port ignores the beats of cycles r to u and accepts beats from cycle
u + 1.

Scan is full, with eight chains. Chain k runs from `scan_in[k]` through the
top's own share of flops and a lockup latch into tile k's four chains, and
leaves at `scan_out[k]`. The chains of run R13 are shown below. An inverting
chain returns the complement of what was shifted in, since the kit's scan
flop has only an inverted output.

=============== =============== ===============
Chains          Length          Polarity
=============== =============== ===============
0, 1, 2         4,145 flops     inverting
3, 4            4,146 flops     true
5, 6, 7         4,145 flops     inverting
=============== =============== ===============

The clock gates take `scan_en` as their test enable, so every register
is clocked in the shift mode. The memory clock gates of release 1.1 open
with it too, so the memories see every shift edge and their contents are
undefined after a scan test.

5. Power
========

The power figures of run R13 are given below, at the typical corner, with
release 1.0's (run R10) beside them. They are averages over the whole
workload run, and section 8 gives the power of sustained traffic. Every memory's figure is its Liberty
figure, and the static drop adds the specification's estimates of 4 mW for
each 256x64 memory and 2 mW for each 64x64 memory. Both are estimates.

=================================== =================== ===================
Figure                              1.1 (R13)           1.0 (R10)
=================================== =================== ===================
workload, block with tiles          122.3 mW            159.4 mW
workload, standard cells            56.80 mW            56.95 mW
workload, memories                  21.11 mW            58.01 mW
idle, standard cells                3.98 mW (7.00%)     4.18 mW (7.34%)
idle, memories                      1.93 mW             44.97 mW
idle total against workload total   7.58%               42.76%
static drop, top and tile           0.52% and 0.23%     0.92% and 0.23%
static drop, top from 50 um bumps   1.15% (VDD)         2.00% (VDD, R11)
=================================== =================== ===================

The standard-cell power splits between the levels as below. The hand-off's
power reports give each tile copy apart.

=================== =============== =============== ===============
Run                 Eight tiles     Top's own cells Memories (est.)
=================== =============== =============== ===============
workload            51.20 mW        5.60 mW         21.11 mW
idle                2.63 mW         1.35 mW         1.93 mW
=================== =============== =============== ===============

The specification's static drop limit of 3% a rail is shared as 1.0% in the
tile and 2.0% at the top, since the drops add. The tile's grid reaches M6,
which holds its supply pins. The top's grid runs on M8 and M9, with M5 straps
over the memories, and drops to the tiles' M6 pins and the memories' supply
pins. The block's supply pins are its M9 straps. The sign-off's drop figures
take every M9 strap at the supply along its whole length. Fed instead
at points 50 um apart for each net on the straps (`make probe-bumps`, 32
points for VDD and 28 for VSS), the 1.0 layout of R10 and R11 dropped 1.997% on
VDD, its whole 2.0% share, and 1.79% on VSS, both at the table memories
(probe of run R11). The 1.1 layout dropped 1.15% on VDD and 1.07% on VSS
from the same points (probe of run R13). A chip grid that feeds the straps
less densely must allow for more.

6. The 1,100 MHz grade (release 1.2)
====================================

Release 1.2 is a second speed grade of the same block: the function of
release 1.1 at 1,100 MHz, built anew at both levels from the 1.1 RTL. It has
the outline, pins, pin order, supply straps and scan chains of release 1.1,
so the chip can take either grade in the same place, and its hand-off check
compares its abstracts pin for pin with those of release 1.1. `make
signoff-1100` builds and signs it off, and `make handoff-1100 RUN=NAME`
collects its files in build/handoff_1100 with the same contents as section 1.
Its figures come from run R15, both targets from a clean clone of the
release commit.

The tile is signed off. The top's sign-off is SIGNOFF OPEN on the same
mutant row as release 1.1's, a 'tool:' row for the same crash of the
command's proof.

The chip sees the changes below. Every other item of sections 1 to 5 holds
as written, the 500 ps budgets of `rst_n`, `scan_in` and `scan_out`
included.

=============================== ======================= =======================
Item                            1.1 (R13)               1.2 (R15)
=============================== ======================= =======================
functional clock                1.0 GHz                 1,100 MHz (909 ps)
latency, throughput             17 cycles, 8 pixels     17 cycles, 8 pixels
mean latency to the registers   441 ps (SS)             410 ps (SS)
                                322 ps (TT)             300 ps (TT)
                                254 ps (FF)             237 ps (FF)
workload power, block           122.3 mW                130.3 mW
idle, standard cells            7.00% of the workload   7.07% of the workload
idle total, with memories       7.58% (estimate)        7.43% (estimate)
static drop, top and tile       0.52% and 0.23%         0.59% and 0.23%
SLVT share, top and tile        3.9% and 1.3%           6.8% and 1.9%
=============================== ======================= =======================

The grade's port budgets are those of section 3 in absolute time, so the
chip's side of the taps and of the results keeps the same 400 ps and 450 ps
at 909 ps as at 1.0 GHz, counted from the grade's own mean latency. The
timing views are the grade's own and give its clock-to-output and setup
times at each corner.

7. Spare cells and the status state field (release 1.3)
=======================================================

Release 1.3 is the 1,100 MHz grade with spare cells at both levels and one
change made on them in the metal layers alone. Its outline, pins, pin order,
supply straps and timing budgets are those of release 1.2, and its hand-off
check compares its abstracts with release 1.2's pin for pin. `make
signoff-1.3` builds and signs it off, and `make handoff-1.3 RUN=NAME`
collects its files in build/handoff_1.3 with the same contents as section 1.

The chip sees one functional change. Bits 31 and 30 of the status word carry
the swath state that judged the requesting `STATUS` beat (IDLE 0, OPEN 1,
DRAIN 2, BUSY 3), so a host can tell from a status word whether the
turnaround has ended before it sends `SWATH_START`. Where a status request
and the start of a statistics packet meet, the statistics packet goes first.
Every other bit and every other rule of the interface specification is as in
release 1.2.

Each tile holds 26 clusters of 13 spare cells and the top 48 clusters of 10,
each spare with its own tie cell: inverters, buffers, two-input NAND and NOR,
AOI21, OAI21, AO22 (a multiplexer with a spare inverter) and XOR2, all with
their inputs tied low and their outputs open, and scan flops that are
clocked on the tree and stitched into the scan chains. A later fix of the
block's logic takes spares within 20 um in a tile and 36 um at the top of
any cell, and is made in metal: the block's base layers, its abstract and its
supply straps stay, and the chip merges the block's new GDS. The spare flops
add about 0.4 mW of clock power, 0.3% of the workload. They sit in the scan
chains, which stay within one flop of each other: each of the top's eight
chains shifts 4,203 or 4,204 flops (plan section 10.2).

8. Maintenance releases 1.1.1, 1.2.1 and 1.3.1
===============================================

The maintenance releases replace releases 1.1, 1.2 and 1.3 for hand-off.
Release 1.1.1 is release 1.1's routed top with one change of its result
register, over the same tile. Releases 1.2.1 and 1.3.1 build both levels of
the grade and of release 1.3 anew with that change and a power change
inside the tile and at the tables (plan section 11.5); 1.3.1 then makes the
status state field in metal on its new base's spares, as release 1.3 did.
Each keeps its release's outline, pins, pin order, supply straps and timing
budgets, and 1.1.1 keeps its scan chains too; the 1.2.1 and 1.3.1 levels
restitch theirs, with the same chain count and ports. `make signoff-1.1.1`, `make signoff-1.2.1` and `make
signoff-1.3.1` build and sign them off, and `make handoff-1.1.1 RUN=NAME`
(and so on) collects each in build/handoff_1.1.1, handoff_1.2.1 or
handoff_1.3.1 with the contents of section 1, its abstracts checked against
its release's. The figures of 1.1.1 come from run R20, those of 1.2.1 from
run R21 and those of 1.3.1 from run R22.

The chip sees one functional change. In the first cycle in which `rst_n` is
low, `res_pkt` and `res_last` are now low with `res_valid`, as interface
specification section 6.1 requires; before, a word due in that cycle showed
its packet and last bits. The shift-mode constraints hold the scan flops'
SE pins and time `scan_en` (section 3).

The power figures of the sections above are averages over the whole
workload run. The maintenance releases give the power of sustained traffic,
over a window of full-rate lines, at the typical corner, in the sign-off
and in the hand-off's power reports.

=================================== ================== ================== ==================
Figure                              1.1.1 (R20)        1.2.1 (R21)        1.3.1 (R22)
=================================== ================== ================== ==================
one tile                            9.60 mW            6.44 mW            6.48 mW
block with tiles                    171.4 mW           136.7 mW           136.9 mW
idle, standard cells                4.62%              7.12%              7.50%
idle total, with memories           4.62% (estimate)   6.81% (estimate)   7.06% (estimate)
static drop, top and tile           0.84% and 0.30%    1.17% and 0.34%    1.14% and 0.34%
=================================== ================== ================== ==================

The grade's goal of at most 140 mW for the block was set from release 1.1's
whole-run figure. Releases 1.2.1 and 1.3.1 meet it with the power change
(plan sections 11.3 and 11.5). The chip's power budget should take the
figures above.

The power change leaves the block's ports and their timing as they were.
Inside the tile, eighteen more clock gates sit behind the tile's gate, and
the tables' read clocks pass fewer edges, so a chip-level power analysis
should take the release's own netlists and activity, not release 1.2's or
1.3's.

9. Open items
=============

The block's open items are listed below.

- The top's mutant check catches 13 of 20 mutants of its control draw, one
  short of the bar, so the top is not signed off, in releases 1.0 to 1.3
  and 1.1.1 alike. The command's proof that would judge the survivors is
  killed for memory on these tops, also alone on the machine ('tool:' rows,
  runs R9 to R23). The three survivors that the project's own RTL check
  catches only reload window registers between windows, and four need
  longer runs or shorter resets than the bench has (runs/r9_closure.rst).
  On the 1.2.1 and 1.3.1 tops the proof finishes and the check passes
  (R21, R22).
- The routed 1.3.1 tile is 64.3% utilized, above the project's own band of
  64% for the 58% start (R22); its sign-off passes.
- The memory clock gates are not checked edge by edge in the 16 edges after
  a reset (review finding ER-7).
- The drop from the chip's bumps depends on the chip's bump map, which the
  specification does not give.
- Power figures leave out glitch power and rest on the memories' Liberty
  figures and the specification's estimates.

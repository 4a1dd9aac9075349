.. ----------------------------------------------------------------------
.. plan.rst: specification, floorplan and clocking of the classifier
.. ----------------------------------------------------------------------

=========================================
Jambiya-TXC texture classifier: the plan
=========================================

1. Design
=========

Jambiya-TXC is the pattern-noise texture classifier of one sensor channel of a
wafer-inspection processor. It takes eight taps of 246-pixel line segments, one
pixel of each tap per cycle, computes local variance and co-occurrence contrast
and homogeneity over a 7x7 window around every pixel, maps the three figures to
a segment through a programmable table, and flags each pixel whose
test-minus-reference difference lies outside its segment's limit. Between
swaths it merges the segment statistics of the eight taps and publishes new
means and limits.

It is built on ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as two
levels. The partition `txc_tile` holds the arithmetic of one tap and is
hardened once and placed eight times (`u_tile0` to `u_tile7`). The top
`txc_top` holds the feeder with seven 256x64 row buffers, the eight 64x64
segment tables, the packet decoder, the result collector and the statistics
engine. Ports, registers, packet formats and every rule of behaviour are given
in the Jambiya-TXC interface specification, which this plan does not repeat.

2. Data flow and pipeline
=========================

2.1 Stages
----------

A pixel beat is at the tap pins in cycle 0. The table gives the register that
holds its data after each clock edge.

======= ======= =================================================================
Edge    Level   Stage
======= ======= =================================================================
1       top     tap register, packet decode, swath state
2       top     row buffer access, beat delayed one cycle
3       top     column register at the tile's pin edge
4       tile    column input register
5, 6    tile    column terms (squares, pair terms, column sums)
7       tile    window sums over seven columns
8, 9    tile    S1 squared and the variance term V
10      tile    edge compares
11      tile    code register, drives the table address
12      top     segment table read
13      top     nibble select, segment register
14      tile    segment input register
15      tile    mean and limit read (R1)
16      tile    flag register, update read (R0)
17      top     result register at the north pins; update written (W0)
======= ======= =================================================================

The latency is therefore 17 cycles against the specified 25. The eight spare
cycles are kept for wire stages that placement may call for. A stage added
anywhere on this path moves the latency, and with it the drain wait.

2.2 Drain wait
--------------

Configuration and table packets are refused from the cycle after `SWATH_END`
(cycle n) until cycle n+19, and accepted from cycle n+20, so the drain wait is
`LATENCY` + 3 = 20 cycles. The last pixel of a swath is at the tap pins in cycle
n-1 at the latest. It compares its features with the bin edges at edge n+9,
reads its table entry at edge n+11, reads mean and limit at edge n+14 and writes
its update at edge n+16. A packet accepted in cycle n+20 is decoded at edge
n+21 and reaches a table or a tile register no earlier than edge n+22, so it
lands six edges after the last use. The statistics engine starts in the same
cycle and reads the first segment file entry later still.

2.3 Turnaround
--------------

The statistics engine spends a fixed number of cycles on each segment, whatever
the data: the read of all eight tiles, the merge, the mean division, the
remainder term, the variance division, the square root, the limit, the publish
and four result words take 84 cycles. With the drain wait and the header, the
turnaround is 20 + 1 + 16 x 84 = 1,365 cycles to the last word against the
specified bound of 2,500, and `SEGMENTS` = 16 is the longest case.

2.4 Reset length
----------------

`rst_n` is registered at the top (edge 1 after the pin) and again in each tile
(edge 2). The tile's enable register loads the reset term at edge 3 and opens
the gate, so the gated registers see the reset at edge 4. The top's own gates
are held open by its reset register from edge 1, so its gated registers see the
reset at edge 2. A pulse of 8 cycles is therefore held for at least four edges
at every register, which also clears each drain counter and the statistics
engine whatever state it was in.

3. Arithmetic
=============

3.1 Field widths
----------------

Every width below follows from the largest value that the stream can produce,
with 8-bit pixels, 9-bit signed differences and 49 pixels a window.

=============== ======= ==========================================================
Figure          Bits    Largest value
=============== ======= ==========================================================
S1              14      49 x 255 = 12,495
S2              22      49 x 255^2 = 3,186,225
V               28      49 x S2 - S1^2 <= 156,125,025
C               15      84 x 15^2 = 18,900
H               15      84 x 256 = 21,504
count           24      65,535 lines x 240 results = 15,728,400
sum             33      256 x count
sumsq           40      65,536 x count, saturating
merged N        28      8 x count
merged S        36      8 x sum
merged Q        43      8 x sumsq
=============== ======= ==========================================================

3.2 Variance of a segment
-------------------------

The engine computes the mean as trunc(S / N) and the variance as
floor(R / N) with R = Q - 2 x mean x S + N x mean^2, which is the exact sum of
the squared distances from the truncated mean. The simpler form msq - mean^2
with msq = trunc(Q / N) carries an error of up to about twice the magnitude of the mean: a segment of
900 differences of 41 and 100 of 40 would get a variance of 72 and sigma 8,
where the true variance is 0.09. The second division runs on the same divider,
so the turnaround grows by one division a segment.

4. Floorplan
============

4.1 Tile
--------

The tile core is sized at 58% starting utilization from its synthesized area,
with an aspect of at most 1.5:1, and every signal pin on its long north edge,
which faces the feeder's band. The column and segment inputs sit at the middle
of the edge, the configuration and statistics pins at its ends. Signals route
on M1 to M5. The grid reaches M6, whose supply pins are the tile's power pins.

4.2 Top
-------

The top die is a 2:1 rectangle. The tiles stand in two rows of four with plain
channels of at most 12 um between them. The lower row is placed R0 with its pins
facing north, the upper row MX with its pins facing south, and the band between
them holds the top's logic and the 15 macros. Tables k and k+4 are stacked at
tile k's pin-edge centre, and the row buffers stand between those columns in
facing pairs that share a pin channel. Macros are placed R0 or MY, because their
pins are on M4 on one vertical edge.

Taps, clock, reset and scan enter on the south edge and reach the band through
the lower middle channel. A 12 um channel holds about 250 M5 and 187 M7 tracks
for about 160 signals. Results leave the band through the upper middle channel
to the north edge. Signals route to M7; M8 and M9 carry the top's grid, which
drops to the tiles' M6 pins and to the macros' supply pins.

4.3 Sizes
---------

The sizes below follow from the first synthesis and placement (runs R1 to R3).

=============================== ===================================================================
Item                            Derivation
=============================== ===================================================================
tile cell area                  2,873 um2 placed, scan flops included
tile core                       2,873 / 0.597 = 4,810 um2, 84.834 x 56.700 um (1.50:1 at most)
tile die                        86.994 x 58.860 um, a 1.08 um ring round the core
top die height                  2 x 58.86 (tiles) + 66.0 (band) + 8.1 + 7.98 (edges) = 199.8 um
top die width                   2 x 199.8 = 399.6 um
tile step                       86.994 + 12 um, rounded down to the 0.432 um tile grid: 98.928 um
channel                         98.928 - 86.994 = 11.934 um
band                            tables k and k+4 stacked: 2 x 28 um + halos, within 66 um
=============================== ===================================================================

4.4 Outlines in use
-------------------

The routed layouts of runs R7 and R8 use these outlines, which the floorplan check
holds them to.

=============================== ===================================================================
Level                           Outline
=============================== ===================================================================
`txc_tile`                      die 86.994 x 58.860 um (1.48:1), core 84.834 x 56.700 um
`txc_top`                       die 399.600 x 199.800 um (2:1); tiles at x = 7.776 + k x 98.928 um,
                                lower row R0 at y = 8.100 um, upper row MX at y = 132.960 um;
                                channels 11.934 um between tiles; band y = 66.96 to 132.96 um
=============================== ===================================================================

4.5 Tile port budgets
---------------------

Every tile input is launched by a register of the top and every tile output is
captured by one, so each path across the tile boundary is shared between the
levels. Of the 1,000 ps period, 30 ps go to setup uncertainty. The top takes
600 ps, which covers its register's clock-to-output and up to about 200 um of
buffered band wiring, or the wiring and the setup of its capture register or
table macro. The tile keeps 370 ps for its port buffer, the wire to the input or
output register beside the north pins, and clock-to-output or setup. Both
delays count from the mean clock arrival at the tile's registers, and the
minimum delays are 0.

5. Clocks, gating and scan
==========================

5.1 Clock tree
--------------

There is one clock, `clk`, at 1.0 GHz from the chip PLL. The top's tree is
rooted at the south pin, runs up the lower middle channel to the band and
branches to the top's registers, the macros and the eight tile clock pins. Each
tile has its own tree behind one clock gate at its root, and the top's tree is
balanced to the tiles' registers, not to their clock pins.

5.2 Clock gates
---------------

Every clock gate is the kit's integrated clock gate behind a wrapper, with its
test enable on `scan_en`. Every enable of the 1.0 gates below comes from a
register that loads from the port valid in the same edge as the input register,
so the gate passes the very next edge. The top gates the feeder, the result path and the
statistics engine. Only the tap register, the packet decoder, the reset and
enable registers, each tile's input registers and the output valid bits run
ungated.

The table gives the edges that each gate passes in functional mode, counted as
in section 2.1 from a beat at the tap pins in cycle 0. A gate passes an edge
when any row of its own calls for it, and blocks every other edge. A tile's
configuration write is a `CFG_WRITE` packet that is accepted, names the tile in
its mask and has address bit 7 clear. Edge m is the one that puts the turnaround's
last statistics word on the result pins, and edge r the one that puts the
pending status word there.

=============== =========================================== ===============
Gate            Cause                                       Edges passed
=============== =========================================== ===============
feeder          any valid beat, pixel or packet             2 to 4
result path     any valid beat, pixel or packet             2 to 17
result path     `SWATH_END` accepted                        3 to m + 2
result path     `STATUS` accepted with no word pending      3 to r + 1
statistics      `SWATH_END` accepted                        3 to m + 2
tile k          pixel beat accepted                         5 to 17
tile k          configuration write to tile k               4 to 16
tile k          segment file access of the statistics       (see below)
=============== =========================================== ===============

The statistics engine's accesses to the segment files fall inside the
turnaround, whose order is free, so a tile's gate is not specified from the
`SWATH_END` edge to edge m + 16. In reset every 1.0 gate is held open, and from the
edge that samples `rst_n` low until 16 edges after the first edge that samples
it high the gates are not specified either.

5.3 Load enables
----------------

A register of the window path loads only at the edge that brings it a window,
and holds its value at every other edge, gated or not. A pixel beat that
completes no window (section 3.1 of the interface specification) loads none of
these registers. For a beat that completes a window, the window sums (pixel
sum, sum of squares, contrast and homogeneity) load at edge 7 and the edge
compare bits at edge 10.

The gates and load enables are checked in simulation against this section.
An extra bench in the top's sign-off configuration (runs `idle`, `packets`,
`reset`, `random` and `status_gap`) follows every clock gate through a probe
bound to the kit's gate cell and checks, at every edge, that each gate passes
exactly the edges of the table in section 5.2, from the reference model's
record of accepted beats, packets, turnarounds and status words. Because it
names no instance inside the design, it runs on the RTL and on the sign-off's
flattened netlist of the mutant check. `make check-load-enables` runs the
same four runs on the RTL with a check of the window sums and edge compare
bits against section 5.3, which needs the RTL hierarchy.

5.4 Scan
--------

Scan is full. Every flop becomes the kit's scan flop after the floorplan and is
stitched by location after the first global placement. The tile has four
chains. Top chain k runs through the top's own share of flops and then tile k's
four chains, with a lockup latch at each join between clock trees. Shift runs
at 100 MHz.

5.5 Memory clock gates (release 1.1)
------------------------------------

Release 1.0 clocks the eight tables at every edge and the seven row buffers at
every edge that the feeder gate passes. The memories' Liberty gives each clock
pin 1.345 pJ for each rising and each falling edge, 2.69 pJ a cycle, whether
the memory is accessed or not. With every tap invalid the eight tables'
sixteen clock pins therefore take about 43 mW, ten times the standard cells. Release 1.1 adds one integrated clock gate
on each memory clock pin, behind the same wrapper and with its test enable on
`scan_en`. It is made as a change on the routed 1.0 top: rtl/ and the 1.0 flow
stay as they are, the RTL change is a patch that the build applies to a copy,
and the 1.0 top is rebuilt as the change's start.

Each gate's enable is the access enable that its memory already has, so each
gate passes exactly the edges at which its memory is read or written. The table
gives the 23 gates, with edges counted as in section 5.2 from a beat at the tap
pins in cycle 0.

=============================== ============ =============================== ==========================================
Gate                            Clock pin    Enable                          Edges passed
=============================== ============ =============================== ==========================================
row buffer b (7)                `clk`        decoder pixel valid register,   2, for a pixel beat accepted in cycle 0
                                             loaded at edge 1
table k read (8)                `rclk`       tile k code valid (code         12, for a pixel beat that completes a
                                             register, edge 11)              window in tile k
table k write (8)               `wclk`       decoder table write bit k,      3, for a `TABLE_WRITE` packet accepted in
                                             loaded at edge 2                cycle 0 whose mask names tile k
=============================== ============ =============================== ==========================================

A `TABLE_WRITE` packet is decoded at edge 1, loads the table write register at
edge 2 and is written into the table at edge 3. A gate blocks every other edge
in functional mode. The row buffer gates take the feeder's gated clock as
input, so they pass only edges that the feeder gate passes too. Unlike the 1.0
gates, these gates are not held open in reset: their enables are cleared by
reset, and the memories hold no state that reset defines. They are unspecified
over the same reset window as the other gates, because a window already in a
tile's pipeline when the reset arrives may or may not reach the code register.
The only memory access in a turnaround is a `TABLE_WRITE` accepted in BUSY,
whose write edge the write gate's own row gives, so the turnaround needs no
window of its own. In shift mode `scan_en` opens every gate, so each memory
sees every shift edge with whatever enables the chains hold, as in 1.0, and its
contents are undefined after a scan test. At the first capture edge after
shift, a gate passes the edge only if its enable register was loaded with a
one by the last shift.

The extra bench of section 5.3 checks the memory gates too in release 1.1. Its
probe is bound to every integrated clock gate cell of the kit, since the write
gates are of another size, and it counts the gates that it finds against the
34 of sections 5.2 and 5.5, so that a missing or an added gate fails.

In layout each gate is fed from the input of the memory's own clock buffer
(section 5.1), not from behind it, so that it adds little to the memory's edge.
A row buffer's gate and a table's read gate go in ahead of that buffer, which
still drives the pin. A table's read and write pins share one buffer, so the
write gate, an ICGx8DC strong enough to keep the pin's edge within the clock
slew limit, drives `wclk` itself. The write port takes that place because it
has 71 timed inputs against the read port's 7. The gates' cones are copied from
the synthesis of the patched RTL, and every 1.0 cell keeps its place.

The timing below is from the routed 1.0 top (run R12, the rebuilt start) and the
routed change (run R12), at SS for setup and FF for hold, with the extracted
wires.

=============================== ================================== ==================================
Item                            1.0                                1.1
=============================== ================================== ==================================
enable at the gate              table read 672 to 699 ps, write    setup slack at the gate at least
                                573 to 675 ps, row buffer 728 to   442 ps (table read), 470 ps (table
                                866 ps (arrival at the memory pin) write), 448 ps (row buffers)
row buffer clock at the pin     449 to 497 ps (SS), 255 to 282     466 to 515 ps (SS), 265 to 292 ps
                                ps (FF)                            (FF), 10 to 21 ps later
table read clock at the pin     260 to 445 ps (SS), 149 to 256     274 to 474 ps (SS), 157 to 270 ps
                                ps (FF)                            (FF), 9 to 29 ps later
table write clock at the pin    259 to 445 ps (SS)                 251 to 450 ps (SS), -8 to +5 ps
table read data into the top    at least 466.2 ps of setup slack   at least 437.4 ps
row buffer data into the feeder at least 212.0 ps of setup slack   at least 194.7 ps
hold at memory inputs (FF)      at least 14.0 ps                   at least 15.0 ps, with 18 delay
                                                                   cells at inputs that the later
                                                                   edge left under 15 ps
=============================== ================================== ==================================

The table read enable is a tile output. The tile keeps 370 ps of its port
budget (section 4.5), so the enable leaves the tile by 370 ps after the mean
clock arrival at the tile's registers. The gate's clock arrives up to 270 ps
before that mean (table 0), so the top's share for the wire to the gate and the
gate's setup is 1,000 - 30 - 370 - 270 = 330 ps, not the 600 ps of a capture
at the mean. The measured enable arrivals leave at least 442 ps of setup slack
at the gates, well inside both shares. The round trip from a
tile's code register through the table and the nibble select register loses
the later read edge on the read data, which keeps at least 437.4 ps of setup
slack, and the row buffers' data into the feeder keeps at least 194.7 ps.
Shift mode times the same paths at 100 MHz and the same hold edges, and the
change's sign-off gives +7.5 ps of hold at FF in both modes (run R13).

The change adds the 23 gates and a delay cell at each memory input that the
later edge leaves under the flow's hold margin of 15 ps. From the 1.0 hold
slack at the memory inputs and the gates' delay of 10 to 30 ps, up to 40 such
cells are allowed for; run R12 needed 18. The router routes again the 15
memory clock nets and their feeds, the 23 new clock nets, the enable and test
enable nets that the gates join, and two nets for each delay cell, so at most
150 nets are expected to change. The goals of the change's sign-off configuration
hold the run to these counts.

6. Power
========

The static drop limit of 3% per rail is shared as 1.0% in the tile and 2.0% at
the top, since the drops add. The specification's estimates of 4 mW for each
row buffer and 2 mW for each table are added by the sign-off to each macro's own
Liberty power (about 2.8 mW and 5.5 mW at 1 GHz), so the top's grid is sized for
about 108 mW of macro power. These macro figures are estimates.

The idle limit is met by gating. With every tap invalid, only the ungated
registers listed in section 5 and the clock tree above the gates are clocked.
From release 1.1 the memories' clock pins are gated too (section 5.5), so that
with every tap invalid no memory sees a clock edge, and the idle total of
standard cells and memories is also held to 15% of the workload's total. The
specification's limit stays the standard-cell ratio, which now counts the
memory clock gates too. The total is an estimate, since the memory figures come
from their typical-only Liberty.

7. Budgets
==========

The starting budgets are given below.

=============================== =====================================================
Item                            Budget
=============================== =====================================================
tile cells, `SEGMENTS` = 16     about 25,000 planned; 14,848 at first synthesis, 18,684 routed
top cells                       about 16,000 planned; 8,467 at first synthesis, 17,826 routed
setup at SS                     1,000 ps less 30 ps uncertainty, 5% derate
hold at FF                      8 ps uncertainty, 5% derate
macro timing                    10% derate on the typical-only macro views
tap inputs                      400 ps input delay
result outputs                  450 ps output delay
update loop                     about 810 ps in LVT, about 880 ps with setup and derate
hold at macro inputs            about one hold buffer a macro input (50 ps hold)
SLVT share                      at most 25% of cells at each level
idle standard-cell power        at most 15% of the sustained workload's
=============================== =====================================================

8. RTL freeze
=============

The RTL is frozen at commit 96bb720, the last commit that changed rtl/.
Both levels were routed and signed off from it in run R7, and no report,
review finding or failing test of that run called for an RTL change: the
gate-level failures of run R6 came from the bench's drive of the pins, not
from the design. A later change to rtl/ needs a reason from a report, a
review finding or a failing test, named in its commit message and in the
run record that follows it.

9. The 1,100 MHz grade (release 1.2)
====================================

Release 1.2 is a faster speed grade of release 1.1: the same function, memory
clock gates included, at 1,100 MHz (a 909 ps period), at the outline, pins and
pin order of release 1.1 at both levels, so that the chip can take either grade
in the same place. Every other target holds as in sections 1 to 7: SS 0.63 V
100 C with 5% OCV, 30 ps setup and 8 ps hold uncertainty, hold at FF, scan
shift at 100 MHz, the tap and result budgets of 400 ps and 450 ps in absolute
time, a latency of 17 cycles, the SLVT share, the drop shares, the clock-pin
slew and the idle limit.

The grade is built from the RTL of release 1.1 into folders of its own, with
its own constraints and settings, and both levels are placed and routed anew.
The 1.0 and 1.1 flows stay as they are. Figures marked 1.1 come from the
routed release 1.1 levels (the databases of run R13), and figures marked 1.2
from the grade's routed levels (run R15, the same layouts as the last of run
R14), both timed at SS in the functional mode with extracted wires unless
another corner is named.

9.1 Tile port budgets
---------------------

Of the 909 ps period, 30 ps go to setup uncertainty, which leaves 879 ps for
each path across the tile boundary, where section 4.5 shared 970 ps as 600 ps
to the top and 370 ps to the tile. That split no longer adds up, so each group
of ports is split anew from the largest share that each level took of it in
release 1.1. The table gives those shares, the grade's budgets and the tile's
shares in the grade, all counted from the mean clock arrival at the tile's
registers.

=============================== ========= ========= ========= ========= =========
Ports                           top, 1.1  tile, 1.1 top       tile      tile, 1.2
                                                    budget    budget
=============================== ========= ========= ========= ========= =========
inputs                          540 ps    302 ps    540 ps    339 ps    285 ps
flag outputs                    643 ps    198 ps    650 ps    229 ps    158 ps
code and statistics outputs     529 ps    239 ps    600 ps    279 ps    226 ps
scan outputs                    see below 226 ps    600 ps    279 ps    211 ps
=============================== ========= ========= ========= ========= =========

The top's largest input share is the packet data into the tiles'
configuration registers, and the tile's is the valid inputs into the tile's
root clock gate, whose clock arrives ahead of the tile's registers. The flag
outputs take the largest top share, because the eight tiles' flags are merged
into the result word across the band. Each group keeps at least 37 ps over the
sum of its two largest shares, even where they lie on different ports. The
input budget gives the top exactly its 1.1 share and the tile 37 ps over its
own, and the output budgets leave each level at least 7 ps over its own. The
tile's sign-off holds it to these budgets, and the grade's tile keeps at least
31 ps inside each. The top is timed with the tile's own timing views, so its
sign-off times each whole path, whatever the split.

A scan output runs from the tile's last scan flop to the top's `scan_out`
port, whose 500 ps output delay (section 4 of the integration notes) stands in
the functional mode too. The tile's 279 ps and the port's 500 ps leave the
top 100 ps of wire from the tile's pin to the north edge, across the band.
Release 1.1 took 62.6 ps less than the whole 970 ps and would miss by 28 ps at
909 ps. The grade's top buffers the wire. Tile 3's scan output is then the
top's worst path in the flow's timing, with 19.2 ps in run D of R14, and keeps
59.6 ps in the sign-off of R15 on the same layout.

Both timers count the port delay from the top register nearest the mean clock
arrival, but not from the same arrival at it. The layout tool takes that
register's early arrival (381.9 ps) and credits 9.4 ps of common tree, as for
any capture clock, while the sign-off's timer takes its late arrival (437.7
ps) without credit. That adds about 47 ps to every output port at sign-off and
leaves the inputs within 3 ps. The sign-off's own extraction makes this wire
6.2 ps slower and the reference edge 1.9 ps earlier, which leaves the 40.4 ps
between the two figures. The flow repairs against its own, stricter figure.
The same rule makes the sign-off's output hold about 47 ps looser than the
flow's, which the flow's hold repair at FF covers.

9.2 Memory clocks and the table round trip
------------------------------------------

Release 1.1 put each memory gate on the input of the memory's clock buffer of
release 1.0, as a change on the routed 1.0 top. The grade is placed and
routed anew, so the tree places the gates itself: each memory's gates (one for
a row buffer, two for a table) take one memory clock buffer of their own,
hung where section 5.1 hangs a memory's buffer, on the tree net within 40 um
whose edge comes latest but no later than the registers' mean arrival less
105 ps (the 30 ps lead, 45 ps for the buffer and 30 ps for the gate). Each
gate, an ICGx8DC, drives its memory's pin. The grade's first run hung the
gates on the tree nets with their clock pins, and the six gates of tables 0,
4 and 5 on one net gave 214 ps of slew at SS at their clock pins, so the
buffer goes in front.

The table gives the memory clock arrivals and the mean arrival at the top's
registers, at SS and FF in both releases.

=============================== ======================== ========================
Item                            1.1                      1.2
=============================== ======================== ========================
row buffer clock pins, SS       465.9 to 515.4 ps        455.4 to 462.9 ps
table clock pins, SS            250.9 to 473.8 ps        239.0 to 432.8 ps
top registers' mean, SS         472.7 ps                 438.4 ps
row buffer clock pins, FF       264.9 to 292.3 ps        267.4 to 273.0 ps
table clock pins, FF            142.9 to 269.9 ps        139.4 to 241.8 ps
top registers' mean, FF         270.0 ps                 251.9 ps
=============================== ======================== ========================

Against the registers' mean, the grade's latest memory edges come no later
than release 1.1's: at FF the row buffers' at 21 ps after it (1.1: 22 ps) and
the tables' at 11 ps before it (1.1: level with it). The row buffers' edges
lie closer together, so their earliest comes 16 ps after the mean instead of
5 ps before, and hold at their inputs falls from 15.0 to 11.2 ps at FF, and at
the tables' inputs from 15.8 to 14.3 ps. The tree found no late enough net
within reach of tables 0, 1, 4, 5 and 7, which it clocks 94 to 157 ps ahead
of the aim, as the 1.0 tree did with tables 0, 3 and 4.

The read enable leaves the tile at its code register. In release 1.1 it had
at least 442 ps of setup slack at the read gates, with gate clocks up to
about 270 ps ahead of the mean, so the tile's share, the wire and the gate's
setup together took at most 970 - 270 - 442 = 258 ps, and the same places
would leave at least 351 ps at 909 ps. The grade's read gates keep 405.4 ps.
The read data return through the nibble select register, with 369.8 ps, and
the write port's inputs, from the decoder's table write registers, keep 167.7
ps of setup and 14.3 ps of hold at FF.

9.3 Row buffers
---------------

The row buffers' gates sit behind the feeder gate, and their read data enter
the feeder's column registers. That path had 194.7 ps of setup slack in
release 1.1, so about 104 ps at 909 ps with the same edges, and keeps 141.1
ps in the grade, whose row buffer edges come 17 to 25 ps after the
registers' mean at SS instead of 7 ps before to 43 ps after it. The buffers' address
and write data come from the decoder with 121.1 ps of setup and 11.2 ps of
hold at FF.

9.4 Top ports and gate enables
------------------------------

The tap and result budgets stay in absolute time, so each of these paths
loses the whole 91 ps. The taps had 130.4 ps of slack in release 1.1, so 39 ps
at 909 ps, and keep 58.7 ps in the grade. The results had 112.7 ps, so 22 ps,
and keep 131.7 ps. The reset input keeps its 500 ps input delay, and the
decoder's use of the raw `rst_n` had 100.4 ps, so 9 ps, and keeps 50.4 ps.
The scan outputs are given in section 9.1. The enables of the top's three root
gates come from the decoder's enable registers and keep 498.6 ps (result
path), 526.0 ps (feeder) and 571.6 ps (statistics), and the row buffer gates'
enable from the decoder's pixel valid register 402.6 ps. Shift mode runs at
100 MHz and is unchanged.

9.5 Registers inside each level
-------------------------------

The update loop takes about 810 ps in LVT and about 880 ps with setup and
derate (section 7), against the 879 ps now allowed. The routed 1.1 tile's
worst path was the window contrast sum (885 ps of data, +43.3 ps at 1,000 ps),
which would miss by 47.7 ps at 909 ps. The top's worst register path inside
the top was the statistics engine's multiplier input (+67.5 ps), which would
miss by 24 ps. Synthesis at 909 ps and repair at 909 ps close both: the
grade's tile keeps +35.8 ps, on a path into the update square register, and
the statistics engine +36.3 ps.

9.6 Threshold flavours
----------------------

SLVT cells are about 15% faster than LVT at SS (a BUFx4's delay at the
smallest load and slew) and leak about six times as much (an INVx2 at SS).
The worst miss above, 47.7 ps of an 885 ps path, is 5.4% of the path, which
needs SLVT on at least 36% of that path's cells at the best ratio. Synthesis
and repair choose SLVT by slack alone, where a path needs it. The grade takes
1.9% SLVT in the tile and 6.8% at the top, against 1.3% and 3.9% in release
1.1 and 25% allowed.

9.7 Clock tree and hold
-----------------------

The tree is built at SS with a 60 ps slew aim and balanced as in section 5:
the top's registers at the tiles' registers' mean arrival and each memory's
gates ahead of it by section 9.2's lead. A tree buffer whose loads see more
than 60 ps at SS after the builder is upsized, in up to three passes, because
the grade's first run left a BUFx4 driving ten leaf buffers with 110 ps at
their inputs. The sign-off holds the register clock pins to 60 ps at TT, and
the flow's reports give every pin on a clock net at SS, TT and FF.

Hold is repaired at FF in both modes with margins of 10 ps in the tile and
15 ps at the top, after setup repair in every stage, so that no later SLVT or
size change shortens a repaired path. SLVT cells are faster at FF too, so a
short path whose cells turn SLVT loses hold, most of all on scan paths, where
one flop's output drives the next flop's scan input directly. The flat timing
across the hierarchy, which read hold inside a tile 4 to 6 ps worse than the
tile alone, is checked at FF in both modes on the routed levels.

9.8 Power and drop
------------------

The sustained workload took 122.3 mW in release 1.1 (run R13). At 1,100 MHz
the dynamic power rises by 10%, to about 134.5 mW. The standard cells of the
1.1 top leaked 0.23 mW at TT in the workload report of its hand-off, so even
six times that leakage on a quarter of the cells would add well under 1 mW.
The SLVT cells and upsized drivers of the repair add a few milliwatts of
switching at most, so the grade's goal is at most 140 mW on the same
workload. The idle limits of section 6 hold as ratios of the workload's
power, and the ungated leakage weighs a little more in the idle figure.

The static drop was 0.23% in the tile and 0.52% at the top in release 1.1,
against shares of 1.0% and 2.0%. With 10% more current in the tile and about
6% more at the top, where the memories' fixed estimates dominate, the grade
should drop about 0.25% and 0.55%.

10. Spare cells and a change in metal (release 1.3)
===================================================

Release 1.3 is the 1,100 MHz grade of release 1.2 with spare cells at both
levels, and the first change made on that base in the metal layers alone: the
status word's swath state field (interface specification section 6.2). Every
target of section 9 stands, and no limit is added. The base levels are built
from the grade's sources, constraints and settings, with a spare stage behind
the clock tree and one named net kept by synthesis, into folders of their
own. The change is then made on the routed base top. The 1.0, 1.1 and 1.2
builds run exactly as before, because every change to a shared script or rule
takes effect only under the release's own settings.

10.1 The status state field
---------------------------

The decoder holds the state that judged the requesting `STATUS` beat in a
2-bit register, `status_state`. It loads `state` in the cycle in which
`status_fresh` loads the request, that is with `reset_n` high and a `STATUS`
beat in the tap register that finds no word pending (`status_request`), and
holds at every other edge, so a beat that finds a word pending changes it no
more than the counters. It runs on the decoder's free-running clock. Like the
counter snapshot it has no reset, and it is never sent before a request loads
it. The result register takes it into bits 31 and 30 of the status word,
which were constant zeros in the status arm. The result register has no reset
either, and the result pins show it only with `res_valid` high (interface
specification section 6.1).

Synthesis keeps every register with its name and its RTL encoding, so
`state[1:0]` holds the specification's codes (IDLE 0, OPEN 1, DRAIN 2,
BUSY 3), and the input of `status_fresh` is `reset_n` and `status_request`.
It also keeps `status_sent`, the select of the status arm of every result bit,
as a named net that layout neither buffers nor remaps. Result bits 31 and 30
held 0 in that arm, so their new input is the old one or'ed with
`status_sent` and the held state bit. The table gives the mapping for bit k of
the state, which serves result bit 30 + k. The kit has no flop with an
enable, so each state bit is a spare scan flop behind an AO22 that chooses
between the new state and the held value. The flop stays in its scan chain.

=============== ======== ===================================================
Gate            Spare    Function
=============== ======== ===================================================
status_fresh_n  INV      inverse of the input of `status_fresh` (one for both)
status_load_k   INV      state bit k, from the state register's inverted output
status_state_k  SDFH     held bit, in its chain, on the decoder's clock
status_hold_k   INV      held bit, from the flop's inverted output
status_select_k AO22     new state bit with the request, else the held bit
status_merge_k  AOI21    not (`status_sent` and held bit, or old input)
status_word_k   INV      new input of result bit 30 + k
=============== ======== ===================================================

The change takes each spare flop from those on the clock of `status_fresh`,
which comes from the clock port through buffers alone, and its stage fails if
none is free. The flops' scan pins stay in their chains, so scan remains full
and every chain keeps its length. In shift mode they shift as any chain flop.
With no reset they are unknown until the first request, which the four-state
reset check covers on the changed top.

10.2 Spare cells
----------------

The mix follows the fixes that a late change of this design is expected to
need: a changed condition (NAND2, NOR2, AOI21, OAI21), an inverted or
buffered signal (INV, BUF), a choice between two signals (AO22 with a spare
inverter, since the kit has no multiplexer), a parity or compare bit (XOR2),
and a new or delayed register (a scan flop, already in its chain, with an
AO22 in front where it must hold its value). Each cluster holds the following spares, all LVT,
each with a tie cell of its own.

======= ================ ========== ==========
Kind    Cell             Tile       Top
======= ================ ========== ==========
inv     INVx2            2          2
buf     BUFx2            1          1
nand2   NAND2x1          2          1
nor2    NOR2x1           2          1
aoi21   AOI21x1          1          1
oai21   OAI21x1          1          1
ao22    AO22x1           1          1
xor2    XOR2x1           1          1
flop    SDFHx1           2          1
total                    13         10
======= ================ ========== ==========

A change that takes a spare adds the spare's delay and two wires to a path,
one from its driver to the spare and one from the spare to its loads, each up
to the Manhattan distance d from a cell to the nearest spare. At SS the kit's
Liberty gives 5.1 ps/fF for a NAND2x1 output and 4.9 ps/fF for an AOI21x1,
and a signal wire adds 0.17 fF/um, so with an x1 driver and an x1 spare the two
wires add about 1.8 ps for each micron of d, and the spare itself about 20 ps
(an AO22x1 or XOR2x1 more). The bound is set by the control logic on which a
late fix is expected (decoding, state, counters, enables), not by the
datapath's worst paths. The tile takes d = 20 um, which costs at most about
55 ps. At the top the logic is spread thinly over the band and along the
die's edges, where a pitch like the tile's would take about three times the
spares, so it takes d = 36 um, at most about 85 ps. A fix on a tighter path,
such as the update loop of section 9.5 (35.8 ps in run R15) or a port path of
section 9.4, takes a spare from a nearer cluster, a stronger driver for the
wire, or a mapping with fewer gates in series. Section 10.3 gives the slack of
the change's own paths.

The spare stage runs behind the clock tree, so the tree is built for the
design's own registers alone, as in release 1.2. It counts the cells in square
bins of 16 um in the tile and 32 um at the top, and puts a cluster at the
centre of each bin's cells. A cell that is still farther than d less 4 um
from every cluster centre (the cluster's own spread and its legalisation)
gets a cluster of its own in its bin, at the centre of the bin's uncovered
cells, such as the port buffers far along the top's edges. Only the new cells
move in legalisation. Every spare and tie cell is marked so that repair leaves
it alone, and every input but a flop's clock and scan pins is tied low. In
the tile the stage runs behind the tree, and at the top behind repair, which
moves port repeaters far across the band. The release layouts (runs R18 and R19) hold
26 clusters and 338 spares beside 18,317 cells in the tile (1.8%), and 48
clusters and 480 spares beside 16,239 cells at the top (3.0%). The farthest
standard cell lies 16.5 um from a spare of some kind in the tile and 29.8 um
at the top.

Each spare flop hangs on the clock net of the register nearest its legal
site, one spare flop to a net, and a change that takes it never touches the
tree. In the tile it shares its neighbours' clock, gated or not. At the top
only nets of the free-running clock count, on which the top's control
registers run, and since registers lie far apart along the die's edges the
inputs of tree buffers count too. A top spare flop that still lies more than 20 um from every
register and tree buffer, as on the north edge among the output buffers,
gets a clock buffer (BUFx4) of its own beside it, whose input takes the long
wire, so that no register clock pin sits at the end of a long branch (12 of
the top's 48 spare flops). A change picks a flop on the clock of the
register it serves. Each spare flop also joins a scan chain, on the scan
enable of the flop it follows, with its data input tied low. It first takes
the nearest chain flop that has no spare behind it yet. Then, while two
chains differ by two flops or more, the spare whose move adds the least wire
moves from a longer chain to a free place in a shorter one, so the chains
stay within one flop of each other, as the floorplan check and scan test
want. Each move lowers the sum of the chains' squared lengths, so the moves
end. Hold on the new chain links is repaired with the rest in the later
stages. A change that takes a spare flop drives its data input and leaves
its scan pins in the chain, so scan stays full and no chain is rerouted. In
the tile the nearest places already balance the chains: its 52 spare flops
fall 13 to each of its four chains (996 or 997 flops), and no spare moves.
At the top the 48 spare flops follow the logic, and their nearest places
would leave the top's own shares of its eight chains, 211 or 212 flops
after the stitch, at 213 to 226 (run R18). Twenty-eight moves, a spare
moving more than once where a chain between fills first, bring them to 217
or 218 (run R19), and the longest stub from a spare flop to the flop ahead
of it grows to 123 um, which the repair of the later stages buffers where it
breaks a slew or load limit. The whole chains, with the four tile chains
behind each share, run 4,203 or 4,204 flops. The kit's Liberty gives an SDFHx1 clock pin
0.52 fJ of internal energy a cycle and 0.49 fF (0.24 fJ a cycle at 0.7 V), so
each spare flop costs about 0.84 uW at 1,100 MHz at TT, and the 464 spare
flops of the chip (52 in each tile and 48 at the top) about 0.4 mW, 0.3% of
the 140 mW goal. An unclocked spare would save that, but its change would add
a sink to a leaf net. The spare flops have no reset, as no scan flop of the
kit has one: a change that needs one gates the data input with the reset
register's output, as the design's synchronous resets do.

10.3 The change in metal
------------------------

A stage reads the routed base top, resolves every reference of the change's
mapping on it, and takes for each gate the nearest free spare of its kind to
the base cell that the mapping names. It then reconnects the spares (their
tie nets give up the pins), destroys the wires of every net whose pins
changed, routes them globally and in detail, and writes the layout. It fails
if any cell was added, removed, moved or resized, or if the router leaves a
marker. Extraction, the timing reports and the GDS follow as for any top.
The sign-off's `[frozen]` table compares the result with the base: the same
cells in the same places, fill included, the same pins and outline, and the
same wires on the grid's layers V7 to M9.

The change touches 32 nets: 11 of its own, 8 base nets that gain or lose a
pin (the two state outputs, the input of `status_fresh`, `status_sent`, the
old inputs of the two result bits and the two spare flops' chain outputs) and
the 13 tie nets of the spares that it takes. The router may move a few
neighbours of each, so the sign-off allows 100 rerouted nets.

The load enable is the change's tightest input. It comes from the tap pins
and the raw reset through the decoder, and in the base it reaches
`status_fresh` through a buffer and a hold cell that the port hold margin put
there, too weak for more loads. The change therefore takes the net ahead of
them. Its own endpoints keep the following slack in the flow's timing of the
release layout (run R19, extracted, SS for setup and FF for hold, both
modes alike), which the stage reports for every pin on a net of the change.

=============================== ============ ============
Endpoint                        Setup, SS    Hold, FF
=============================== ============ ============
state flop, bit 0 (D)           +42.8 ps     +39.9 ps
state flop, bit 1 (D)           +38.2 ps     +40.5 ps
result bit 30 (D)               +197.0 ps    +63.7 ps
result bit 31 (D)               +192.9 ps    +64.9 ps
=============================== ============ ============

The chain links behind the two flops are held by the sign-off's hold check
in shift mode and by the scan shift check. Bit 0's spares lie within 16 um
of the decoder. Bit 1's flop lies 24.7 um
away, and its hold inverter 45.9 um, beyond d, because the nearer spares of
those kinds were taken by bit 0 and the shared inverter.
The result bits keep more than 190 ps, since `status_sent` and the held bits
settle long before the tile flags that share those bits.

On the base of release 1.3.1 (section 11.5), built anew, `status_fresh` is
clocked 540 ps after the root at SS with 86.5 ps of setup slack, and the
nearest spare flop hangs on a tree net 409.6 ps earlier, which no hold
repair can bear. Two settings of the stage serve that base
(flow/txc_top_131_settings.tcl). A spare flop may take a state bit only if
its clock at SS, read from the base's extracted wires, arrives at most 25
ps before and 10 ps after `status_fresh`'s (`eco_flop_clock_window`): 25 ps
early costs at most 25 ps of the 86.5 ps, of which the select takes about
60, and 10 ps late keeps hold from the shared request. A select that drives
a state flop's D is taken beside that flop (`eco_gate_near_flop`), so that
the request and not the spare AO22 drives the long wire. The stage writes
each state flop's clock lag beside its mapping. The flops taken lie 17.2 and
19.9 um from `status_fresh`, +4.1 ps and -21.2 ps from its clock, and their
D pins keep +24.3 ps and +7.2 ps of setup at SS and +44.1 ps and +40.2 ps
of hold at FF in the flow's timing (run R22); the sign-off's worst setup of
the top is +14.2 ps, on the reset input to the second flop. The change
touches 32 nets of its own and the sign-off counts 41 rerouted.

10.4 Clock slew and port skew in the base
-----------------------------------------

The flow's final reports of the release layouts (run R19) give the slew at
every pin on a clock net at SS, TT and FF. In the tile base the worst is 57.5 ps at SS (40.2 ps at TT, 31.8 ps at
FF) on a register clock pin, so every pin of the tile's tree keeps the 60 ps
aim of section 9.7. At the top the tree itself keeps it, but the spare stage
adds loads to nets that the tree's slew passes have already sized. The worst
pin is the input of a spare flop's own clock buffer, 72.9 ps at SS (53.0 ps at
TT, 43.3 ps at FF), at the end of the long wire that the buffer takes in the
flop's place. The worst register clock pin is one that shares a leaf with
such a wire, 68.1 ps at SS on `u_decoder.status_snapshot[17]`, and every
register clock pin keeps 50.2 ps or less at TT, against the sign-off's 60 ps.
The aim that the top base meets is therefore 80 ps at SS at tree-buffer
inputs and on the leaves that carry a spare's wire, and the sign-off's 60 ps
at TT at every register, because a slower edge there costs only a few
picoseconds of clock-to-output, which the base's timing includes.

The sign-off judges port skew, each port register's clock arrival against
the registers' mean, at 5% of the period (45.45 ps). In the grade's top of
release 1.2 the table write registers came 44.4 ps ahead of the mean (run
R15), 1.1 ps inside the bar. The base's tree is built afresh from its own
placement, and its worst port register is `u_results.res_last`, 31.9 ps after
the mean at SS (23.2 ps at TT, 17.5 ps at FF), so the top base keeps 13.6 ps
to the bar and the changed top, at 32.0 ps, 13.5 ps (run R19; 34.0 ps in
R18, with the same tree, routed anew behind the spare stage). The tile's
port registers lie within 4.4 ps of their mean.

11. Maintenance releases 1.1.1, 1.2.1 and 1.3.1
===============================================

11.1 Result fields in a reset
-----------------------------

The result register loads `res_valid` with `rst_n` and'ed into its next
state, so the pin is low in the first cycle of a reset, while the reset
register `reset_n` still stands high. `res_pkt` and `res_last` loaded their
next state without that term, so a word due in that cycle showed its packet
and last bits with `res_valid` low, against the rule of interface
specification section 6.1. Both now take `rst_n` as `res_valid` does. The
mend is one patch in eco/maintenance, applied after the released patches to
the sources of releases 1.1 and 1.3. Release 1.1.1 is release 1.1's routed
top with the mend, over the same tile. Releases 1.2.1 and 1.3.1 also take
the power change of section 11.5, so their levels are built anew. The table
gives the levels of each.

=============== =================================== ===================================
Release         Tile                                Top
=============== =================================== ===================================
1.1.1           release 1.0 tile                    release 1.1 top and the mend
1.2.1           grade tile with the power change    grade top built anew with the mend
                                                    and the power change
1.3.1           spare tile with the power change    spare base top built anew with the
                                                    mend and the power change, and the
                                                    status state field in metal
=============== =================================== ===================================

11.2 The change on each top
---------------------------

On the 1.1 top, which has no spare cells, each field flop takes its old next
state and'ed with the reset input, from the leaf of its buffer tree nearest
to the flop that no hold cell drives, in a new AND2 beside the flop. Every
base cell is locked and only fill gives way. The stage resolves the mapping
on the routed top, places the cells, routes the nets whose pins changed and
fails if a base cell moved or the router left a marker. It changes 5 nets:
the two new outputs, the two old next states and the reset leaf. With the
neighbours that the router may move, the sign-off allows 30 rerouted nets
and 2 added cells.

The 1.2.1 and 1.3.1 tops take the mend from their sources, as any
register's logic. Run R20 made the mend on the routed 1.2 top as on the 1.1
top, and in metal on spares of the routed 1.3 top, before the power change
replaced those layouts; eco/maintenance/result_fields_spares.tcl, the 1.3
mapping, runs at commit f278592.

11.3 Sustained workload power
-----------------------------

The bench's `workload` run is a reset, the table and edge loads and three
swaths of 12 lines, each followed by its whole turnaround. Over its 13,614
cycles pixel beats fill 65%, and each tile completes windows in only 32% of
the cycles, because the first six lines of a swath complete none. Releases
1.1 to 1.3 averaged power over the whole run, which understates the power of
sustained traffic. The maintenance benches mark a window of lines 7 to 12 of
the second swath, from the cycle in which the result of line 7's first beat
reaches the pins to the last beat of line 12. Its 1,459 cycles all carry a
pixel beat, and the tiles complete windows in 97.9% of them, against 100% and
97.6% in unbroken traffic. The run fails if a cycle of the window lacks a
beat. The sign-off's power check and the idle check average that window.

The figures at the typical corner are below.

=================================== =============== ===============
Level                               Whole run       Sustained (R20)
=================================== =============== ===============
tile, release 1.0 (1.1.1)           6.35 mW (R13)   9.60 mW
top, release 1.1.1                  122.3 mW (R13)  171.4 mW
tile, release 1.2                   7.02 mW (R15)   10.61 mW
top, release 1.2 and the mend       130.3 mW (R15)  184.2 mW
spare tile, release 1.3             7.12 mW (R19)   10.75 mW
top, release 1.3 and the mend       131.4 mW (R19)  185.7 mW
=================================== =============== ===============

At the 1.3 top with the mend the eight tiles take 86.0 mW, the memories 46.2 mW by their
Liberty figures and 44 mW by the specification's estimates, and the top's own
cells 9.5 mW. In a tile the segment file's registers take 2.95 mW of the
10.75 mW, the clock tree 1.93 mW, and the configuration registers 0.88 mW,
although they change only on writes, because every entry and every register
behind the tile's gate is clocked in every cycle of traffic.

The grade's goal of at most 140 mW (section 9.8) was derived from release
1.1's whole-run figure, and the grade's levels with the mend miss it by
44.2 mW and the 1.3 top with the mend by 45.7 mW. The goal stands. It
cannot be met by a change on the routed tops: one access of each memory a
cycle and the specification's estimates hold the memories at 90 mW, which
leaves 50 mW for the eight tiles and the top's own cells against 95.5 mW.
Releases 1.2.1 and 1.3.1 therefore take the design change of section 11.5,
and meet the goal with it. Release 1.1.1, at 1.0 GHz, has no such goal; it
stays below release 1.0 on the same window (193.4 mW, run R21). The idle
limits hold as ratios, and a larger workload figure lowers them.

11.4 Shift-mode constraints
---------------------------

The kit's clock gates have, beside the default arc from CLK to GCLK,
conditional arcs for an open gate. With the test enable held at 1 the timer
takes the conditional arc alone, which passes no rising edge, so constraints
that held `scan_en` at 1 left every register behind a gate untimed in shift
mode. The shift constraints therefore hold the SE pin of every scan flop at
1, found by its cell, and time `scan_en` as an input with half of the shift
period, so that the gates pass the clock and their test enables get the
gating checks. The own check `make check-shift-hops` counts, on each routed
level at FF, the scan hops that have no hold check. On release 1.3's
layouts with the mend (run R20) it finds none of the tile's 3,986 hops and
none of the top's 1,746 untimed, where the constraints that held `scan_en`
left 3,895 and 1,411 of them untimed. On the 1.3.1 layouts of run R22 it
finds none of the tile's 3,984 hops and none of the top's 1,804 untimed. The top's hops include its eight lockup latches, and the flat
check times the joins into the tiles' chains.

11.5 Power change of releases 1.2.1 and 1.3.1
---------------------------------------------

Release 1.2.1 meets the grade's goal of at most 140 mW on the sustained
window with two changes of the design, and both its levels are therefore
built anew. The grade's tile and top are placed and routed from the release
1.1.1 sources with the patches of eco/power, with the grade's constraints and
settings, and each is a drop-in for its release 1.2 level at the same
outline, pins and pin order. The top also takes the mend of section 11.1 from
its sources.

In the release 1.2 tile the segment file's 2,095 registers (sixteen entries
of 97 bits, the means and limits, and the update stage) took 2.94 mW of the
tile's 10.61 mW on the sustained window, and the 630 configuration registers
0.88 mW (run R20). An entry loads only at an update of its segment or at
its clear, and the configuration only at a write, but every register behind
the tile's gate was clocked at every edge of traffic. Each table took 2.89 mW
in its read clock pin, since the pin takes 1.345 pJ an edge whatever the
access (section 5.5), and every window read its table.

**Clock gates inside the tile.** Eighteen clock gates sit behind the tile's
gate, each the kit's gate behind the same wrapper with its test enable on
`scan_en`: one for each of the sixteen entries of the segment file, one for
the mean and limit registers and one for the configuration registers. An
entry gate's enable is the entry's load condition: reset, the update select
of its segment or the statistics read that clears it. The mean and limit
gate's enable is reset or any statistics write, and the configuration
gate's reset or any configuration write. Each register behind these two
keeps its own select, so it loads at exactly the edges at which it loaded
before, and every register of the tile takes the same value at every edge.

**Table reads left out.** A window reads the row given by the top six bits
of its code, and neighbouring windows often share it. The table's read port
loads its output only at a read edge, so the output still holds the last
row read. Each table port keeps that row in `last_row` and a bit
`last_row_held`, both on the result path's gated clock. At every edge at
which the table is written, the bit is cleared, even where a read falls at
the same edge, and it is also cleared in reset. At every other read edge it
is set. A window's read is needed unless the bit is set and the window's row
equals `last_row`, and the read gate and the table's read enable take that
condition in place of the code valid. The nibble select and the segment
register are unchanged, since the output holds the window's row either way.
Table writes are accepted only in IDLE and BUSY (interface specification),
when no window is on its way to a table, so a read and a write of one table
never meet in traffic.

The table gives the edges of the new gates in functional mode, counted as in
section 5.2 from a beat at the tap pins in cycle 0. The rows of section 5.2
and the row buffer and write gates of section 5.5 stand, and the table read
row replaces that of section 5.5.

=============================== =============================================== ==========================
Gate                            Cause                                           Edges passed
=============================== =============================================== ==========================
table k read (8)                pixel beat that completes a window in tile k,   12
                                unless table k's output holds the window's row
                                (last read of that row, no write since)
tile k entry s (128)            pixel beat that completes a window in tile k,   17
                                classified into segment s
tile k entry s                  statistics read of the entry                    (turnaround, free)
tile k mean and limit (8)       statistics write of tile k                      (turnaround, free)
tile k configuration (8)        configuration write to tile k                   4
=============================== =============================================== ==========================

The statistics engine's reads and writes of the segment files fall in the
turnaround, whose order is free, so the entry and mean and limit gates may
pass any edge of the tile's free window of section 5.2. That window opens at
the `SWATH_END` edge, so it also covers the last updates of the swath, whose
edges must still pass. Every other edge is blocked. The tile's new gates are
held open in reset, since reset is in each enable, and like the other gates
they are unspecified over the reset window of section 5.2. The table read
gates are closed in reset, as in section 5.5. No window reaches a table in
the reset window, so a table holds no row after it, and the first window read
after a reset passes its edge.

The gate check of section 5.3 finds the 178 gates of sections 5.2, 5.5 and
this section (11 and 23 and 144), follows each window's row and segment from
the reference model, and checks every edge against this table. It fails on
the release's sources with each change undone in the enables (each table
read gate on the code valid alone, or each entry gate held open), which the
top's sign-off plants as faults.

The measured effect is below, at the typical corner on the sustained window
(R21). In the bench's workload the tables' reads fell from 1,428 in the
window to between 484 and 560. The tile takes 6.44 mW against 10.61 mW: its
segment file 0.53 mW, its configuration registers under 0.01 mW. The tile's
new gates and their later clock edges cost 1,004 more hold cells (1,340
against 336) and 1,161 more cells in all (19,772 against 18,611), with no
loss of setup slack in the flow's timing. The idle ratio of section 6
rises, since the workload's figure falls: the idle standard cells take 4.41
mW against 61.9 mW over the window, 7.12% against the limit of 15% (4.67%
in R20, against 95.1 mW).

=================================== =============== ===============
Level                               1.2 and mend    1.2.1
=================================== =============== ===============
tile                                10.61 mW (R20)  6.44 mW (R21)
top with tiles                      184.2 mW (R20)  136.7 mW (R21)
=================================== =============== ===============

Release 1.3.1 takes the same change. Its spare tile and spare base top are
built anew from the release 1.2.1 sources with release 1.3's settings, and
the status state field is made in metal on the new base's spares as in
section 10.3. The measured effect is below, at the typical corner on the
sustained window.

=================================== =============== ===============
Level                               1.3 and mend    1.3.1
=================================== =============== ===============
tile                                10.75 mW (R20)  6.48 mW (R22)
top with tiles                      185.7 mW (R20)  136.9 mW (R22)
=================================== =============== ===============

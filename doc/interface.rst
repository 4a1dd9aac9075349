.. ----------------------------------------------------------------------
.. interface.rst: ports, registers and transfers of the classifier
.. ----------------------------------------------------------------------

=====================================
Jambiya-TXC interface specification
=====================================

1. Overview
===========

The classifier `txc_top` takes the eight taps of one inspection channel on a
136-bit tap stream and returns one flag and one segment number per pixel and
tap on a 40-bit result stream. Configuration, table loads and status travel as
single-beat packets on the same streams. Every port is synchronous to `clk`,
and every input is sampled on its rising edge.

Cycle n is the clock period that follows rising edge n. A value "at the pins in
cycle n" is driven during that period and sampled at edge n+1. All figures in
this document are for the build parameter `SEGMENTS` = 16 unless stated.

The following constants are used throughout.

=================== ======= ==================================================
Name                Value   Meaning
=================== ======= ==================================================
`LINE_PIXELS`       246     pixel beats in one line of a tap
`WINDOW`            7       window height and width
`SEGMENTS`          16      segments classified; numbers 16 and up are unused
`LATENCY`           17      cycles from tap beat to its result beat
`DRAIN`             20      cycles from `SWATH_END` until configuration opens
`TURNAROUND_MAX`    2,500   cycles from `SWATH_END` until the engine is idle
`RESET_MIN`         8       shortest `rst_n` pulse, in cycles
=================== ======= ==================================================

2. Top-level ports
==================

The top has the ports below.

=============== ===== ===== ==================================================
Port            Dir   Width Meaning
=============== ===== ===== ==================================================
`clk`           in    1     clock, 1.0 GHz (release 1.1) or 1,100 MHz (release 1.2)
`rst_n`         in    1     synchronous reset, active low
`tap_valid`     in    1     a beat is present
`tap_pkt`       in    1     the beat is a packet, not pixels
`tap_last`      in    1     the pixel beat is position 245 of its line
`tap_data`      in    136   pixel lanes or packet fields
`res_valid`     out   1     a result word is present
`res_pkt`       out   1     the word is a statistics or status word
`res_last`      out   1     last word of a packet, or last result of a line
`res_data`      out   40    result lanes or packet word
`scan_en`       in    1     scan shift enable, 0 in functional mode
`scan_in`       in    8     scan chain inputs
`scan_out`      out   8     scan chain outputs
=============== ===== ===== ==================================================

There is no backpressure on either stream. A beat with `tap_valid` low
carries nothing, and its other tap fields are ignored.

2.1 Pixel beat
--------------

A pixel beat (`tap_valid` = 1, `tap_pkt` = 0) carries one pixel of each of the
eight taps. Lane k belongs to tap k and is routed to tile k.

=================== ============================================================
Bits                Field
=================== ============================================================
`17k+7 .. 17k`      reference pixel p of tap k, unsigned, 8 bits
`17k+16 .. 17k+8`   difference d of tap k, two's complement, 9 bits
=================== ============================================================

The difference in the beat of pixel (y, x) belongs to the window centre
(y-3, x-3). It is aligned upstream, so that no delay is applied inside.

2.2 Result word
---------------

A pixel result (`res_valid` = 1, `res_pkt` = 0) carries the outcome of one
window in each lane.

=============== ================================================================
Bits            Field
=============== ================================================================
`5k+3 .. 5k`    segment number of lane k
`5k+4`          flag of lane k
=============== ================================================================

`res_last` is 1 on the result of the window completed at position 245, which is
the last result of a line.

3. Pixel stream
===============

3.1 Lines and swaths
--------------------

Pixel beats are accepted only while a swath is open (section 5). The top keeps
the position x (0 to 245), the line y (0 to 65,535) and the row-buffer rotation
w (0 to 6) of the next accepted pixel beat. `SWATH_START` sets all three to 0.
Each accepted pixel beat increments x, and the beat at x = 245 sets x to 0,
increments y (saturating at 65,535) and advances w modulo 7. `tap_last` is
only checked: a beat whose `tap_last` does not equal (x = 245) increments the
framing counter, and the position advances as if it did.

A window completes at pixel (y, x) when y >= 6 and x >= 6. Every line from the
seventh gives 240 results, and the first six lines of a swath give none. A
pixel beat that completes no window gives no result word.

Packets may arrive between any two pixel beats, also inside a line. They do
not advance the position, and a gap in the pixel beats changes no result.

3.2 Latency and throughput
--------------------------

The result of the window completed by a pixel beat at the tap pins in cycle n
is at the result pins in cycle n + `LATENCY`, with no stall, so a beat every
cycle gives a result word every cycle after the first six lines and positions.
Results leave in the order of their beats. The sustained rate is one pixel
beat, eight pixels, per cycle.

3.3 Window arithmetic
---------------------

All arithmetic is on integers, truncating, and saturating at field width where
stated. For each window the tile forms the figures below from the 49 reference
pixels p of rows y-6 to y and columns x-6 to x. Each pixel is quantized to 16
gray levels as q = p >> 4.

=========== ======= ============================================================
Figure      Bits    Definition
=========== ======= ============================================================
S1          14      sum of p over the window
S2          22      sum of p squared over the window
V           28      49 x S2 - S1 x S1, never negative
C           15      sum of e squared over the 84 pairs
H           15      sum of floor(256 / (1 + e squared)) over the 84 pairs
=========== ======= ============================================================

The 84 pairs are the 42 vertical pairs (rows r and r+1 of one column) and the
42 horizontal pairs (columns c and c+1 of one row) inside the window, and e is
the absolute difference of the pair's two q values. No pair joins the last
position of one line to the first of the next.

The feature code is 10 bits, {v, c, h}:

=========== ======= ============================================================
Field       Bits    Value
=========== ======= ============================================================
v           9 .. 6  count of the 15 `VAR_EDGE` registers whose value is at most V
c           5 .. 3  count of the 7 `CON_EDGE` registers whose value is at most C
h           2 .. 0  count of the 7 `HOM_EDGE` registers whose value is at most H
=========== ======= ============================================================

The order of the edges within each group does not matter.

3.4 Segment table and test
--------------------------

Each tile has its own segment table of 1,024 four-bit entries, stored as 64
rows of 64 bits. Entry `code` is row code[9:4], bits 4n+3 .. 4n with n =
code[3:0]. The entry gives the segment number s of the window.

A segment number of `SEGMENTS` or more is unclassified: the flag is 0, the
segment number is reported as read, and no statistics are updated. For a
classified segment the tile reads the segment's published mean m (10 bits,
signed) and limit L (10 bits, unsigned), and

    flag = | d - m | > L

where d is the window's difference and the subtraction is exact. It then adds
the pixel to the segment's accumulators:

=========== ======= =========== ================================================
Field       Bits    Signed      Update
=========== ======= =========== ================================================
count       24      no          count + 1, saturating at 2^24 - 1
sum         33      yes         sum + d, saturating at both ends
sumsq       40      no          sumsq + d x d, saturating at 2^40 - 1
=========== ======= =========== ================================================

Consecutive pixels of one segment each see the accumulators left by the one
before, in every cycle, so back-to-back updates of one segment count exactly
as separate ones. A swath of at most 65,535 lines never saturates count or sum.

4. Packets
==========

4.1 Packet beat
---------------

A packet (`tap_valid` = 1, `tap_pkt` = 1) is one beat with the fields below.
`tap_last` is ignored.

=============== ================================================================
Bits            Field
=============== ================================================================
135 .. 128      opcode
127 .. 120      tile mask, bit k selects tile k
119 .. 112      address
111 .. 64       unused, ignored
63 .. 0         payload
=============== ================================================================

The opcodes are listed below. Any other opcode is refused.

======= =============== ========================================================
Opcode  Name            Action
======= =============== ========================================================
0x01    `CFG_WRITE`     write payload[31:0] to one configuration register
0x02    `TABLE_WRITE`   write payload[63:0] to row address[5:0] of the masked tables
0x03    `SWATH_START`   clear x, y and w, and open a swath
0x04    `SWATH_END`     close the swath and start the turnaround
0x05    `STATUS`        request one status word
======= =============== ========================================================

`SWATH_START`, `SWATH_END` and `STATUS` ignore the mask, address and payload.
A `CFG_WRITE` to an address below 0x80 writes that register in every tile of
the mask. A write to 0x80 or above writes a top register, and the mask is
ignored. A write to an address that holds no register is accepted and has no
effect. A `TABLE_WRITE` ignores address bits 7 and 6.

4.2 Configuration registers
---------------------------

The tile registers are listed below. A register narrower than 32 bits takes the
low bits of the payload. Every edge resets to all ones, so that a tile left
unconfigured gives code 0.

=============== =============== ======= ========================================
Address         Name            Bits    Reset
=============== =============== ======= ========================================
0x00 .. 0x0E    `VAR_EDGE[i]`   28      0xFFFFFFF
0x10 .. 0x16    `CON_EDGE[i]`   15      0x7FFF
0x18 .. 0x1E    `HOM_EDGE[i]`   15      0x7FFF
=============== =============== ======= ========================================

The top registers are listed below.

=============== =============== ======= ========================================
Address         Name            Bits    Reset
=============== =============== ======= ========================================
0x80            `LIMIT_SCALE`   8       48 (three sigma, in sixteenths)
0x81            `LIMIT_FLOOR`   10      8
=============== =============== ======= ========================================

No register can be read back.

5. Swath state and packet acceptance
====================================

The top is in one of four states. A packet or pixel beat that its state refuses
is dropped, with no effect but the count shown.

=========== ========================================================================
State       Entered
=========== ========================================================================
IDLE        after reset, and when the turnaround ends
OPEN        when a `SWATH_START` is accepted
DRAIN       when a `SWATH_END` is accepted, until the drain ends (below)
BUSY        after DRAIN, until the last statistics word has left
=========== ========================================================================

The table below gives the outcome of each beat in each state.

=============== =========== =========== =========== ===========
Beat            IDLE        OPEN        DRAIN       BUSY
=============== =========== =========== =========== ===========
pixel           overrun     accepted    overrun     overrun
`CFG_WRITE`     accepted    drop        drop        accepted
`TABLE_WRITE`   accepted    drop        drop        accepted
`SWATH_START`   accepted    drop        drop        drop
`SWATH_END`     drop        accepted    drop        drop
`STATUS`        accepted    accepted    accepted    accepted
other opcode    drop        drop        drop        drop
=============== =========== =========== =========== ===========

The state that judges a beat is the one in the cycle in which the beat is at
the tap pins. A `SWATH_END` at the tap pins in cycle n sets DRAIN from cycle
n+1 to cycle n+19 and BUSY from cycle n+20. BUSY lasts up to and including the
cycle in which the statistics packet's last word is at the result pins, and a
beat in the cycle after it sees IDLE. A configuration or table packet is
therefore refused in cycles n+1 to n+19 and accepted from cycle n+20
(`DRAIN` = `LATENCY` + 3). By then the last pixel
of the swath has read its table entry, its edges, and its mean and limit, and
written its update, so no pixel ever sees a table or an edge that changed after
it entered. A `SWATH_START` that arrives before the turnaround has ended is
refused, and so are the pixel beats and the `SWATH_END` that follow it, because
no swath is open. A swath is therefore either taken whole or refused whole.

The three counters (drop, framing and overrun) are 10 bits, saturate at 1,023
and are cleared only by reset.

6. Result stream
================

6.1 Words and order
-------------------

The result stream carries pixel results, statistics packets and status words.
A pixel result leaves exactly `LATENCY` cycles after its beat and is never
delayed. A packet word leaves only in a cycle without a pixel result, and the
words of two packets never interleave: a status word requested while a
statistics packet is under way leaves after the packet's last word. Either
packet may go first when a status request and the start of a statistics packet
meet. While a status word waits, further `STATUS` requests are merged into it,
so at most one status word is pending. `res_valid` may be low between the words
of a statistics packet.

`res_valid` is low in every cycle without a word, and `res_pkt`, `res_last`
and `res_data` are then 0.

6.2 Status word
---------------

A status word is a packet of one word, with `res_pkt` = 1 and `res_last` = 1.
For a `STATUS` beat at the tap pins in cycle n that finds no status word
pending, the word carries the counters as they stand after every beat before
cycle n, and leaves in the first cycle from n+2 on that carries no pixel result
and lies outside a statistics packet. A `STATUS` beat that finds a word pending
changes nothing. A word is pending up to the cycle before the one in which it is
at the result pins, so a `STATUS` beat in that cycle gets a word of its own.

=============== ================================================================
Bits            Field
=============== ================================================================
39 .. 36        0x2, status
35 .. 30        0
29 .. 20        drop counter
19 .. 10        framing counter
9 .. 0          overrun counter
=============== ================================================================

6.3 Statistics packet
---------------------

After `SWATH_END` and the drain, the statistics engine reads and clears entry s
of all eight tiles' segment files, for s = 0 to `SEGMENTS` - 1, adds them up
and computes the new mean and limit of segment s:

=============== ================================================================
Figure          Computation
=============== ================================================================
N               count summed over the tiles, 28 bits
S               sum summed over the tiles, 36 bits signed
Q               sumsq summed over the tiles, 43 bits
mean            trunc(S / N), rounding toward zero
R               Q - 2 x mean x S + N x mean x mean, taken as 0 if negative
var             floor(R / N), saturating at 2^20 - 1
sigma           floor(sqrt(var)), 10 bits
limit           min(1023, max(`LIMIT_FLOOR`, (`LIMIT_SCALE` x sigma) >> 4))
=============== ================================================================

R is the sum of (d - mean) squared over the segment's pixels, so var carries no
error from the truncated mean beyond its own truncation. A segment with N = 0
gets mean 0 and limit 1023. The engine takes `LIMIT_SCALE` and `LIMIT_FLOOR`
when it starts, so a write during a turnaround takes effect at the next one.

The engine publishes mean and limit into entry s of all eight tiles and emits
the statistics packet: a header and four words for each segment, in segment
order, with `res_pkt` = 1 and `res_last` = 1 on the last word only.

=============== =========== ====================================================
Word            Bits        Field
=============== =========== ====================================================
header          39 .. 36    0x1, statistics
                35 .. 24    `SEGMENTS`
                23 .. 16    0
                15 .. 0     lines of the swath (y at `SWATH_END`)
segment, 0      39 .. 36    segment number s
                35 .. 28    0
                27 .. 0     N
segment, 1      39 .. 36    0
                35 .. 0     S
segment, 2      39 .. 0     Q[39:0]
segment, 3      39 .. 23    0
                22 .. 20    Q[42:40]
                19 .. 10    limit
                9 .. 0      mean, two's complement
=============== =========== ====================================================

The engine is idle again no later than `TURNAROUND_MAX` cycles after the
`SWATH_END` beat, whatever the data. For a `SWATH_END` beat in cycle n, the
last statistics word of this design is at the result pins in cycle n + 1,365.
The header is at the result pins in cycle n + 21, and a status word whose first
free cycle (section 6.2) is that cycle meets the start of the packet (section
6.1). Pixel beats during the turnaround are refused and counted as overrun.

7. Reset
========

There is one clock domain and one reset. `rst_n` must be low for at least
`RESET_MIN` consecutive cycles. The top registers it once, and each tile once
more, both on the free-running clock, so that every register, gated ones too,
sees the reset within four edges of the pin.

A reset aborts all traffic in flight. With `rst_n` low in cycles r to u - 1,
the tap port ignores the beats of cycles r to u, which change no counter, and
accepts beats from cycle u + 1. A word due at the result pins in cycle r
leaves, and `res_valid` is low from cycle r + 1 until the first result or
packet of the new traffic. A reset of the minimum length, at any time and from any state, leaves:

=================================== ============================================
Item                                Value after reset
=================================== ============================================
swath state                         IDLE
x, y, w                             0
drop, framing, overrun counters     0
pending status request              none
tile configuration registers        reset values of section 4.2
`LIMIT_SCALE`, `LIMIT_FLOOR`        48, 8
every segment entry                 count, sum, sumsq 0, mean 0, limit 1023
=================================== ============================================

Row buffers and segment tables are not reset. A reset leaves every table row as
the last accepted `TABLE_WRITE` set it, so the tables are loaded after power-up
and after a scan test. Row buffers are never read for a window before they have been
written in the same swath.

8. Tile ports
=============

8.1 Port list
-------------

The tile `txc_tile` is hardened once and placed eight times. Its inputs are
registered at the pin edge and its outputs leave from registers. The ports are
listed by interface below.

=================== ===== ===== =================================================
Port                Dir   Width Meaning
=================== ===== ===== =================================================
`clk`               in    1     clock, free-running; the tile gates its own tree
`rst_n`             in    1     synchronous reset, active low, from the top
`col_valid`         in    1     a column is present
`col_win`           in    1     the column completes a window
`col_pix`           in    56    rows y (bits 7..0) to y-6 (bits 55..48)
`col_diff`          in    9     difference for the window centre
`code_valid`        out   1     feature code is present
`code_value`        out   10    feature code
`seg_value`         in    4     segment number, two cycles after the code
`flag_valid`        out   1     a result is present
`flag_value`        out   1     flag
`flag_seg`          out   4     segment number
`cfg_valid`         in    1     configuration write
`cfg_addr`          in    8     register address, below 0x80
`cfg_data`          in    32    register value
`stat_valid`        in    1     statistics access
`stat_write`        in    1     1 publishes, 0 reads and clears
`stat_addr`         in    4     segment
`stat_wdata`        in    20    limit (bits 19..10) and mean (bits 9..0)
`stat_rdata`        out   97    sumsq (96..57), sum (56..24), count (23..0)
`scan_en`           in    1     scan shift enable
`scan_in`           in    4     scan chain inputs
`scan_out`          out   4     scan chain outputs
=================== ===== ===== =================================================

8.2 Timing at the tile pins
---------------------------

The table gives, for a column at the tile pins in cycle t, the cycle in which
each related port is driven or sampled. The top's pipeline places the column at
the pins in cycle 3 after the tap beat, so the flag is at the tile pins in
cycle 16 and the result word at the top pins in cycle 17.

=================== =========== ================================================
Port group          Cycle       Note
=================== =========== ================================================
`col_*`             t           captured at edge t+1
`code_*`            t+8         only for a column with `col_win` = 1
`seg_value`         t+10        the top returns the entry for that code
`flag_*`            t+13        only for a column with `col_win` = 1
=================== =========== ================================================

`code_valid` and `flag_valid` are high only for a column with `col_valid` and
`col_win` both 1. `flag_seg` is the segment number as read, also when it is
unclassified.

A statistics access at the tile pins in cycle t is captured at edge t+1. A read
(`stat_write` = 0) returns entry `stat_addr` on `stat_rdata` in cycle t+2 and
clears its count, sum and sumsq at edge t+2. A publish (`stat_write` = 1)
writes mean and limit at edge t+2 and leaves the accumulators alone.
`stat_rdata` holds its value until the next read. A configuration write at the
pins in cycle t takes effect at edge t+2.

8.3 Segment file collisions
---------------------------

The segment file has three read ports (R0 update read, R1 mean and limit for the
test, R2 statistics read) and two write ports (W0 update, W1 clear and publish).
The outcomes where two of them meet on one entry are given below.

=============================== ================================================
Meeting                         Outcome
=============================== ================================================
W0 and a clear at one edge      the clear wins, and the update is lost
W0 and a publish at one edge    both are kept, since they write other fields
R2 and W0 in one cycle          R2 returns the entry before the update
R0 and W0 of the pixel before   R0 returns the updated entry (section 3.4)
R1 and W1 in one cycle          R1 returns the mean and limit before the publish
=============================== ================================================

None of these arises in normal operation, because statistics accesses start
only after the drain, when no pixel is in flight.

8.4 Segment table port
----------------------

The table of tile k is a 1R1W 64x64 macro at the top. The read address is the
registered `code_value`[9:4] with read enable `code_valid`. The read word and
the registered nibble index `code_value`[3:0] pass through a 16-way select
into the top's segment register, which drives `seg_value`. A `TABLE_WRITE`
writes a whole row, and happens only in IDLE or BUSY, so a read and a write of
one row never meet in one cycle. If they did, the read word would be undefined.

9. Scan
=======

`scan_en` = 1 selects shift, timed at 100 MHz; the functional mode has `scan_en` = 0.
Each tile has four chains. Top chain k passes through a share of the top's own
flops and then tile k's chains 0 to 3, with a lockup latch at each join between
clock trees. Scan is stitched after placement, so in the RTL `scan_out` is tied
low and `scan_in` is unread.

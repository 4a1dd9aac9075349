.. ----------------------------------------------------------------------
.. r16_spares.rst: spare bases and the change in metal, development
.. ----------------------------------------------------------------------

=================================================
R16: spare cells and the status change in metal
=================================================

1. Runs
=======

R16 is the development of release 1.3 in the working tree, at 8 threads, from
the grade's sources with the spare stage, and the change on its routed top.
Each layout below was judged from the flow's reports and the spare check
before the next; the last of them is the release layout, which R18 rebuilt
bit for bit from a clean clone.

.. image:: img/top_spares_r18.png
   :width: 480

2. Where the spares go
======================

The first runs placed the spares after the scan stitch, before detailed
placement, with clusters at the centre of each bin's cells after global
placement.

- A: the spare flops joined the tree as sinks. The tree builder then placed
  the top's root buffer 75 um from the clock pin, in the band: 102 ps of slew
  at its input at SS, and the tap registers clocked 63 ps ahead of the mean,
  whose port hold cells left a tap path at -30.7 ps. A memory's register
  lag buffer also left its gate on a net of its own, and the tree stage
  stopped ("the tree of _03597_ reaches no register"): the stage now finds
  each memory's tree again from the net it was taken from, which changes
  nothing where no lag buffer sits at a gate (releases 1.0 to 1.2). The
  spares now come after the tree, which is built for the design's own
  registers alone.
- B: behind the tree, a spare flop on the leaf of its nearest register
  stretched that leaf: 97.5 ps at its clock pin at SS, with several spare
  flops on one leaf. One spare flop to a clock net, and at the top tree
  buffers' nets count too.
- C: the review found the spare flops outside the scan chains, so a change
  that took one lost full scan (SR13-4). Each spare flop now joins the chain
  behind its nearest flop, and the tile's scan check passes with 4 chains
  and the top's with 8.
- D: seven port repeaters along the top's south edge, added by detailed
  placement's repair, lay 83 um from any spare, and a repeater that repair
  moved 61 um into the north strip lay 46 to 58 um away. The top's spare
  stage now follows repair, and a cell beyond the distance less 4 um from
  every cluster centre gets a cluster of its own in its bin.

The spare check of the release layouts reads::

  tile: 26 clusters, 338 spares, worst distance 16.5 um (xor2) against 20 um   SPARES PASS
  top:  48 clusters, 480 spares, worst distance 29.8 um (oai21) against 36 um  SPARES PASS

3. The change
=============

- E: the first mapping named two gates of the synthesized top by their
  instance names, and a new tile view changed the top's synthesis, so the
  names pointed at other gates. Synthesis now keeps `status_sent` by name,
  and layout neither buffers nor remaps it, and the mapping names only
  registers and that net.
- F: the load enable was taken at the input of `status_fresh`, behind a
  hold cell (HB1xp67) that the port hold margin put there: 221.8 ps of slew
  and -199.8 ps at the far state flop. It is taken ahead of the hold cells.
  A state flop 63.7 um from the decoder, the only free one on the
  free-running clock, still left -76.9 ps, so the top's spare flops take
  the free-running clock, on which the decoder's registers run.
- G: with the port hold cells that global routing adds after its setup
  repair, `rst_n` to the decoder's registers read -1.2 ps at SS in the
  flow's timing. Setup is repaired once more around those cells, with the
  cells held: +24.2 ps.

The change's stage reports::

  gates_mapped         13
  nets_touched         32
  cells_changed        0
  router_markers       0

and the sign-off's frozen check of the release layout read 42 rerouted
nets, with no cell added, removed, moved or resized.

The bench's `status_state` run requests a status word in each state, in the
first and last cycle of DRAIN and of BUSY, in the cycle in which the previous
word is at the result pins, while a word is pending, and around a reset, and
checks each word against the model and against a state worked out by hand
from the specification's cycle rules (6,447 cycles, under a second). With the
fault case tests/cases/status_state_wrong.patch, which swaps DRAIN and BUSY
in the model, the bench fails (9 of 14 items, `status_state` at cycle 1622),
and so do five copies of the patched RTL with a planted fault: a pending
request that reloads the state, a load one cycle late, the two state bits
swapped in the word, and BUSY or IDLE given one cycle early at the ends of
DRAIN and BUSY. Every other bench run passes on the patched RTL at 909 ps.

4. Figures
==========

The table gives the flow's figures of the release layouts (extracted, setup
at SS, hold at FF, clock pins at every corner), which R18 rebuilt bit for
bit. They include the two fixes that the first release run (R17) called for:
a clock buffer of its own for each top spare flop far from every clock net,
and the change's synthesis from the 1.3 sources.

=============================== ============== ============== ==============
Item                            tile base      top base       changed top
=============================== ============== ============== ==============
worst setup, SS                 +33.2 ps       -3.1 ps        -3.7 ps
worst hold, FF                  +4.9 ps        +8.8 ps        +8.8 ps
worst clock pin slew, SS        57.5 ps        76.2 ps        76.2 ps
worst clock pin slew, TT        40.2 ps        59.8 ps        59.8 ps
cells (without taps and fill)   18,984         17,326         17,326
cell area                       2,979.7 um2    2,324.1 um2    2,324.1 um2
=============================== ============== ============== ==============

The top's worst setup path in the flow's timing is tile 3's scan output,
whose port delay the layout tool counts from the reference register's early
clock edge (plan section 9.1); the sign-off times it at +33.1 ps (R18).
The top's worst clock pins are the inputs of the spare flops' own clock
buffers, and the worst register clock pin is 71.1 ps at SS and 50.2 ps or
less at TT (plan section 10.4).

Not checked in R16: the whole sign-off of the release layouts, which R18
ran.

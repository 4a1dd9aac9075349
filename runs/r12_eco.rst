.. ----------------------------------------------------------------------
.. r12_eco.rst: memory clock gates added to the routed 1.0 top
.. ----------------------------------------------------------------------

====================================================
R12: memory clock gates as a change on the 1.0 top
====================================================

1. Runs
=======

Release 1.0 clocks the eight segment tables at every edge, and their Liberty
gives each clock pin 1.345 pJ a transition whether the table is accessed or
not. Release 1.1 gates every memory clock pin with its memory's own access
enable (plan section 5.5). The runs below were made in a working checkout
whose build folder started empty on this machine, at 8 threads unless named:

- `make tile-final tile-views` and `make top-final` rebuilt both 1.0 levels
  from RTL to GDS (35 minutes). The flow's final report of the rebuilt top
  read setup +60.4 ps at SS and hold +8.0 ps at FF.
- `make top-eco-final` patched a copy of rtl/ with eco/, synthesized the
  patched top, and ran the two change stages on the routed 1.0 top, then
  extraction, reports, picture and GDS (under two minutes).
- `signoff run signoff/txc_tile.toml` (SIGNOFF PASS, 28 checks) and `signoff
  run signoff/txc_top_eco.toml` (37 minutes), then the own checks on the
  changed top.

.. image:: img/top_route_r12.png

2. Change
=========

The change stages are flow/eco_gates.tcl and flow/eco_hold.tcl.
flow/eco_changes.py lists the cells that the patched synthesis adds to the
1.0 synthesis (23 gates), with the pins that each takes over and the old
cells that share its input nets. The gate stage locks every 1.0 cell, feeds
each gate from the input of its memory's clock buffer, puts the row buffer
and table read gates ahead of that buffer and lets the table write gate, an
ICGx8DC, drive `wclk` itself, and routes the 84 nets that changed.

The first try put every gate, as synthesized (ICGx2), between the buffer and
the memory pin. The pins' edges then had a slew of 103 to 111 ps at TT
against the 60 ps limit, and the gate's delay with the pin's load left 237
memory inputs under the 15 ps hold margin at FF. With the gates fed ahead of
the buffers, the hold stage found 18 inputs under the margin, and one
HB1xp67 delay cell in front of each brought them all over it in one round.

The stages' summaries were::

  cells_added          23
  gates_added          23
  nets_touched         84
  router_markers       0
  hold round 0: 18 memory inputs under 15 ps
  hold round 1: 0 memory inputs under 15 ps
  hold_cells_added     18
  nets_touched         34
  router_markers       0

The sign-off's comparison with the 1.0 layout read::

  PASS  frozen: pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes
  PASS  goals   cells_added 41 (at most 63), cells_moved 0 (at most 0),
                cells_removed 0 (at most 0), nets_rerouted 129 (at most 150)

3. Results
==========

The table compares the rebuilt 1.0 top with the changed top. Timing is from
the flow's final reports with extracted wires, power from the idle check at
TT, and the memory clock edges from `make check-macro-clocks`.

=================================== ======================= =======================
Figure                              1.0 (rebuilt)           1.1 (R12)
=================================== ======================= =======================
setup at SS, functional             +60.4 ps                +62.6 ps
hold at FF, functional              +8.0 ps                 +7.8 ps
clock pin slew at TT, worst         46.7 ps                 43.9 ps
sign-off setup and hold             +75.1 ps, +10.2 ps      +75.1 ps, +7.5 ps
memory clock pins with idle edges   16 of 23, 10,001 each   0 of 23
workload, standard cells            56.95 mW                56.80 mW
workload, memories                  58.01 mW                21.11 mW
workload, total (sign-off)          159.4 mW                122.3 mW
idle, standard cells                4.18 mW (7.34%)         3.98 mW (7.00%)
idle, memories                      44.97 mW                1.93 mW
idle total against workload total   42.76%                  7.58% (estimate)
static drop, VDD                    0.92%                   0.52%
top cells (routed, no fill or tap)  16,470                  16,511
=================================== ======================= =======================

The 1.0 column's power comes from the idle check on the 1.0 top's activity,
its sign-off figures from R10 and R11. The memories' figures come from
their typical-only Liberty, so the totals are estimates.

The memory clocks arrive later by the gates' delay. At SS the row buffers'
edges moved 10 to 21 ps later, the table read clocks 9 to 29 ps, and the
table write clocks between 8 ps earlier and 5 ps later. The worst setup
slack of the table read data into the top went from 466.2 to 437.4 ps, and
of the row buffer data into the feeder from 212.0 to 194.7 ps. The enables
reach the gates with at least 442 ps of setup slack at SS.

4. Sign-off
===========

The top's report gave these lines::

  FAIL  mutants      1 of 2 items passed, 1637 s
          fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
          note: survivors were not tried for equivalence: yosys exited with -9
          note: survivors were not tried for differences that no output uses: yosys exited with -9
  FAIL  frozen       4 of 5 items passed, 225 s
          fail listed: 2 frozen.except names that match no change: *_gate.u_icg, memory_hold*
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for txc_top-eco: run once with --record, and commit it
  SIGNOFF FAIL txc_top-eco (not signed off): 28 passed; failed: mutants, frozen, record

The frozen check compares placement by start cells, so new cells need no
exception: the except list was removed. The record needs a run with
`--record`, which the release run makes. The mutant check's draw on the
patched RTL left the same seven survivors as the 1.0 draw (90, 92, 94, 97,
105, 107 and 108, none in the new gates), and its proof was killed for
memory as on the 1.0 top. That miss stands in signoff/pending as a 'tool:'
row of the change's configuration, like the 1.0 top's.

5. Own checks
=============

On the changed top: scan shift through the 8 top and 4 tile chains passed
(the gates are not in any chain), four-state reset of RTL and netlists
passed, the floorplan check passed (1,724 scan enable pins reached, 23 of
them the new gates), SLVT was 3.9% of the top's cells, the load-enable check
passed on the patched RTL, and the macro clock check passed with no edge on
any of the 23 memory clock pins. The same check on the 1.0 top failed with
10,001 edges on each of the 16 table pins. The gate check of eco/ was seen
to fail with a row buffer or table write enable forced high, a gate removed
and a gate added, in copies of the patched RTL that were not kept.

The change stages ran again at 4 threads after the delay cells were renamed
to the flow's hold cell prefix; they gave the same 18 cells. The flat timing
figures are given in the release record.

.. ----------------------------------------------------------------------
.. design_review.rst: findings of the plan reviews and their tests
.. ----------------------------------------------------------------------

=====================
Design review record
=====================

1. Findings
===========

The plan was reviewed against the requirements alone, by working concrete cases
through it. Each finding below was fixed in the plan or the specification
before the RTL was written, except DR-14 and DR-15, which came from the
sign-off runs after the RTL freeze and changed the plan's clocking section and
the top's clock tree, not the RTL. A finding is closed when the test or run
named in its row exists and passes. Bench runs are named by their `+test`
argument.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - A table or edge write right after `SWATH_END` reaches the tables and tiles while the swath's last pixels still use them.
     - serious
     - Configuration and table packets are refused, and counted, during a drain wait of `LATENCY` + 3 cycles after `SWATH_END`.
     - bench `packets`
     - closed
   * - DR-2
     - Horizontal sums over seven column pairs add a pair that joins the end of one line to the start of the next.
     - serious
     - Horizontal contrast and homogeneity add the six newest pair terms only.
     - bench `boundaries`
     - closed
   * - DR-3
     - The feeder's gate, enabled from the registered tap valid, opens one edge late, so a `SWATH_START` after a long idle loses its clear.
     - serious
     - Each enable register loads the port valid in the same edge as the input register.
     - bench `boundaries`
     - closed
   * - DR-4
     - A tile whose gate is closed never sees a reset, and keeps old means, limits and counts.
     - serious
     - Reset registers run on the free-running clock, and the tile's enable register takes the reset term.
     - bench `reset`, four-state reset simulation
     - closed
   * - DR-5
     - `LIMIT_SCALE` written during a turnaround applies to part of the segments.
     - minor
     - The engine copies `LIMIT_SCALE` and `LIMIT_FLOOR` when it starts.
     - bench `statistics`
     - closed
   * - DR-6
     - A packet inside a line leaves a cycle without a column, which shifts the window if terms move every clock.
     - minor
     - Column terms advance only on a valid column.
     - bench `boundaries`
     - closed
   * - DR-7
     - Lines 0 to 5 read row buffers that hold the previous swath, and update the statistics.
     - minor
     - `col_win` travels with the column and alone enables the flag and the update.
     - bench `workload`
     - closed
   * - DR-8
     - A gated result register leaves `res_valid` set after the last result.
     - minor
     - The output valid bits run ungated.
     - assertion in every bench run
     - closed
   * - DR-9
     - Macro power counts twice in the static drop.
     - minor
     - The top's grid is sized for about 108 mW of macro power.
     - top `ir` check, run R7 (1.53% with the tiles' and macros' power)
     - closed
   * - DR-10
     - Taps cannot cross the lower tiles on M6, and the upper row's mirrored M6 pins miss a grid laid for the lower row.
     - minor
     - Taps, clock, reset and scan use the lower middle channel, and the M8 pitch lands on both rows' pins.
     - top floorplan check, `grid` and `ir` checks, run R7
     - closed
   * - DR-11
     - Tables and row buffers in three strips need 98 um of band height against about 78 um.
     - minor
     - Tables k and k+4 stack at tile k's pin edge, with row buffers in facing pairs between them.
     - top floorplan and `macros` check, run R7
     - closed
   * - DR-12
     - The update loop takes about 880 ps with setup and derate, not 700 ps.
     - minor
     - The budget is restated, and SLVT stays available on the loop.
     - tile placed timing, run R2
     - closed
   * - DR-13
     - Nearly every macro input needs a hold buffer at FF.
     - minor
     - `wmask_in` is tied high, and about 1,100 hold cells are budgeted at the top.
     - top hold at FF after the clock tree, run R6 (941 hold cells, +6.9 ps)
     - closed
   * - DR-14
     - Mutants that only hold a clock gate or a load enable open (90, 105, 107 and 109 of the top's control draw, 5 and 17 of its all-modules draw) change no port, so no bench run catches them and the gating that the idle limit rests on goes untested.
     - minor
     - Plan sections 5.2 and 5.3 give the edges that each gate passes and the edges at which the window registers load, from the beats and packets at the pins.
     - top extra bench (gate check, catches 5, 17 and 109 on the flattened netlist, run R9), `make check-load-enables` (catches 90, 105 and 107 on the RTL)
     - closed
   * - DR-15
     - Flat across both levels, `rst_n` reaches the decoder's position register with +2.8 ps of setup slack (run R8), because the top's registers see the clock 24 to 30 ps before the tiles' registers while the port budgets count from the mean over both.
     - minor
     - One buffer at the root of each subtree of top registers puts them level with the tiles' registers.
     - flat timing, run R9 (worst setup +43.3 ps inside a tile, `rst_n` paths +99.4 ps, hold +7.2 ps)
     - closed
   * - SR-1
     - The variance msq - mean^2 from a truncated mean inflates the limit, so 900 differences of 41 and 100 of 40 give sigma 8 instead of 0, and a later difference of 60 is not flagged.
     - serious
     - The engine computes floor(R / N) with R = Q - 2 x mean x S + N x mean^2, which is exact up to its own truncation.
     - bench `statistics`
     - closed
   * - SR-2
     - A `SWATH_START` during a turnaround opens a swath whose first pixels are dropped as overrun, misaligning every line.
     - serious
     - A `SWATH_START` is accepted only in IDLE, and the refused swath's pixels and `SWATH_END` are refused too.
     - bench `statistics`
     - closed
   * - SR-3
     - A status word can fall between the words of a statistics packet.
     - minor
     - Packets never interleave, and a status word waits for the statistics packet's last word.
     - bench `statistics`
     - closed

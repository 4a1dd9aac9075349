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

2. Release 1.1 review
=====================

The memory clock gates of plan section 5.5 change the clocking, so the plan's
change was reviewed against the requirements, the interface specification and
the plan alone. The review worked a `TABLE_WRITE` in the last cycle of a
turnaround, a lookup in the first beat after a long idle, a reset in mid-swath
and in mid-packet, shift mode and the first capture after it, and a statistics
read in the turnaround through the change. Those cases work, and its findings
are listed below with the correction of the top's mutant row.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - ER-1
     - The first draft of plan section 5.5 gave the read data into the top a gain of 87 ps (212 to 299 ps) while every memory clock gets later, which cannot be.
     - serious
     - The draft paired figures of different paths. Measured again by path kind from the extracted change (run R12): table read data 466.2 to 437.4 ps, row buffer data 212.0 to 194.7 ps, both later by the gates' delay.
     - run R12 timing at the memory pins; top `slack` of the change's sign-off
     - closed
   * - ER-2
     - A `TABLE_WRITE` accepted in BUSY writes a table inside the turnaround, against the draft's "no turnaround activity writes a memory".
     - minor
     - Section 5.5 names that write as the turnaround's only memory access, covered by the write gate's own row.
     - extra bench gate check, runs `packets` and `random`
     - closed
   * - ER-3
     - The write gate's edge (3) was not tied to sections 2.1 and 5.2: under 5.2's convention an enable loaded at edge 1 passes edge 2.
     - minor
     - Section 5.5 gives the table write register's load edge (2) and the write edge (3) once.
     - extra bench gate check, run `packets`
     - closed
   * - ER-4
     - The read enable's budget was argued from the top's 600 ps share, but a gate clocked 270 ps before the mean leaves the top 330 ps less the gate's setup.
     - minor
     - Section 5.5 states the 330 ps share, the measured enable slack at every gate and the write gates' slack.
     - run R12 timing at the gates
     - closed
   * - ER-5
     - "1.345 pJ for each edge" read as rising edges gives 21.5 mW for the sixteen table pins, not 43 mW.
     - minor
     - Section 5.5 gives 1.345 pJ a transition, 2.69 pJ a cycle.
     - idle power check of the change
     - closed
   * - ER-6
     - The idle total of standard cells and memories is a different figure from the specification's standard-cell ratio, and the 23 gates are standard cells clocked at every idle edge.
     - minor
     - The standard-cell ratio stays the limit and counts the gates. The total is the change's own target, marked as an estimate.
     - `make check-idle-power` on the change
     - closed
   * - ER-7
     - The memory gates are unspecified from a reset until 16 edges after it, so the first accesses after a reset (a `TABLE_WRITE` written at edge e + 3, a row buffer write at e + 4) are not checked edge by edge.
     - minor
     - None in this release. The row buffer and write gates could be specified through reset, since their enables load from the decoder's ungated registers, but the read gates depend on how far a window in a tile's pipeline gets before the reset arrives. The bench's `reset` run checks the data of accesses after each reset.
     - bench `reset` (data only)
     - open
   * - ER-8
     - Section 5.2 said that every gate is held open in reset and loads its enable with the input register, which the memory gates do not, used other names for the packets than the interface specification, and the probe bound to one gate cell would miss the write gates of another size.
     - minor
     - Those sentences of section 5.2 are limited to the 1.0 gates, the specification's packet names are used, and the probe is bound to every gate cell of the kit and counts the gates.
     - extra bench gate check of the change's sign-off
     - closed
   * - MR-1
     - The top's mutant row read the failed proof of its mutant check as the command's documented outcome for an undecided mutant. The sign-off's report says instead "survivors were not tried for equivalence: yosys exited with -9" (runs R9 and R11): the proof crashes on the full-size top.
     - minor
     - The row `txc_top:mutants:control` starts with 'tool:', names the runs, and names `make check-load-enables` as the own check for 90, 105 and 107. Survivors 92, 94, 108 and 97 stay named as the ones that the bar allows for.
     - `make check-load-enables`; signoff/pending
     - closed

3. Release 1.2 review
=====================

The 1,100 MHz grade of plan section 9 changes the timing plan, so its first
draft was reviewed against the requirements, the interface specification and
the plan alone. The review worked the update loop with the same segment in
consecutive cycles, a table lookup across the boundary, a tap input and a
result output at their budgets, a scan shift path at FF with SLVT at both
ends, and the split of the tile's port budgets. The loop, the lookup, the tap
and result ports, the shift path and the split work as drafted, and its
findings are listed below. The routed grade of run R15 gave the figures that
the fixes cite.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - GR-1
     - The draft gave the read enable 8 ps of margin at the 1.1 gate places, from a top share of 322 ps, but the 442 ps of 1.1 slack at the read gates allows the tile, the wire and the gate's setup at most 258 ps together, so the same places leave at least 351 ps at 909 ps.
     - serious
     - The share had counted the capture at the mean, not at the early gate clock. Section 9.2 gives the bound, and the real reason for new gate places: the grade is placed and routed anew, so the tree must place the gates itself. The grade's read gates keep 405.4 ps (R15).
     - top `slack` of the grade's sign-off (clock gate checks); tile port budgets
     - closed
   * - GR-2
     - New gate places move the memory edges, which the draft did not give, so hold at the memory inputs and the read and row buffer data could lose what the draft scaled from 1.1.
     - minor
     - Section 9.2 gives every memory's edge at SS and FF against the registers' mean in both releases. The latest edges come no later than in 1.1, hold at the memory inputs keeps 11.2 ps (row buffers) and 14.3 ps (tables) at FF, and the read data keep 369.8 ps (tables) and 141.1 ps (row buffers) (R15).
     - top `slack` (hold at FF, both modes) of the grade's sign-off; flat timing check
     - closed
   * - GR-3
     - The input split gives the top 540 ps against its measured 540 ps, 0 ps of margin, where the draft claimed at least 7 ps for each level.
     - minor
     - The claim is corrected: the tile keeps 37 ps over its input share and the top none, because the top is timed by whole paths with the tile's views. The grade's top keeps 200.1 ps on the configuration inputs (R15).
     - tile port budgets; top `slack` of the grade's sign-off
     - closed
   * - GR-4
     - The tile's `scan_out` had no budget row, yet it is the boundary path that misses by 28 ps at 909 ps with the 1.1 layout.
     - minor
     - Section 9.1 gives the scan outputs' row: the tile keeps 279 ps (211 ps taken) and the top the 100 ps of wire that the 500 ps port delay leaves. The grade's top buffers the wire. Tile 3's scan output keeps 19.2 ps in the flow's timing (R14 run D) and 59.6 ps at sign-off (R15), because the sign-off's timer counts the port delay from the reference register's late clock arrival and the layout tool from its early arrival (section 9.1, finding RV-1).
     - tile port budgets; top `slack` (output setup) of the grade's sign-off; the flow's setup report at SS
     - closed
   * - GR-5
     - The draft aimed the clock-pin slew at TT, while the tree is to be built to its limit at the slow corner.
     - serious
     - The tree is built at SS with a 60 ps aim, and a pass after the builder upsizes any tree buffer whose loads see more at SS (section 9.7). The sign-off judges the register clock pins at TT.
     - sign-off `clocks`; the flow's clock-net slew report at SS, TT and FF
     - closed
   * - GR-6
     - SLVT on a third of a path's cells recovers 44.3 ps, short of the 48 ps miss, and the expected share was not counted.
     - minor
     - Section 9.6 gives the 36% of the worst path's cells needed at best and the measured shares: 1.9% in the tile and 6.8% at the top (R15).
     - own SLVT share check on the routed levels
     - closed
   * - GR-7
     - Static drop was not derived for the higher current.
     - minor
     - Section 9.8 gives the 1.1 drops (0.23% and 0.52%) and their scaled values for the grade.
     - sign-off `ir` of both grade levels
     - closed
   * - GR-8
     - The power goal's headroom was not derived, and ungated leakage weighs more in the idle figure.
     - note
     - Section 9.8 gives the 1.1 leakage (0.23 mW of standard cells at TT) and bounds the SLVT part.
     - sign-off goal `power_mw`; own idle check on the grade
     - closed
   * - GR-9
     - The interface specification gives `clk` as 1.0 GHz only.
     - note
     - The specification's `clk` row gives both grades.
     - grade sign-off configurations
     - closed
   * - GR-10
     - The enables of the top's root gates were not worked at 909 ps.
     - note
     - Section 9.4 gives their slack in the grade: 498.6 to 571.6 ps (R15).
     - top `slack` of the grade's sign-off
     - closed
   * - GR-11
     - The order of SLVT swaps and hold repair was not stated; a swap after hold repair could use up the flat hold margin.
     - note
     - Section 9.7 states that every stage repairs hold after setup, and no later stage swaps cells.
     - flat timing check at FF, both modes
     - closed

4. Release 1.3 review
=====================

Release 1.3 changes the interface, so the status state field of the interface
specification (section 6.2) and plan section 10 were reviewed by a reader who
had no part in them, from the specification and the plan alone. The review
worked a status request in each state and at each state change, a request
while a word is pending and as it leaves, requests around a reset, the spare
flops in shift and capture mode, and the longest wire from a spare to its
loads at SS. Its findings are listed first (SR13), then those of the review of
release 1.2 (RV). Runs R16 (the development layouts of the base and the
change), R18 (the first release record, `make signoff-1.3` and then
`make handoff-1.3` in a clean clone) and R19 (the release record, the same
targets with the scan chains balanced) give the figures that the fixes cite.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - SR13-1
     - Pixel results hold the pins through cycle n+15. A `STATUS` in n-1 (OPEN) waits, and a second `STATUS` in n+1 (DRAIN) finds it pending. The draft's load condition, "the input of `status_fresh`", named no pending term, so the word could read DRAIN instead of OPEN.
     - serious
     - The condition is `status_request`, a `STATUS` beat that finds no word pending, with `reset_n`. Section 10.1 now says so. The change takes that net, ahead of its hold cells, and the sign-off's equivalence proves the changed top against the patched RTL.
     - bench `status_state` (a request while a word is pending); `equiv` and `rtl` of the change's sign-off
     - closed
   * - SR13-2
     - A spare flop on a gated clock misses the load edge after 16 idle cycles, and a flop far from the decoder puts a long net on a tap-input path.
     - serious
     - The top's spare flops take the free-running clock, and the change takes the two nearest flops on the clock of `status_fresh`, or stops (sections 10.1 and 10.2). In R18 and R19 they lie 13.6 um and 24.7 um from `status_fresh`.
     - bench `status_state` and `idle`; the change stage's clock rule; timing of the changed top
     - closed
   * - SR13-3
     - The new term is or'ed after the result register's old input, so a request in the first reset cycle could set result bit 30 while `res_valid` is low.
     - minor
     - The result register has no reset in the RTL either, and the result pins carry it only with `res_valid` high (specification section 6.1), so the pins stay 0. The mapping equals the patched RTL in every state, reset included, which the equivalence proves.
     - bench `reset` and `status_state` (a request around a reset); `equiv` of the change's sign-off
     - closed
   * - SR13-4
     - The draft kept the spare flops outside the scan chains, so the change's two registers were functional, unscanned and unreset, and scan was no longer full.
     - serious
     - Each spare flop joins a chain in the base, behind its nearest flop unless the chains would then differ by more than one flop, and a change drives its data input through a spare AO22 and leaves its scan pins in the chain (sections 10.1 and 10.2).
     - own scan shift check on the base and the changed top; floorplan check (chain balance); spare check (chained flops)
     - closed
   * - SR13-5
     - The spare distance was derived with an INVx2 driver (1.3 ps/um) where an x1 driver gives 1.8 ps/um, and it claimed 45 ps of tile slack and more slack at the top, against sections 9.4 and 9.5.
     - minor
     - Section 10.2 derives d with x1 gates at both ends (55 ps at 20 um, 85 ps at 36 um, Manhattan), names the control logic as the paths served, and gives what a tighter path does instead.
     - spare check (distance); timing of the changed top
     - closed
   * - SR13-6
     - The change's own paths had no budget: the load enable is a tap and reset input path, and result bits 30 and 31 gain two gates in series.
     - minor
     - Section 10.3 gives the slack of the change's endpoints in R19 (state flops +38.2 and +42.8 ps at SS, result bits over 190 ps; +33.8 and +35.9 ps in R18). The load enable is taken ahead of the hold cells of `status_fresh`, whose last cell could not drive more loads.
     - timing of the changed top, both modes, SS and FF
     - closed
   * - SR13-7
     - The mapping assumed that synthesis keeps `state` in the specification's encoding and `status_fresh` as the RTL has it.
     - minor
     - Synthesis keeps every register with its name and polarity (register policy keep, same polarity), which section 10.1 states, and the change stage finds both by name.
     - `equiv` of the change's sign-off; bench `status_state` on the final netlist (`gatesim`)
     - closed
   * - SR13-8
     - The state table gave DRAIN "for `DRAIN` cycles" (20), while the exact rule sets it from n+1 to n+19.
     - minor
     - The table row now points to the exact rule.
     - bench `status_state` (requests in n+19 and n+20)
     - closed
   * - SR13-9
     - Either packet could go first when a status request meets the start of a statistics packet, so a request near the end of the turnaround had no defined outcome.
     - minor
     - Release 1.3's specification sends the statistics packet first, as the RTL always has, so the last statistics word stays at n + 1,365 for a `SWATH_END` in cycle n. Section 6.3 gives the header's cycle, n + 21, and defines the meeting by it.
     - bench `statistics` and `status_state`
     - closed
   * - SR13-10
     - The reset section counts cycles after `rst_n` falls and rises loosely, and does not say whether a beat in the first cycle after the reset is counted.
     - minor
     - Section 7 counts from the cycles r to u - 1 in which `rst_n` is low: beats of cycles r to u are ignored and change no counter, beats are accepted from u + 1, a word due in cycle r leaves, and `res_valid` is low from r + 1. The releases behave so, unchanged.
     - bench `reset`, and `reset_result` in the maintenance releases
     - closed
   * - SR13-11
     - Spare flops join clock nets after the tree's slew passes, and their stubs are not bounded.
     - note
     - The flow's final reports give every clock pin at SS, TT and FF, spare flops included (section 10.4).
     - the flow's clock slew report; sign-off `clocks`
     - closed
   * - SR13-12
     - The `[frozen]` layers cover the grid from V7 to M9 only, while its vias drop through M7 and below to the tiles' pins.
     - note
     - The lower grid layers carry signal wires too, which the change reroutes, so they cannot be frozen whole. `base_layers` holds every cell and the sign-off's `grid` check holds the supply nets in one piece.
     - sign-off `frozen` and `grid` of the change
     - open
   * - SR13-13
     - The specification of release 1.3 named the clock of releases 1.1 and 1.2 only.
     - note
     - The `clk` row gives release 1.3 as well.
     - none (editorial)
     - closed
   * - RV-1
     - Plan section 9.1 and GR-4 give the scan output path at the top +19.2 ps "(R15)", but R15's sign-off reads +59.6 ps on `u_tile3/scan_out[3]` to `scan_out[3]`. 19.2 ps is the flow's figure of R14 run D.
     - minor
     - The citations are corrected, and section 9.1 gives the cause of the 40 ps: the layout tool counts an output's port delay from the reference register's early clock arrival with common-path credit, and the sign-off's timer from its late arrival without credit (47.5 ps), less 8.1 ps of the sign-off's own extraction. The flow repairs against its own, stricter figure.
     - the flow's setup report at SS; output setup of the grade's and the base's sign-off
     - closed
   * - RV-2
     - Plan section 9.7 says that the tree is built to a 60 ps aim at SS, but R15's top has up to 74.6 ps at tree-buffer inputs at SS.
     - minor
     - Section 10.4 gives the base's figures from the flow's reports at SS, TT and FF. The tile meets 60 ps at SS at every pin. The top meets it on its tree, but the spare stage's loads bring tree-buffer inputs and shared leaves to 72.9 ps at SS (76.2 ps in R18), so the aim met there is 80 ps at SS, with every register clock pin at 51.1 ps or less at TT in the sign-off (R19; 50.9 ps in R18).
     - the flow's clock slew report; sign-off `clocks`
     - closed
   * - RV-3
     - The grade top's port skew is 44.4 ps against a 45.5 ps bar, on `u_decoder.table_write[0]`.
     - minor
     - The base's tree puts its worst port register (`u_results.res_last`) 31.9 ps after the mean at SS, 13.6 ps inside the bar, and the changed top's 32.0 ps (R19, section 10.4; 34.0 and 34.1 ps in R18).
     - sign-off `clocks` of the base top
     - closed
   * - RV-4
     - R15 ran the steps of `make signoff` one by one, not the target. Run as a new user would, a plain `make signoff` (59 minutes) gave R13's verdicts and figures, and `make signoff-1100` (65 minutes) and `make handoff-1100` (6 minutes) R15's.
     - minor
     - R18 and R19 run `make signoff-1.3` and then `make handoff-1.3` as one command each, in a clean clone, and R19 runs `make signoff` and `make signoff-1100` behind them in the same clone.
     - R18, R19
     - closed

5. Maintenance releases
=======================

After release 1.3 three faults were found against the interface
specification and the requirements, each with a failing case. They are
mended in the maintenance releases 1.1.1, 1.2.1 and 1.3.1 (plan section 11),
and runs R20 to R22 give the figures that the fixes cite.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - MR-1
     - After table loads, a `STATUS` beat in cycle m and `rst_n` low from m + 1 for 8 cycles: in m + 2 the pins show `res_valid` 0 with `res_pkt` 1 and `res_last` 1, against section 6.1. The same for the statistics header, the last statistics word and a line's last pixel result due in the first low cycle.
     - minor
     - `res_pkt` and `res_last` take `rst_n` as `res_valid` does, through eco/maintenance, on every released top: new AND2 cells on the 1.1 top, and from the sources on the 1.2.1 and 1.3.1 tops built anew.
     - bench `reset_result` on RTL and final netlists; the sign-offs' faults plant the unmended RTL; sign-off `equiv`
     - closed
   * - MR-2
     - The workload run's power, which the sign-off and the idle check take as the sustained workload's, averages loads and turnarounds: the tiles complete windows in 32% of its cycles against 97.6% in sustained traffic, so the full-load figures were understated.
     - serious
     - The maintenance benches mark a window of full-rate lines, which the sign-off's `[power]` and the idle check average (section 11.3). The grade's levels and the 1.3 top with the mend then took 184.2 and 185.7 mW against the grade's 140 mW goal, which stands; the power change of plan section 11.5 brings 1.2.1 to 136.7 mW (R21) and 1.3.1 to 136.9 mW (R22). The 1.1.1 top takes 171.4 mW against release 1.0's 193.4 mW on the same window (R20, R21).
     - sign-off `power` and `goals`; `make check-idle-power`; `make probe-window-1.0`
     - closed
   * - MR-3
     - With the delivered shift constraints, which held `scan_en` at 1, a timer takes the clock gates' conditional arcs, which pass no rising edge, and leaves 3,895 of the 1.3.1 tile's 3,986 scan hops and 1,411 of the top's 1,746 without a hold check.
     - serious
     - The shift constraints hold the scan flops' SE pins at 1 and time `scan_en` as an input (section 11.4).
     - `make check-shift-hops`, which fails on the old constraints; `make check-flat-timing`
     - closed

6. Power change of release 1.2.1
================================

The power change of plan section 11.5 adds clock gates inside the tile and
leaves out table reads, so it was reviewed by a reader who had no part in it,
from the requirements and the plan alone. The review worked a table write to
the held row at and around a read edge, a reset with windows in flight, a
statistics clear at the edge of an update, a configuration write beside a
pixel beat, scan shift and capture, the edges of each new gate against the
pipeline, the gate count and the power that the change must save. Run R21
gives the figures that the fixes cite.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - PR-1
     - A table write to row X at edge t + 3, with windows of rows Y, X, X reading at t + 2 to t + 4: if the read at t + 3 sets the held bit over the write's clear, the window at t + 4 skips its read and takes the old row.
     - serious
     - The write clears the bit also at an edge with a read, and the plan says so. Table writes are accepted only in IDLE and BUSY, when no window is on its way to a table, so the case cannot arise in traffic.
     - gate check, which follows the held row and clears it at every write edge; bench `packets`
     - closed
   * - PR-2
     - The plan claimed the 140 mW goal without a figure: leaving out every table read saves at most 23.2 mW, and the tile gates at most about 32 mW, against the 44.2 mW needed. It also quoted the 1.3 spare tile's figures for the 1.2 tile.
     - moderate
     - The plan gives the measured figures: 6.44 mW a tile against 10.61 mW, table reads down from 1,428 to 484 to 560 in the window, 136.7 mW at the top (R21), and the 1.2 tile's own 2.94 mW and 0.88 mW.
     - sign-off `power` and `goals` of both levels
     - closed
   * - PR-3
     - Release 1.2.1 named two designs: the routed 1.2 top with the mend (sections 11.1 to 11.3) and the levels built anew (section 11.5), and a top placed anew cannot keep the 1.2 top's placement.
     - moderate
     - Release 1.2.1 is the new run alone, and sections 11.1 to 11.3 say so. Its `[frozen]` table keeps the 1.2 levels' outline, pins and pin order, which a new run can keep, and the mend comes from its sources. The routed-top mend of 1.2.1 in run R20 is superseded.
     - sign-off `frozen` of both levels
     - closed
   * - PR-4
     - "Each gate's enable is exactly the load condition of its registers" is not true of the configuration gate and the mean and limit gate, which cover many registers: without their own selects, segment 5 would take segment 3's published values.
     - minor
     - The plan states each of the two enables as the OR of its registers' conditions, and every register keeps its own select in the RTL, which the change does not touch.
     - bench `statistics`, `segments` and `random`, which compare every flag and statistics word with the model
     - closed
   * - PR-5
     - "Reset holds every new gate open" took in the table read gates, which section 5.5 closes in reset, and the first window read after a reset was allowed to pass or block, although no table holds a row then.
     - minor
     - The plan limits the first rule to the tile's gates, and the gate check requires the first read after a reset to pass.
     - gate check, runs `reset` and `random`
     - closed
   * - PR-6
     - The gate table said a read is left out where the table's output holds the row, which after a write to that row is true of stale contents.
     - minor
     - The table names the rule: the last row read, with no write since.
     - gate check
     - closed
   * - PR-7
     - The entry gates' free window opens at the `SWATH_END` edge, so an entry gate may pass a spurious edge before the statistics engine starts at n + 20.
     - minor
     - None. The window is that of the tile's own gate (plan section 5.2). The last updates' edges inside it must still pass, which the gate check requires.
     - gate check
     - open


.. ----------------------------------------------------------------------
.. r11_repeat.rst: release run repeated on another machine, bump probe
.. ----------------------------------------------------------------------

====================================================
R11: release run repeated on another machine
====================================================

1. Runs
=======

The build machine was replaced by another of the same kind (15 cores, 48 GB
of memory, no swap), with an empty build folder. Four runs were made there:

- The top's mutant check alone (`signoff run signoff/txc_top.toml --only
  mutants -j 8`, at commit 5ee2a3c, 3,743 s), to try the proof once more.
- `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean clone of
  commit 5ee2a3c (82 minutes). It built both levels from RTL to GDS, signed
  off each level with `--record`, and ran every own check.
- `make handoff RUN=R11` in the same clone (14 minutes).
- `make probe-bumps THREADS=8` in the same clone, brought forward to commit
  9209b31, which adds the probe and changes nothing that the layout reads
  (10 minutes).

No file in the clone changed: `--record` rewrote runs/signoff.csv with the
same figures as R10, and the manifest reads "work tree clean".

.. image:: img/top_route_r11.png

2. Sign-off
===========

The sign-off command's last lines for the two levels were::

  SIGNOFF PASS txc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  OPEN  mutants      1 of 2 items passed, 1547 s
          fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
          note: survivors were not tried for equivalence: yosys exited with -9
          note: survivors were not tried for differences that no output uses: yosys exited with -9
  SIGNOFF OPEN txc_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The top's report gave the lines below, each equal to R10's::

  setup/func/SS   0.075066 ns (at least 0), u_statistics.sum_total[35] to u_statistics.u_multiplier.held_multiplicand[32]
  port_skew/func/SS/clk   0.014233 ns (at most 0.05), mean 0.4392
  slew/func/TT    28.405 ps (at most 60)
  total           159.4 mW on the run test=workload, mode func, corner TT
  drop/VDD        0.92357 % (at most 2), 6.46 mV at memory_clock_buffer10349
  all             100 % (at least 85), 30 of 30 caught

3. Own checks
=============

Every own check passed, with the same results as R10: flat timing (func
setup +43.3 ps at SS, hold +7.2 ps at FF; shift setup +4,539.7 ps, hold
+7.1 ps; 33,177 registers all clocked), scan shift (tile 4 chains, top 8
chains of 4,145 or 4,146, no mismatch), four-state reset of RTL and routed
netlists of both levels, idle power 7.34% of the workload (4.18 of 56.95 mW
of standard-cell power), the load-enable check (4 runs), the routed
floorplan checks (channels 11.934 um) and the SLVT share (tile 1.3%, top
4.0%). The hand-off's view check passed on every pin and edge, as in R10.

4. Control mutants
==================

The draw and its verdicts equal those of R9 and R10: 13 of 20 caught. In
the mutant check alone, the proof that would set aside output-neutral
survivors was killed for memory, and the search for differences that no
output uses stopped at its 60-minute time-out at 47 GB; in the full run
both were killed for memory. The sign-off's descriptions of the survivors
are::

  90  rtl/txc_tile_quantizer.sv:30: u_tile4.u_quantizer.load_compares stuck at 1
  92  rtl/txc_tile_segment_file.sv:170: 'reset || (access_read && access_select[index])' inverted as the condition of 'entry[index] <= '0;', in the logic of u_tile1.u_segment_file.entry
  94  rtl/txc_tile_segment_file.sv:170: the value after 'entry[index] <= '0;' stuck at 1, in the logic of u_tile3.u_segment_file.entry
  97  rtl/txc_tile_segment_file.sv:170: 'reset || (access_read && access_select[index])' stuck at 0 as the condition of 'entry[index] <= '0;', in the logic of u_tile7.u_segment_file.entry
  105 rtl/txc_tile_window_sums.sv:86: u_tile1.u_window_sums.load stuck at 1
  107 rtl/txc_tile.sv:283: u_tile0.u_quantizer.load_compares stuck at 1
  108 rtl/txc_tile_segment_file.sv:170: the value after 'entry[index] <= '0;' inverted, in the logic of u_tile3.u_segment_file.entry

The mutated netlist shows where each of the four segment-file mutants
acts. Each changes the load of one entry bit and leaves the clear of the
whole entry as written:

- 92: count bit 19 of tile 1's entry 14 loads only in a cycle that also
  clears the entry, so it never counts past 2^19 - 1.
- 94: sum-of-squares bit 38 of tile 3's entry 7 loads in every cycle,
  clears included, from whichever entry is being updated, or from the
  registered square alone when none is.
- 108: sum-of-squares bit 36 of tile 3's entry 2 loads in the cycles when
  its entry is not being updated, and holds when it is.
- 97: sum bit 29 of tile 7's entry 1 takes the update in a cycle that both
  updates and clears the entry.

The first three differ from the design only once a count reaches 2^19 or a
sum of squares 2^36 or 2^38, which takes at least 524,288 windows of one
segment in one tile and swath. The bench runs simulate 5,000 to 8,000
cycles a second (R11 bench logs: `segments` 26 us in 5.1 s, `reset` 27 us
in 3.3 s on the mutated netlist), so one such run would take more than
65 s against 40 s for all runs together. A start from all ones, which the
mutant check also uses, does not show them either: by the second reset
edge no update is selected, and each of these bits is then 0 in the
mutant as in the design. 97 needs a
clear and an update of one entry in one cycle. The drain of interface
specification section 5 keeps statistics reads after the swath's last
update, and the reset clears the update selects on its first edge, so
only a reset shorter than the specified 8 cycles gives that cycle.

5. Bump probe
=============

The R8 drop over bumps came from a configuration kept under build/, which
this machine did not have. scripts/bump_probe.py now writes it from the
routed DEF: one feed point a bump, 50 um apart for each net, the VSS grid
offset by 25 um in x, each point on the nearest M9 strap of its net (32
points for VDD, 28 for VSS). `make probe-bumps` runs the sign-off's power
and drop checks on the generated copy::

  bump_probe: VDD: 32 feed points on 73 M9 stripes, 50 um apart
  bump_probe: VSS: 28 feed points on 74 M9 stripes, 50 um apart
  drop/VDD  1.9974 % (at most 2), 14 mV at gen_table_port[2].u_table_port.u_table.u_ram (249.124, 83.904)
  drop/VSS  1.7899 % (at most 2), 12.5 mV at gen_table_port[6].u_table_port.u_table.u_ram (249.124, 115.92)

The VDD figure equals R8's 2.00% within rounding. The generator was seen
to stop on a DEF without M9 stripes (the tile's) and on a configuration
that already has power sources.

6. Not checked
==============

The bump grid is an assumption; the specification gives no bump map. The
top's control mutants stay open.

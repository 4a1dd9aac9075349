.. ----------------------------------------------------------------------
.. r7_signoff.rst: full sign-off of both levels and the project's checks
.. ----------------------------------------------------------------------

=====================================================
R7: full sign-off of both levels
=====================================================

1. Runs
=======

Both levels were run through the whole sign-off command with `--record`
(`signoff run signoff/txc_tile.toml -j 4 --record`, then
`signoff run signoff/txc_top.toml -j 8 --record`, signoff 1.6d), after the
changes of section 2. The tile was then run once more without `--record`
(`-j 8`, 17 minutes) once its stale pending row was removed. The top was rebuilt from its grid stage with
`make top-final THREADS=8`, which takes about a minute and a half from the
grid to the GDS. The project's own checks then ran on the routed netlists
and layouts (`make check-reset check-scan check-flat-timing
check-floorplan-routed check-vt-routed check-idle-power`).

.. image:: img/top_route_r7.png

2. Causes and fixes
===================

Gate-level bench runs of the routed top
---------------------------------------

In R6 every gate-level run of the routed top lost all results. A run
rebuilt from the sign-off's own command files with a trace showed the
swath never opened: the net that decodes SWATH_START from
`tap_data[131:128]` stayed 0 while all its inputs were 1. In the
simulator's generated code that net was computed only in its settle
phase, because the logic read the interface variables that the bench
class writes; with the same netlist and one optimisation pass switched off
the decode followed the pins, but the STATUS decode then failed the same
way. The bench now copies the pins into module variables an eighth of a
period after the falling edge and drives the design from those (tb/txc_tb.sv),
and the sign-off's `gatesim` passes on both levels' synthesized and final
netlists from three random starts and from all ones. The routed netlist
had also passed the same bench in the four-state simulator before the fix.

Equivalence at the tile scan inputs
-----------------------------------

`equiv` and `rtl` at the top differed only at the eight tiles' `scan_in[0]`
pins, which the top's chain stitch drives from a lockup latch in place of
the `scan_in` port. A tile reads its scan inputs only with `scan_en`
high, so the top's `[[inserted]]` entry now holds `txc_tile/scan_in[0]` at 0
beside `scan_en`, and both checks pass.

Top grid via stacks
-------------------

The first top DRC run found 1,299 M6.W.2 markers (M6 wider than 0.64 um
across its direction) and 196 V7.M7.EN.1 markers (V7 without 11 nm of M7
enclosure on two opposite sides). All were in the stacked vias that join
the M5 straps to the M8 straps: a 20-row array gave an M6 pad 1.536 um
tall, and where the V7 array came out one row longer than the V6 array,
its end cut had no M7 beyond it. The band's stacks are now limited to four
rows and the memories' to one, since their straps end on the macro edges
where an M8 strap overlaps them by only 0.12 um, which gives two V7 rows
over one V6 row. Every stack now has V6 and V7 arrays of equal length,
and the top's DRC passes.

3. Results
==========

The figures are from the full sign-off runs named in section 1 and the own
checks that followed.

=============================== =============================== ===============================
Figure                          txc_tile                        txc_top
=============================== =============================== ===============================
verdict                         SIGNOFF PASS (second run, 27    SIGNOFF OPEN (second run, 29
                                checks); the first failed only  checks pass, mutants open on
                                record, on a stale pending row  its 'tool:' row; section 4)
setup slack, SS func            +49.7 ps                        +63.9 ps
hold slack, FF func             +8.1 ps                         +10.9 ps
shift mode, SS / FF             +4,674.8 / +8.1 ps              +4,485.8 / +10.9 ps
clock skew, clock-pin slew      12.9 ps, 38.1 ps (limit 60)     42.2 ps, 27.7 ps (limit 60)
synthesized cells               17,245                          8,490
placed cells                    18,465                          16,980
utilization                     60.6% (own check)               63.8% of the free core
power, workload                 6.35 mW                         159.3 mW, the tiles' included
static drop                     0.23% (1.6 mV)                  1.53% (10.7 mV)
DRC, LVS                        pass                            pass
mutants, all / control          90% / 85% caught                28 of 30 / 12 of 20
coverage, lines / branches      100% / 96.7%                    100% / 98.4%
=============================== =============================== ===============================

The project's own checks on the routed netlists:

=============================== =============================================================
Check                           Result
=============================== =============================================================
flat timing, func               setup +43.3 ps at SS, hold +7.2 ps at FF; 33,177 registers,
                                none unclocked, 67,536 endpoints, none failing
flat timing, shift              setup +4,489.5 ps at SS, hold +7.2 ps at FF
scan shift                      8 top chains of 4,145 or 4,146 flops, 33,162 flops, no mismatch
four-state reset                pass on RTL and routed netlists of both levels
idle power                      7.26% of the workload's standard-cell power (4.13 of 56.89 mW)
floorplan, routed               pass on both levels
SLVT share, routed              tile 1.3%, top 2.8% (limit 25%)
same-segment run, final         passes on both levels' final netlists in the sign-off's
netlists                        gatesim (`test=same_segment`, three random starts and all
                                ones), as every other bench run does
=============================== =============================================================

Flat timing reads the tile's routed netlist and parasitics in all eight
copies in place of its timing view. Its setup figure (+43.3 ps) lies below
both levels' own (+49.7 and +63.9 ps), since the top's port budgets count
from the mean arrival over every register of the design, the tiles'
included. The flat check failed, as it must, with the clock period cut to
900 ps (266 endpoints, -56.7 ps) and with a missing SPEF; the routed
floorplan check failed with a top DEF whose first lockup latch had been
moved to the clock port's net.

Excerpt of the tile's second sign-off report::

  PASS  slack        30 of 30 items passed, 88 s
  PASS  lvs          7 of 7 items passed, 96 s
  PASS  gatesim      20 of 20 items passed, 663 s
  PASS  ir           2 of 2 items passed, 669 s
  PASS  drc          3 of 3 items passed, 682 s
  PASS  mutants      2 of 2 items passed, 770 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS txc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Excerpt of the top's sign-off report::

  PASS  slack        36 of 36 items passed, 175 s
  PASS  gatesim      20 of 20 items passed, 262 s
  PASS  power        3 of 3 items passed, 334 s
  PASS  lvs          7 of 7 items passed, 338 s
  PASS  ir           2 of 2 items passed, 580 s
  PASS  drc          3 of 3 items passed, 1506 s
  OPEN  mutants      1 of 2 items passed, 1506 s
          fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

4. Open after this run
======================

- The top's control draw of mutants catches 12 of 20. The proof that would
  set aside the four mutants that only hold a clock gate or a load enable
  open was killed by the kernel for lack of memory at 41 GB, while DRC ran
  beside it. A run of the mutant check alone (`--only mutants -j 4`, 1,067 s)
  drew the same mutants and lost both of its analyses the same way: the
  proof at 46.8 GB, on a 48 GB machine with nothing else running, and the
  analysis of unused differences at 23.7 GB beside it. The other four change only the clear of segment-file count
  and sum-of-squares bits that need over 500,000 windows of one segment in
  one tile and swath. The row in signoff/pending starts with 'tool:'.
- The top's `levels` check read the tile's report of the first run, whose
  verdict was FAIL only for the stale pending row `txc_tile:record`, and
  `record` failed on the stale row `txc_top:record`. Both rows were
  removed, and a second full run of the top (`-j 8`, 19 minutes, after the
  tile's SIGNOFF PASS) ended::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN txc_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

5. Not checked
==============

Glitch power is left out of both
power figures, since activity comes from zero-delay runs, and the memories'
and tiles' power is their Liberty figures plus the specification's
estimates.

.. ----------------------------------------------------------------------
.. r10_release.rst: release run from a clean clone
.. ----------------------------------------------------------------------

===================================
R10: release run from a clean clone
===================================

1. Run
======

Commit caa08f0 was cloned into an empty folder beside a copy of the locked
limits, and `make signoff THREADS=8 SIGNOFF_FLAGS=--record` was run there
(57 minutes). It built both levels from RTL to GDS, ran the sign-off
command on each level with `--record`, and then every own check. `make
handoff RUN=R10` followed in the same folder. Only runs/signoff.csv changed
in the clone; it was copied back, and the top's figures in it are those of
this run.

.. image:: img/top_route_r10.png

2. Sign-off
===========

The sign-off command's last lines for the two levels were::

  SIGNOFF PASS txc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  OPEN  mutants      1 of 2 items passed, 1152 s
          fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
  SIGNOFF OPEN txc_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The tile's figures equal those of R5 and R7, and `record` rewrote them
unchanged. The top's figures equal those of R9, although R9's layout was
built with four threads and this one with eight.

The table gives the main figures of the top.

=============================== ==================================
Figure                          R10
=============================== ==================================
setup, SS func                  +75.1 ps (statistics multiplier)
hold, FF func and shift         +10.2 ps (`tap_data[62]` input)
shift setup, SS                 +4,529.5 ps
port skew, SS / TT / FF         14.2 / 12.4 / 11.6 ps
mean clock latency, SS/TT/FF    439 / 321 / 253 ps
clock-pin slew, TT              28.4 ps (limit 60)
static drop, VDD / VSS          0.92% / 0.89% (limit 2.0%)
power, workload at TT           159.4 mW
cell area                       2,245.0 um2
mutants, all / control          30 of 30 / 13 of 20
DRC, LVS                        pass
=============================== ==================================

3. Own checks
=============

Every own check passed in the same run. The results are given below.

=============================== ==================================================
Check                           Result
=============================== ==================================================
flat timing, func               setup +43.3 ps at SS, hold +7.2 ps at FF, 33,177
                                registers all clocked
flat timing, shift              setup +4,539.7 ps at SS, hold +7.1 ps at FF
scan shift                      tile 4 chains of 983 or 984, top 8 chains of
                                4,145 or 4,146, no mismatch
four-state reset                RTL and routed netlists of both levels, no failure
idle power                      7.34% of workload (4.18 of 56.95 mW)
load enables                    4 runs on the RTL pass
floorplan, routed               every item passes, channels 11.934 um
SLVT share, routed              tile 1.3%, top 4.0% (limit 25%)
=============================== ==================================================

4. Hand-off
===========

`make handoff RUN=R10` took 10 minutes, most of it for the top's timing
views, one corner a session. Its view check and manifest ended::

  check_handoff: txc_top: 13 ports (201 bits) agree in txc_top.lef, txc_top_SS.lib, txc_top_TT.lib, txc_top_FF.lib, txc_top.v, txc_top_synth.v, txc_top.spef
  check_handoff: txc_top: signal pins on their target edge: south 150 north 51
  check_handoff: txc_top: setup and hold arcs on 148 inputs, output arcs on 51 outputs, insertion delay on clk at SS, TT, FF
  check_handoff: PASS, build/handoff
  handoff_manifest: 27 files of run R10 at caa08f03b868 (work tree dirty, 1 paths differ from the commit) in build/handoff/MANIFEST

The one path that differs is runs/signoff.csv, which `--record` had
rewritten. The view check was seen to fail on a copy of the R8 bundle whose
top abstract had `res_last` removed and `tap_valid` moved north
(tests/cases/handoff_bad_lef.sed)::

  check_handoff: FAIL txc_top port res_last: missing in txc_top.lef; output in txc_top_SS.lib, txc_top_TT.lib, txc_top_FF.lib, txc_top.v, txc_top_synth.v, txc_top.spef
  check_handoff: FAIL txc_top.lef: tap_valid is on the north edge, target south
  check_handoff: FAIL, 2 faults in build/handoff_dev/bad

The power reports by level, at TT, are given below (mW). Memory figures are
estimates.

=================== =============== =============== ===============
Run                 Eight tiles     Top's own cells Memories
=================== =============== =============== ===============
workload            51.20           5.75            58.01
idle                2.63            1.56            44.97
=================== =============== =============== ===============

5. Not checked
==============

The top's control mutants stay open (runs/r9_closure.rst). The drop from an
assumed bump grid was not run again; its figure is that of R8.

Whole run of the layout with the clock pin and IR targets closed (signoff-12)
=============================================================================

The flow of run record closure-9 (closure-9n: commits c947ed5 to fc1540a) was judged by a whole run: a clean
clone of commit 15db1e5 with an empty build folder, ``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record``, 01:17 to
02:19 UTC on a 15-core machine that was running development builds beside it (flow at 8 threads to 01:22, sign-off
to 02:10, then ``make checks``, which the target runs after a sign-off that ends in PASS or OPEN). It rebuilt
closure-9n's layout exactly (flow setup +16.5 ps and hold +10.8 ps in the final stage's reading, 130,510 cells, ECO
of three rounds).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1102 s
   PASS  clocks       24 of 24 items passed, 2873 s
   OPEN  goals        6 of 8 items passed, 0 s
           fail power_mw: 73.916 (at most 73.17) [open: ...]
           fail clock_power_mw: 14.547 (at most 13.92) [open: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rre (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check of the specification's limits passed, lock aside, which has nothing to compare in a clone outside the
workspace. The goals are release 1.2's own targets; the two that failed are the two listed in ``signoff/pending``,
so the run is OPEN, not PASS, and no release was cut. The run wrote ``runs/signoff.csv``, committed as 48f1631.

==================================  ==========================  ==========================  ==========================
figure                              release 1.1 (signoff-10)    signoff-11                  this run
==================================  ==========================  ==========================  ==========================
setup WNS, SS aged, func/capture    +6.8 ps                     +18.8 ps                    +23.4 ps
setup WNS, SS aged, shift           +81.9 ps                    +156.2 ps                   +149.6 ps
hold WNS, FF                        +7.7 ps                     +8.8 ps                     +10.2 ps
hold WNS, SS aged                   +17.0 ps                    +23.4 ps                    +22.9 ps
clock skew                          94.5 ps                     59.2 ps                     60.0 ps
port registers, worst (func, SS)    14.6 ps (FF)                17.1 ps                     17.4 ps
clock latency (mean, SS aged)       374.6 ps                    356.1 ps                    357.8 ps
data transition, SS aged            69.9 ps                     66.9 ps                     69.5 ps
static IR drop, VDD / VSS           1.33% / 2.19%               1.36% / 1.72%               1.369% / 1.313%
power / clock power                 73.17 / 13.91 mW            74.01 / 14.52 mW            73.92 / 14.55 mW
placed cells                        129,128                     130,419                     130,510
ECO rounds                          6                           2                           3
==================================  ==========================  ==========================  ==========================

The VSS drop moved from 12.0 mV at ``clkbuf_9_48__f_clk`` (6.0, 108.0) um to 9.19 mV at the same spot, and the
worst rail is now VDD, 9.58 mV at ``hold91952`` (251.6, 84.5) um on the east core edge, 29 um from the nearest VDD
bump column of the assumed map.

The own checks on the same build (``make checks``):

.. code-block:: text

   clock_tree: PASS worst clock pin slew 43.4 ps at u_write_former.u_staged_gate.u_icg/CLK (SS aged, limit 50, target 45)
     core_clk insertion spread, SS aged, release 1.2 target   78 ps  66.2 ps                          pass
     macro clock lead on the mean core_clk register, FF       25 ps  smallest +27.9 ps, 0 of 30 under  pass
     clock trunk as built in the tree stage               no change  0 nets, 0 cells changed          pass
     port registers  SS 0 of 1457 over (worst -23.0 ps), FF 0 of 1457 over (worst -16.1 ps)        pass
   clock_layers: PASS 994 trunk nets, 33907 um, 0 with 0.0 um routed off M6/M7 beyond pin access; 2804 leaf nets, 44560 um, 0 with 0.0 um on M6 and above
   slvt_share: PASS 14.8% SLVT
   scan_shift: PASS 32 of 32 chains shift
   sdc_longlife, xprop (RTL and netlist), flow_gate: PASS
   check_floorplan: PASS, 114 checks

Registers arrive between 371 and 437 ps at SS aged. The tree stage built the same trunk as in signoff-11; the
routed trunk by level is in the specification, section Clocks, resets and test. ``make handoff`` then built and
read back every view of this layout, and ``flow/scan_enable_report.tcl`` on this run's parasitics gave the scan
enable's figures in the hand-off note, section Scan enable (setup +4.656 ns, hold +36.1 ps at SS aged and +19.7 ps
at FF at the scan flops' SE pins, worst transition 52.7 ps). The layout picture at HEAD in the README was drawn
from this build.

``.ci/run`` passed on a separate clean clone of the same commit, with an empty HOME, in 700 s, beside this run.

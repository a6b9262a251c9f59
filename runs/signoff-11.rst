Whole run of the clock tree built by level (signoff-11)
=======================================================

The flow of run record closure-8 was judged by a whole run: a clean clone of commit 1a34e32 with an empty build
folder, ``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` (flow at 8 threads, 21:01 to 21:11 UTC, sign-off to
21:55). It rebuilt closure-8g's layout exactly (flow setup +19.0 ps, hold +9.0 ps, 130,419 cells). The
``make signoff`` target stops after a failing sign-off, so the own checks ran after it on the same build, with
``make checks`` and then ``make -k flow_gate check_floorplan``.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 704 s
   PASS  clocks       24 of 24 items passed, 2909 s
   FAIL  goals        5 of 8 items passed, 0 s
           fail ir_drop_pct: 1.7164 (at most 1.7)
           fail power_mw: 74.007 (at most 73.17) [open: ...]
           fail clock_power_mw: 14.521 (at most 13.92) [open: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rre (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check of the specification's limits passed, lock aside, which has nothing to compare in a clone outside the
workspace. The goals are release 1.2's own targets. The run wrote ``runs/signoff.csv``, which is committed with
this record.

==================================  ==========================  ==========================
figure                              release 1.1 (signoff-10)    this run
==================================  ==========================  ==========================
setup WNS, SS aged, func/capture    +6.8 ps                     +18.8 ps
setup WNS, SS aged, shift           +81.9 ps                    +156.2 ps
hold WNS, FF                        +7.7 ps                     +8.8 ps
hold WNS, SS aged                   +17.0 ps                    +23.4 ps
clock skew                          94.5 ps                     59.2 ps
port registers, worst               14.6 ps (FF)                17.1 ps (SS)
clock latency (mean, SS aged)       374.6 ps                    356.1 ps
data transition, SS aged            69.9 ps                     66.9 ps
static IR drop, VDD / VSS           1.33% / 2.19%               1.36% / 1.72%
power / clock power                 73.17 / 13.91 mW            74.01 / 14.52 mW
placed cells                        129,128                     130,419
ECO rounds                          6                           2
==================================  ==========================  ==========================

The own checks on the same build:

.. code-block:: text

   clock_tree: FAIL worst clock pin slew 45.6 ps at u_dispatch.u_fields_gate.u_icg/CLK (SS aged, limit 50, target 45)
     core_clk insertion spread, SS aged, release 1.2 target   78 ps  65.1 ps                       pass
     macro clock lead on the mean core_clk register, FF       25 ps  smallest +28.2 ps, 0 of 30 under  pass
     clock trunk as built in the tree stage               no change  0 nets, 0 cells changed       pass
     port registers  SS 0 of 1457 over (worst -22.6 ps), FF 0 of 1457 over (worst -15.4 ps)     pass
   clock_layers: PASS 994 trunk nets, 33908 um, 0 with 0.0 um routed off M6/M7 beyond pin access; 2804 leaf nets, 44297 um, 0 with 0.0 um on M6 and above
   slvt_share: PASS 10.8% SLVT
   scan_shift: PASS 32 of 32 chains shift
   sdc_longlife, xprop (RTL and netlist), flow_gate: PASS
   check_floorplan: PASS, 114 checks

Registers arrive between 370.7 and 435.8 ps at SS aged, against the 400 ps that the specification's derivation
expects, and the trunk by level is in the specification, section Clocks, resets and test. The IR miss is at
``clkbuf_9_48__f_clk`` (6.0, 108.0) um on the west core edge (run record closure-8). The scan enable's own figures,
from ``flow/scan_enable_report.tcl`` on this run's parasitics, are in the hand-off note, section Scan enable.

``make handoff`` on the same build then built every view of this layout and read each one back: GDS, LEF pins,
Liberty at three corners, netlist with SPEF, and the SDC of each mode, the shift SDC with ``scan_en`` free among
them, all PASS. Not run on this layout: ``make release``, whose bars need every item closed, and three goals are
not.

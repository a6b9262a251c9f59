Whole run and release run of the layout at HEAD (signoff-15)
============================================================

The flow of run record closure-12 (signoff-13's flow, with the final stage's SLVT swap on macro clock buffers
short of their lead) was judged by a whole run: a clean clone of commit a43c4c3 with an empty build folder,
``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record``, 18:36 to 19:42 UTC on the 15-core machine (synthesis and
the layout flow at 8 threads to 18:44, sign-off to 19:40, then ``make -k checks recovery_report``). ``make release
SIGNOFF_JOBS=10`` followed on the same build, and ``make handoff`` after it.

Sign-off
--------

.. code-block:: text

   PASS  slack        54 of 54 items passed, 803 s
   PASS  power        4 of 4 items passed, 781 s
   PASS  ir           2 of 2 items passed, 1033 s
   PASS  clocks       24 of 24 items passed, 2983 s
   OPEN  goals        8 of 9 items passed, 0 s
           fail clock_power_mw: 15.549 (at most 13.92) [open: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rre (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check of the specification's limits passed, lock aside, which has nothing to compare in a clone outside the
workspace. Of release 1.2's nine goals eight passed, and clock power, the one goal listed in ``signoff/pending``,
failed, so the run is OPEN. The run wrote ``runs/signoff.csv``; against signoff-13's only the power figure moved,
from 72.2822 to 72.301 mW, which the seven SLVT macro clock buffers add.

The project's own checks, run by ``make signoff`` on the same build (``make -k checks``):

.. code-block:: text

   sdc_longlife: PASS 3 SDC (rre_capture, rre_func, rre_shift)
   xprop: PASS RTL; xprop: PASS netlist
   slvt_share: PASS 16.2% SLVT (20486 of 126126 logic cells)
   scan_shift: PASS 32 of 32 chains shift (25458 scan flops, chains of 613 to 802)
   clock_layers: PASS 1342 trunk nets, 33851 um, 0 with 0.0 um routed off M6/M7 beyond pin access; 2941 leaf nets
   clock_tree: PASS worst clock pin slew 44.0 ps (target 45); core_clk spread 74.6 ps (target 78); port registers
     SS 0 of 1457 over, FF 0 of 1457 over; macro clock lead smallest +25.5 ps, 0 of 30 pins under (bar 25 ps);
     clock trunk 0 nets and 0 cells changed since 4_cts.def
   flow_gate: PASS setup WNS 10.3 ps, hold WNS 7.6 ps, 0 router DRC violations, 0 unrouted of 128544 nets
   check_floorplan: PASS, 114 checks
   recovery_report: PASS 53079 added cells, 4161.06 um2, 21.035 mW

Every own check passed, the macro clock lead among them, which signoff-13's layout missed by 0.8 ps.

Against release 1.1 and signoff-12
----------------------------------

==================================  ====================  ====================  ====================
figure                              release 1.1           signoff-12            this run
                                    (signoff-9, 10)
==================================  ====================  ====================  ====================
setup WNS, SS aged, func/capture    +6.8 ps               +23.4 ps              +17.8 ps
setup WNS, SS aged, shift           +81.9 ps              +149.6 ps             +131.9 ps
hold WNS, FF                        +7.7 ps               +10.2 ps              +9.9 ps
hold WNS, SS aged                   +17.0 ps              +22.9 ps              +20.6 ps
clock skew                          94.5 ps               60.0 ps               66.5 ps
clock latency (mean, SS aged)       374.6 ps              357.8 ps              358.1 ps
static IR drop, worst rail          2.19%                 1.369%                1.299%
power / clock power                 73.17 / 13.91 mW      73.92 / 14.55 mW      72.30 / 15.55 mW
cell area                           19,992 um2            20,086 um2            19,041 um2
placed cells                        129,128               130,510               126,126
cells added after synthesis         56,050, 4,968 um2,    57,457, 5,150 um2,    53,079, 4,161 um2,
                                    21.66 mW              22.67 mW              21.04 mW
worst clock pin, own check          47.8 ps               43.4 ps               44.0 ps
core_clk insertion spread           102.4 ps              66.2 ps               74.6 ps
macro clock lead, smallest          -17.6 ps              +27.9 ps              +25.5 ps
ECO rounds                          6                     3                     3
==================================  ====================  ====================  ====================

The release 1.1 and signoff-12 columns are those of run record signoff-13.

The recovery report
-------------------

``make signoff`` wrote it on this build (``build/rre/recovery/recovery.rpt``). Its tables equal those that run
record signoff-13 gives for that layout, which was run there by hand, but for the macro clock buffers, whose
power rose from 0.858 to 0.876 mW with seven of them on SLVT, and the totals:

.. code-block:: text

   =================  ======  ========  ========
   cells              count   area_um2  power_mw
   =================  ======  ========  ========
   whole layout       467273  47335.99    41.101
   macros                 21  18960.48     2.007
   taps and fillers   341126   9334.10     0.000
   synthesized cells   73047  14880.35    18.059
   added cells         53079   4161.06    21.035
   standard cells     126126  19041.41    39.094
   =================  ======  ========  ========

   Standard cell area 19041.41 um2 in 126126 cells, layout figure 19041.41 um2.
   Standard cell power 39.094 mW, sign-off figure less macros 39.094 mW.

By what they serve, the clock network holds 3,839 added cells and 14.92 mW: the trunk's 851 buffers draw 4.50 mW,
the 2,615 leaf buffers 7.52 mW, the gate copies 1.26 mW, the port leaves 0.58 mW and the macro clock buffers
0.92 mW with their feeds. The specification's clocking derivation (section Clocks, resets and test, trunk depth)
puts four of the trunk's 11 levels down to the tree builder's two-way split near the leaves.

Release run
-----------

``make release SIGNOFF_JOBS=10`` on the same build, 19:42 to 20:30 UTC, ran ``signoff run signoff/rre.toml -j 10
--release``:

.. code-block:: text

   PASS  clocks       24 of 24 items passed
   FAIL  goals        8 of 9 items passed, 0 s
           fail clock_power_mw: 15.549 (at most 13.92) [open: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL rre (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under the release bars a pending item may not stay open, so clock power fails the release; every other check
passed, and the record found the figures of the whole run equal. No release 1.2 was cut or tagged, and release 1.1
stays the signed-off release.

``make handoff`` was started beside the release run and stopped at once: both make runs checked the same build's
stamps, and one removed the other's temporary stamp file. Neither rebuilt anything (the layout's files kept their
times from 18:44). Run again alone after the release run, 20:36 UTC, it built and read back every view:

.. code-block:: text

   views_gds: PASS top rre, 2003719 instances of 281 cells and vias within the 254.016 x 211.68 um die
   lef_pins: PASS rre: 1631 signal pins (east 772, north 153, west 706) and supply straps (VDD 46 M9, VSS 47 M9)
   views_liberty: PASS 3 views with the 1631 DEF pins
   views_netlist: PASS 1631 ports as in the DEF, no tap or filler cell
   views_sdc: PASS 3 SDC (func, shift, capture) name no path and read with the netlist

CI
--

``.ci/run`` passed on a clean clone of commit 44cfb97 under ``env -i`` with an empty ``HOME`` and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, in 753 s beside this run's sign-off: 117 unit tests, bench,
coverage and mutants, the flow through routing with its gate (setup +10.3 ps, hold +7.6 ps), the floorplan check,
the early sign-off and the equivalence proof. Two earlier tries on clean clones of commit fc90a13 stopped: the
first because ``FLOW_HOME`` was left out of the environment, and the second because ``make ci`` runs two steps
at a time and the final stage's stamp named the ECO stage's SPEF, for which make had no rule. Commit 44cfb97
gives it one. The stamps' inputs are unchanged by it, so this run's build stands for that commit too.

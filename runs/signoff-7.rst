Seventh whole sign-off run
==========================

The seventh whole run built the layout of commit a4bd25f (run record closure-4: scan chains that begin and end
on ungated flops, and trunk nets that the tree stage resizes but does not repeat) from a clean checkout of commit
9c5921a, with an empty build folder, by ``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record``. Synthesis and
the layout flow ran from 04:44 to 04:54 UTC and the sign-off run from 04:54 to 06:47 UTC, its constraint audits
at SS taking most of it. The final DEF and netlist equal those of the closure-4b run byte for byte. The command
wrote ``runs/signoff.csv`` from this run.

The verdict was SIGNOFF PASS:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1872 s
   PASS  clocks       24 of 24 items passed, 6826 s
   PASS  electrical   19 of 19 items passed, 1858 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The port-register skew, the last miss of signoff-6, is met with room: the worst port register of ``core_clk``
is clocked 13.6 ps before the mean at SS aged, against the 35.7 ps window, where signoff-6 had two 36.3 ps after
it.

================================  ==========================  ==========================
figure                            signoff-6 (commit f041a50)  signoff-7 (commit a4bd25f)
================================  ==========================  ==========================
setup WNS, SS aged (func)         +4.7 ps                     +13.3 ps
setup WNS, SS aged (shift)        +69.4 ps                    +148.8 ps
hold WNS, FF                      +7.7 ps                     +8.3 ps
port-register skew, SS            36.3 ps (2 over)            13.6 ps (0 over)
clock skew                        81.9 ps                     69.7 ps
clock transition, typical         28.0 ps                     28.4 ps
static IR drop, worst rail        1.72% (12.0 mV)             1.64% (11.5 mV)
power at the workload             73.2 mW                     72.8 mW
DRC markers beyond the stock      0                           0
mutants caught (all / control)    96.7% / 100%                96.7% / 100%
lines / branches covered          99.2% / 98.3%               99.2% / 98.3%
cells (synthesis / placed)        78,243 / 128,828            78,243 / 129,297
================================  ==========================  ==========================

The flow's final stage read this layout at setup +9.4 ps and hold +8.2 ps (functional SDC), against sign-off's
+13.3 ps and +8.3 ps: the flow reads setup 3.9 ps and hold 0.1 ps worse than sign-off, in line with the gap that
the ECO stage's margin comment states (setup 4 to 9 ps worse, hold within about 1 ps).

Passed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, electrical, slack, clocks, sdc, constrained,
exceptions, goals. Not applicable: lock (the clean checkout has no lock folder beside it), frozen, antenna,
rebuilt, levels, faults, and record, which a run with ``--record`` writes rather than compares.

``make signoff`` then ran the project's own checks on the same build (``make checks``): the long-life SDC, four-
state simulation on the RTL and the synthesized netlist, SLVT share 13.7%, 32 of 32 chains shift, clock layers
(915 trunk nets, 0 um off M6/M7; 2,824 leaf nets, 0 um on M6 or above), the clock tree check and the flow
gate. ``make handoff`` on the same build wrote and read back every view. The clock tree check read:

.. code-block:: text

   clock_tree: PASS worst clock pin slew 48.6 ps at _027969__tree_repeater77384/A (SS aged, limit 50), 0 pins
   over; worst data pin slew 66.6 ps at rebuffer61097/Y (limit 80), 0 pins over; insertion core_clk 395-473 ps,
   reg_clk 181-184 ps; setup skew core_clk 242 ps, reg_clk 131 ps; port registers SS 0 of 1457 over, worst
   -15.5 ps, FF 0 of 1457 over, worst -13.5 ps; utilization 75.6%; spef parasitics

Weak points seen in this run, none of them a failed check: the worst clock pin transition at SS aged in the own
reading is 48.6 ps against the limit of 50; the three macros of engine 1 did not get their 40 ps clock lead at
the tree stage (the closest tap within 40 um left them 1 to 15 ps behind the registers at FF), and hold repair
covers their inputs.

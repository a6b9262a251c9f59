Whole run with the limits file that budgets rst_n in shift (signoff-19)
=======================================================================

The specification's limits file gained a ``[[timing.port]]`` entry for ``rst_n`` in the shift mode (0 to 30% of
the clock, driver BUFx4_ASAP7_75t_L). Commit 36f4acb copied it in and took the two pending rows for the shift
input delay on ``rst_n`` out of ``signoff/pending``. No RTL, constraint or flow file changed.

The machine had been replaced, so nothing of earlier builds was left. ``make signoff SIGNOFF_JOBS=7
SIGNOFF_ARGS=--record`` ran in a clean clone of 36f4acb with an empty build folder, from 16:50 to 19:24 UTC:
synthesis and the layout flow at 8 threads to 17:13, the sign-off to 19:04, the own checks and the
recovery report after. CI's clean build of the same commit ran beside it from 18:01 to 18:35.

The flow wrote the final DEF of signoff-16 byte for byte (md5 ac8600a0762a...), and ``make layout_image`` drew
the committed picture ``doc/images/rre_layout_head.png`` byte for byte. Synthesis reports 86,659 cells, 21 macros
among them, and 29,147 registers.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 750 s
   PASS  rtl          7 of 7 items passed, 1772 s
           note: not a full proof: 5 of 91125 compare points rest on 20000 random cycles
   PASS  slack        54 of 54 items passed, 1830 s
   PASS  gatesim      24 of 24 items passed, 2121 s
   PASS  ir           2 of 2 items passed, 2146 s
   PASS  drc          3 of 3 items passed, 3598 s
   PASS  mutants      2 of 2 items passed, 3653 s
           note: survivor 1 (all): rtl/rre_engine.sv:319: g_engine[2].u_engine.open_ready stuck at 1
           note: survivor 26 (all): rtl/rre_engine_merge.sv:82: bit 26 of '{32{below[index]}} & slot[index+1]'
           stuck at 0
   PASS  clocks       24 of 24 items passed, 6654 s
   PASS  sdc          33 of 33 items passed, 6657 s
   OPEN  goals        7 of 9 items passed, 0 s
           fail cell_area_um2: 21120 (at most 19500) [open: ...]
           fail clock_power_mw: 14.131 (at most 13.92) [open: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rre (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

The sdc check now passes all 33 items, the shift mode's input delay on ``rst_n`` among them. The only open check
is goals, on release 1.2's cell area and clock power, both listed in ``signoff/pending``. Every figure that the
record check wrote equals signoff-16's, so ``runs/signoff.csv`` did not change. The mutant draw and verdicts
are signoff-18's: 28 of 30 caught, mutants 10, 11 and 30 proved equivalent, survivors 1 and 26.

The figures that the README, the hand-off note and the integration notes give were read again from this run's
reports and from its ``report.json``, and from the layout build's stage reports: each equals the figure that
signoff-16 and signoff-18 gave. One sentence had a stale figure, the synthesis count of 86,799 cells from run
record repair-1, and now gives 86,659.

Own checks and views
--------------------

``make -k checks recovery_report`` on the same build gave signoff-18's results. The clock tree check fails on
release 1.2's 45 ps clock pin target alone (47.3 ps at ``g_engine[3].u_engine.u_stage1_gate.u_icg/CLK``, limit
50 ps), so ``make signoff`` ended in an error. The floorplan check reads "2 listed misses, the other 112 checks
met". The long-life SDC, four-state (RTL and netlist), SLVT share (11.6%), scan shift, clock layer and flow gate
checks passed, and the recovery report counts 53,791 added cells of 4,232.87 um2.

``make handoff`` on the same build wrote every view and read each one back. The GDS, the LEF pins, the three
Liberty views, the netlist and SPEF, and the three SDC views all passed.

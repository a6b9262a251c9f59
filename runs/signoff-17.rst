Whole run of HEAD with the pending rows (signoff-17)
=====================================================

Run signoff-16 judged the layout of the repaired RTL before its failed items were listed. This run judged the
same layout with the four rows of ``signoff/pending`` in place, after the ``rtl`` row was tried again.

The flow was built in a clean clone of commit 4b13ac4 with an empty build folder at 8 threads, 10:36 to 11:30 UTC.
Its final DEF is equal, byte for byte, to signoff-16's (md5 ac8600a0762a...). The clone was then moved to commit
7e9a978, which changes only the floorplan check, its make rule, its tests and ``signoff/pending``, none of them an
input of a stage, and ``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` ran from 11:43 to 12:45 without
running any stage again. CI's own clean build of 7e9a978 ran beside it for its first 13 minutes.

The rtl row tried again (rtl-2)
-------------------------------

``signoff run signoff/rre.toml --only rtl`` on this build with sign-off 1.6d read the RTL as signoff-16 did, so
the row stays, now naming this run:

.. code-block:: text

   OPEN  rtl          0 of 1 items passed, 56 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog:
           yosys exited with 1: rtl/rre_ingress.sv:152: ERROR: syntax error, unexpected '@'

Sign-off
--------

.. code-block:: text

   OPEN  rtl          0 of 1 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 1355 s
           note: survivors were not tried for equivalence: the design has a loop or a cell that the prover
           cannot model
   PASS  clocks       24 of 24 items passed, 3292 s
   OPEN  sdc          32 of 33 items passed, 3298 s
           fail input_delay/shift: rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 3] ns against the
           mean clock arrival at SS) [open: ...]
   OPEN  goals        7 of 9 items passed, 0 s
           fail cell_area_um2: 21120 (at most 19500) [open: ...]
           fail clock_power_mw: 14.131 (at most 13.92) [open: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rre (not signed off): 25 passed; open: rtl, sdc, goals; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

Every open item is one of the rows, and nothing failed outside them. The recorded figures equal signoff-16's,
so ``runs/signoff.csv`` is unchanged: setup +22.5 ps, hold +11.3 ps, power 71.47 mW, cell area 21,120 um2,
86,638 synthesized cells. Clock power is 14.131 mW, clock skew 55.3 ps and IR drop 1.258%. The clocks check
took 3,292 s here against 6,573 s in signoff-16, which shared the machine with more jobs.

Own checks
----------

``make signoff`` went on to the project's checks and the recovery report (``make -k``):

.. code-block:: text

   sdc_longlife: PASS 3 SDC (rre_capture, rre_func, rre_shift)
   slvt_share: PASS 11.6% SLVT (15668 of 135469 logic cells)
   scan_shift: PASS 32 of 32 chains shift (29147 scan flops, chains of 613 to 921, 985 shift cycles)
   clock_layers: PASS 823 trunk nets, 32350 um, 0 with 0.0 um routed off M6/M7 beyond pin access
   clock_tree: FAIL worst clock pin slew 47.3 ps at g_engine[3].u_engine.u_stage1_gate.u_icg/CLK (SS aged,
     limit 50, target 45), 0 pins over the limit and 1 over the target
   flow_gate: PASS setup WNS 21.4 ps, hold WNS 7.1 ps, 0 router DRC violations
   check_floorplan: 2 listed misses, the other 112 checks met
   recovery_report: PASS 53791 added cells, 4232.87 um2, 20.186 mW

The xprop checks passed on the RTL and the netlist. The clock tree check fails on release 1.2's 45 ps target
alone, as in signoff-16, so ``make signoff`` ended in an error. The floorplan check now lists its two
utilization items as misses at signoff-16's figures (starting 65.5%, placed 76.4%). Its tests show that a
listed item fails when its figure grows, when it is met, or when it is not judged.

``make handoff`` then built the views on the same build and read each one back. Every read-back passed: the GDS
(2,023,355 instances, the 21 abstract macros left empty), the LEF pins (1,631 signal pins), the three Liberty
views, the netlist and SPEF, and the three SDC views.

Not run
-------

``make release`` was not run, since the goals are open and its bars allow nothing open.

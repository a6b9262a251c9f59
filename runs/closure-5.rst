Chain lengths after borrowed chain ends
========================================

After the release runs, CI's floorplan and scan check (``flow/check_floorplan.py`` on the placed DEF, which
``make signoff`` and ``make checks`` do not run) failed on a clean clone at commit 4dba187, whose flow builds the
released layout:

.. code-block:: text

   FAIL core chains balanced, 799 to 803 flops
   check_floorplan: FAIL, 1 of 114 checks

The check holds the 31 chains of ``core_clk`` to lengths at most one flop apart, so that the longest chain, which
sets the shift time, is no longer than it must be. The stitching of record closure-4 let two strips over the
engines' entry registers, which are all gated, borrow their two ungated chain ends from the nearest strips. Each
borrowed end lengthened its new chain by one flop and shortened its home chain by one: chains of 799 and 803
flops where 801 and 802 were due. The released layout of commit a4bd25f (runs signoff-7 and signoff-8) has
these lengths, and stays a miss of this check.

Fix: a chain that borrows an end gives its home strip, in return, its own flop nearest the borrowed one, so every
chain keeps the length of its strip (place stage log: ``2 ends taken from other strips, 2 flops given back``).
The check then passes on the placed DEF:

.. code-block:: text

   check_floorplan: PASS, 114 checks

The change moves two flops between chains before the incremental placement, so the flow builds a new layout
from placement on.

Run closure-5a: the new layout, ECO of three rounds
----------------------------------------------------

Up to global and detailed routing the new layout was as good as the released one (route stage: setup +11.8 ps,
hold +8.0 ps), but its extracted trunk nets came out over the clock limit, where the tree stage's estimate had
not shown it (the tree stage resizes trunk nets and does not repeat them since record closure-4):

.. code-block:: text

   clkbuf_8_5_0_clk/A                     50.00   67.36  -17.36 (VIOLATED)
   clknet_leaf_0__027690__tree_copy/A     50.00   62.83  -12.83 (VIOLATED)
   clkbuf_leaf_378_clk/A                  50.00   61.54  -11.54 (VIOLATED)
   clkbuf_2_0_0_clk/A                     50.00   52.52   -2.52 (VIOLATED)

The ECO stage repeated them, among them the level-1 trunk net ``clknet_1_0_0_clk``, which puts a buffer above
half of the tree. Its third and last round ended on that:

.. code-block:: text

   Eco: round 1, setup 11.8 ps, hold 8.0 ps, 7 slew violations
   Eco: round 2, setup 11.8 ps, hold 8.1 ps, 6 slew violations
   Eco: round 3, setup -2.7 ps, hold 8.1 ps, 1 slew violations
   final: setup WNS -20.5 ps, TNS -77.7 ps; hold WNS 2.3 ps

Run closure-5b: ECO of up to six rounds
---------------------------------------

The ECO stage now repairs for up to six rounds. Round 4 measured what round 3 had left, and round 5 repaired it:

.. code-block:: text

   Eco: round 4, setup -20.5 ps, hold 2.3 ps, 0 slew violations
   Eco: round 5, setup -0.0 ps, hold 8.0 ps, 0 slew violations
   Eco: round 6, setup -0.0 ps, hold 8.0 ps, 0 slew violations
   final: setup WNS -0.0 ps, TNS -0.0 ps; hold WNS 8.0 ps; worst clock pin slew 40.1 ps

The own checks on this layout:

.. code-block:: text

   clock_tree: PASS worst clock pin slew 47.8 ps at clknet_1_0_0_clk_low_repeater103225/A (SS aged, limit 50),
   0 pins over; worst data pin slew 72.1 ps at load_slew102923/Y (limit 80), 0 pins over; insertion core_clk
   393-495 ps, reg_clk 182-185 ps; ... port registers SS 0 of 1457 over, worst -12.6 ps, FF 0 of 1457 over,
   worst -16.4 ps
   scan_shift: PASS 32 of 32 chains shift (25458 scan flops, chains of 613 to 802, 866 shift cycles)

The flow has read setup 4 to 9 ps worse than sign-off on earlier layouts (3.9 ps on the released one). Sign-off's
slack and electrical checks on this layout (run q14, ``signoff run --only slack,electrical``, six jobs) read
+6.8 ps where the flow read -0.0 ps:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1293 s
   PASS  slack        54 of 54 items passed, 1298 s
   setup/func/SS | 0.006773 ns (at least 0), g_engine[1].u_engine.stage2_target[2]$_DFF_P_/QN to
                   g_engine[1].u_engine.result_address[16]$_DFF_P_/D
   setup/shift/SS | 0.081886 ns (at least 0), rst_n to u_write_former.g_result[0].read_select[12]$_DFFE_PP_/D
   hold/func/FF | 0.007738 ns (at least 0), g_engine[2].u_engine.g_entry[1].u_entry.list[47]$_DFF_P_/QN to
                  g_engine[2].u_engine.g_entry[1].u_entry.list[51]$_DFF_P_/SI
   slew/func/SS | 0 pins over; worst load_slew102923/Y 0.06989 ns (at most 0.08)

CI (``.ci/run``) then passed on a clean clone of commit 775be3d in 23.6 minutes, on a loaded machine: the
floorplan and scan check (114 of 114), the flow gate, the early sign-off and the equivalence proof. Its final
DEF and netlist equal those of closure-5b byte for byte. ``make handoff`` on the closure-5b build wrote and read
back every view (GDS, LEF pins, Liberty, netlist with SPEF, SDC: all PASS). The other sign-off checks, clocks among them, have not
run on this layout, so it is not signed off; release 1.0 stays the layout of commit a4bd25f.

The cause under both runs is the trunk: the tree stage's estimate does not say which trunk nets will come out
over the clock limit, and a repeater on one trunk net unbalances the tree below the level it sits on. Repeaters
placed by tree level, on every net of a level at once, would keep the tree balanced; that is not done yet.

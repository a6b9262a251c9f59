Macro clock lead on the layout of signoff-13 (development runs)
===============================================================

Run signoff-13 met every limit of the specification and every release 1.2 goal but clock power, and its layout
missed one target of the own clock tree check: the macro clock lead at FF was +24.2 ps at the two clock pins of
delay-line bank 1 (``u_delay_line.g_data[1].u_sram.u_macro``) against the 25 ps bar. These runs try to give
those pins their lead in the tree stage without moving the rest of the tree. Each build ran in a worktree of its
own with a copy of the base build folder, from the tree stage on, at 8 threads unless named. Own figures come
from ``make check_clock_tree``, flow figures from the final stage's report. No sign-off item was run on them.

The base
--------

Commit 49474e0 was built again from an empty build folder at 8 threads. The own clock tree check read exactly the
figures of signoff-13's build: clock pin 44.0 ps, spread 74.6 ps, port registers 0 of 1,457 over, trunk
unchanged, and a smallest lead of +24.2 ps. The tree stage's macro report (``cts_macro_clocks.rpt``) already
showed the cause there. After its three rounds of tap choices, the leads at the tree stage ran from 19.3 ps (bank
1) to 51.8 ps against the 40 ps aim. Bank 1 sits in the middle of the core, and no tree net within the 40 um
reach of its pins arrives early enough. The rounds also move a pin in the last round without timing it again.

Attempts
--------

11a
  Where the nearest taps miss the aim by over 6 ps, the rounds look for a tap up to 70 um away. Leads at the
  tree stage 24.2 to 54.9 ps: bank 1 came to 37.6 and 38.2 ps, but the valid bank's read clock dropped to
  24.2 ps and bank 4's read clock swung to 54.9 ps in the last round. Stopped after the tree stage.

11b
  The same with a 90 um reach, at 4 threads: leads 29.2 to 51.8 ps at the tree stage. Stopped after the tree
  stage, since a build at 4 threads does not repeat the 8-thread layout.

11c
  90 um reach, and each pin returns to the tap that came nearest the aim in any round (``runs/closure-11.patch``,
  on top of 49474e0). Leads at the tree stage 31.5 to 51.8 ps. Once routed, every macro had its lead, but the
  tree moved. The farther taps hang macro buffers on longer tap wires, the sizing passes that follow resized
  other drivers, and the tree came out with 1,347 trunk nets in place of 1,340.

11d
  HEAD's rounds unchanged, and only pins still under 22 ps at the tree stage take a farther tap (90 um). Two
  pins moved, both of bank 1. Once routed, every macro had its lead (+25.6 ps smallest, at engine 0's low list
  bank) and the spread fell to 70.2 ps, but six clock pins came out over the 45 ps target (47.0 ps at
  ``clkbuf_2_1_0_clk/A``), the ECO stage took four rounds, and 127,860 cells were placed. Not adopted.

========================================  ==================  ==================  =======================
own check or flow figure                  49474e0 (base)      11c                 target
========================================  ==================  ==================  =======================
macro clock lead at FF, smallest          +24.2 ps (2 under)  +36.1 ps (0 under)  at least 25 ps
worst clock pin, SS aged                  44.0 ps             49.1 ps (3 over)    at most 45 ps
core_clk insertion spread, SS             74.6 ps             84.6 ps             at most 78 ps
port registers, SS and FF                 0 of 1,457 over     0 of 1,457 over     35.7 ps window
trunk changed after the tree stage        0                   0                   none
setup WNS, final stage                    +11.7 ps            +10.0 ps
hold WNS, final stage                     +10.2 ps            +11.3 ps
ECO rounds                                3                   3                   fewer than 6
placed cells                              126,126             127,439
========================================  ==================  ==================  =======================

.. code-block:: text

   11c, make check_clock_tree
   clock pin slew, SS aged, release 1.2 target        45 ps  49.1 ps, 3 pins over          FAIL
   core_clk insertion spread, SS aged, release 1.2    78 ps  84.6 ps                       FAIL
   macro clock lead on the mean core_clk register, FF 25 ps  smallest +36.1 ps, 0 of 30    pass
   worst clock pin slew 49.1 ps at clknet_leaf_3_clk_taps_copy/A

Result
------

11c traded one missed target for two, and 11d one for another (the clock pin), so neither was adopted. A whole sign-off run on a clean clone of its commit
(a4c4e65, kept off main) was started and stopped in its layout stages once the own check on 11c's identical
development build had failed, so no sign-off figure exists for it. Main
keeps the tree stage of signoff-13, and the macro clock lead stays open there at +24.2 ps. Like every clock
change of closure-9 and closure-10, a change to a few macro taps moves the whole tree once placed and routed,
so the fix has to come with a tree that holds its balance across such changes.

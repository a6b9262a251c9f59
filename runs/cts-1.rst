First clock tree
================

The first clock tree was built on the placement of the whole RTL (78,120 synthesized cells, four engines) with
the flow at commit a1bdf46. Both clocks got their own tree from LVT buffers (BUFx4f to BUFx16f, with a BUFx24 at
the root), aimed at 40 ps on tree nets and 45 ps at the sinks, under the 50 ps clock limit of the long-life
set-up, with the skew held to 25 ps. The stage then repaired design rules, setup at SS aged and hold at FF in one
session with both corners loaded, on placement parasitics.

The trunk, from the root down to the last buffer level, is reserved for M6 and M7. In this router the clock
layer range applies to exactly the clock nets that reach no register, clock gate or macro clock pin, which is
the trunk, while the leaf nets take the signal layers. The layers are only fixed at routing, so the trunk result
is in run record route-1. Leaf wires were estimated on M5, where most of them end up.

===========================================  ====================  ==================================
Figure                                       Placement             Clock tree
===========================================  ====================  ==================================
clocks                                       ideal                 propagated, placement parasitics
setup WNS / TNS, SS aged                     0 / 0 ps              +12.7 / 0 ps
hold WNS, FF                                 not timed             +4.8 ps
cells, without taps                          117,330               138,271
cell area, with taps                         18,654 um2            20,884 um2
utilization, with macros                     72.6%                 77.0%
SLVT share                                   12.6%                 9.9%
tree buffers                                 none                  2,898, and 21 macro clock buffers
hold buffers                                 none                  16,633
===========================================  ====================  ==================================

Tree
----

The ``core_clk`` tree drives 24,845 registers in 12 levels, and the ``reg_clk`` tree 613
registers in 6. The tree's own figures were 336 to 355 ps of latency and 18.5 ps of skew for ``core_clk``, and
165 to 167 ps with 2.2 ps for ``reg_clk``. The stage report, which takes both clocks together, gave:

::

   latency slow 183.6 to 407.4 ps, spread 223.8 ps, 25479 registers
   latency fast 88.1 to 203.9 ps, spread 115.8 ps, 25479 registers
   worst clock pin slew 42.5 ps at u_delay_line.g_data[2].u_sram.u_macro/rclk

The timer's setup skew of 242 ps on ``core_clk`` is not a tree fault. Its target is a clock gate, which sits
about 165 ps into the tree against 400 ps for the last register, and the clock gates' enable paths are timed with
that lead. The on-chip variation on the tree is large too: late 1.1235 against early 0.95 over about 330 ps of
unshared tree costs up to about 55 ps between far branches, less the common path.

Macro clocks
------------

Every macro input needs 50 ps of hold at FF against a flop clock-to-output of about 35 ps, so the macros are
clocked about 40 ps before their input registers. The 30 macro clock pins were taken off the clock net before the
tree was built. Afterwards each macro got its own BUFx16f, hung on the tree net whose FF arrival brings the macro
about 40 ps ahead of the mean register arrival (187.0 ps at FF), in a first choice and three rounds of re-choice
on the timed delay. Only tree nets within 40 um of the macro are taken.

::

   registers 187.0 ps at FF
   g_engine[1].u_engine.u_meta.u_macro              clk    180.5 ps,   6.5 ps ahead, slew 22.9 ps at SS
   g_engine[3].u_engine.u_list_high.u_macro         clk    139.7 ps,  47.4 ps ahead, slew 23.8 ps at SS
   u_delay_line.g_data[0].u_sram.u_macro            wclk   147.1 ps,  40.0 ps ahead, slew 40.7 ps at SS

The nine delay-line macros came out 37.6 to 43.4 ps ahead, and the engine macros 6.5 to 47.4 ps. Engine 1's
metadata macro has only 6.5 ps, because no tree net of the right arrival lies within 40 um of it. Two other
choices were tried and dropped. A tap taken anywhere on the die made the tap net slow, up to 88 ps at the
macro buffer inputs. A buffer placed near its tap, with the long wire after it, gave up to 205 ps at the macro
clock pins.

Hold
----

Hold repair inserted 16,633 buffers, 3.3% of the area, and moving cells aside for them took setup from +17.3 to
-2.9 ps before the last setup pass brought it back to +12.7 ps. Nearly all are on scan shift paths. The layout
constraints leave ``scan_en`` free, so that hold repair sees the path from each flop's output to the next flop's
scan input, which has no logic in it. In the final layout the hold-buffer chains end at 14,357 scan inputs and
1,323 data inputs. The count grows to 20,392 after routing and 23,535 after the ECO (run record route-1).

A first try left ``scan_mode`` free as well and made only ``scan_en`` a false path. The paths from
``scan_mode`` into ``reg_clk`` registers, timed as a core-to-register transfer with a 2 ps window, read -720 ps,
and setup repair stalled on them because it spends least on a far miss. ``scan_mode`` is now a false path in the
layout constraints too. Every sign-off mode holds both pins constant.

Transition
----------

The register and macro clock pins stayed under the 50 ps limit, but the stage's electrical report still listed
clock-network pins over it, and four repair buffers over the 80 ps data limit:

::

   load_slew86008/A                       80.00  103.15  -23.15 (VIOLATED)
   u_delay_line.u_valid_sram.u_macro_clock_buffer/A   50.00   64.48  -14.48 (VIOLATED)
   clkbuf_6_22__f_clk/A                   50.00   64.19  -14.19 (VIOLATED)
   clkbuf_5_10_0_clk/Y                    50.00   63.21  -13.21 (VIOLATED)
   u_delay_line.g_data[2].u_sram.u_macro_clock_buffer/Y   50.00   52.93   -2.93 (VIOLATED)

These are three tree buffers of the sixth level (63 to 64 ps at their inputs), two macro clock buffer inputs, and
the outputs of all nine delay-line macro clock buffers (51.5 to 52.9 ps). The data slews were repaired in later
stages, and none is left in the final layout. The clock pins were left to the ECO stage, and some are still
open (run record route-1).

Not checked here
----------------

Everything above uses placement parasitics, so the figures are estimates. Clock pins inside the tree were over
the limit and were not mended in this stage. The trunk layers were not checked until the route. Timing into and
out of the macros rests on their typical-only views. Sign-off was not run on this database.

Kolkata-RRE integration notes
=============================

Kolkata-RRE is handed to the NIC top as one hard block, level ``rre``, placed twice on the chip: one instance
serves each network port, and the two share nothing inside the block. Each instance is a rectangle of 254.016 by
211.680 um with its own 21 SRAM macros, its own power straps on M9 and its pins on three edges. The parser feeds
it from the west, the PCIe write engine takes host writes and completions on the east, and software and scan
reach it on the north. What is seen at the ports and registers is specified in the interface document. This page
gives what the top owner needs to place, connect, time and power the block.

The figures below come from run signoff-19, a whole sign-off run of commit 36f4acb that built the layout in a
clean clone with an empty build folder, unless they are marked as release 1.1's. The hand-off note gives them in
full, with the report lines behind them. The block at HEAD is not signed off: signoff-19 ended in SIGNOFF OPEN
because its cell area and clock power miss release 1.2's goals (hand-off note, section Status), while every limit
of the specification that the sign-off measures is met. Release 1.1 (run signoff-10, tag ``v1.1``) stays the last
signed-off release, but its RTL carries the four faults of run record repair-1, so the top should integrate the
views of the layout at HEAD, not release 1.1's. ``make handoff`` built them on the build of signoff-19 and read
each one back.

Views
-----

``make handoff`` builds every view from the checkout, running the flow from synthesis as far as needed, and
reads each view back once it is written. The Liberty views are written one corner per session, because a session
with several corners loaded gives every view the slow corner's clock-to-output times. They are timed with the
functional constraints.

===========  ===================================  =====================================================
View         File                                 Contents
===========  ===================================  =====================================================
GDS          ``build/rre/final.gds``              routed block merged with the kit's cell layouts
LEF          ``build/rre/views/rre.lef``          abstract with pins, M9 supply straps and obstructions
Liberty SS   ``build/rre/views/rre_slow.lib``     0.63 V, 100 C, with the long-life aging derates
Liberty TT   ``build/rre/views/rre_typical.lib``  0.70 V, 25 C
Liberty FF   ``build/rre/views/rre_fast.lib``     0.77 V, 0 C, unaged, for hold
Netlist      ``build/rre/views/rre.v``            final netlist without tap and filler cells
SPEF         ``build/rre/views/rre.spef``         parasitics of the final layout, one extraction model
SDC func     ``build/rre/views/rre_func.sdc``     functional mode, both clocks at speed
SDC shift    ``build/rre/views/rre_shift.sdc``    scan shift, both clocks at 10 ns
SDC capture  ``build/rre/views/rre_capture.sdc``  scan capture at speed
===========  ===================================  =====================================================

Each SDC reads on its own with the netlist. It is written flat from the project's constraints of its mode, with
their comments, and propagates the clocks through the block's trees. The port budgets name the clock pin of the
reference register (section Port budgets) with ``-reference_pin``, where the block's own constraints find that
register with a helper of the sign-off command. Driving cells, loads and corner derates belong to the top's nets
and corners, so they are left out. The Liberty views leave out exceptions given with ``-through`` or ``-to``, so a
few paths may read tighter than in the block's own timing.

The views pick their reference registers in the layout session, as the registers nearest the mean arrival at the
slow corner, which need not be the registers that sign-off picks (section Clocks). On release 1.1's layout the two
choices read within 0.4 ps of each other. On the layout of signoff-19 the views name
``g_engine[2].u_engine.u_partial_fifo.g_entry[8].entry_data[3]`` for ``core_clk`` and
``u_reg_port.u_open_fifo.g_entry[2].entry[39]`` for ``reg_clk``; how far they lie from sign-off's picks was not
measured.

Note that OpenSTA passes no rising edge through a clock gate whose test enable (SE) is held at 1, and leaves the
registers behind the gate unclocked and untimed. Release 1.1's shift SDC holds ``scan_en`` at 1, so a top that
times it in OpenSTA must release the gates' SE pins (``set_case_analysis 0`` on them), which times those
registers as behind an open gate. The view check does the same. From commit d81ca91 on, the shift SDC leaves
``scan_en`` free and times it against its 30% scan port budget at the shift clock, and the gates pass the clock.

The SRAM macros are the kit's abstract memories (``fakeram_256x128`` and ``fakeregfile_64x64``). The kit ships
no layout for them, so they are empty cells in the GDS, and their timing comes from a typical-only view derated
for the other corners. Every figure that involves a macro is therefore an estimate, and the real memories'
views must replace them before tape-out.

Outline and pins
----------------

The outline is the die of the block, with the core inset by 2.16 um on every side. The abstract obstructs every
layer from M1 to M9 over the whole outline, so the top routes no signal across the block and reaches the supply
only through the M9 straps.

=====  ==========  =====================================================  ====  ======================
Edge   Layers      Ports                                                  Pins  Span along the edge
=====  ==========  =====================================================  ====  ======================
West   M4, M6      ``in_*``                                               706   y 4.0 to 129.8 um
East   M4, M6      ``hw_*``, ``cq_*``                                     772   y 47.8 to 203.7 um
North  M5, M7      ``clk``, ``rst_n``, ``reg_*``, ``scan_*``              153   x 97.1 to 157.0 um
=====  ==========  =====================================================  ====  ======================

``clk`` sits at the north centre (x = 126.99 um) and ``reg_clk`` 8 um east of it, both on M7, 0.032 um wide
and 0.512 um deep. The other north pins lie within 30 um of the centre. The pin placer orders the west and east
pins by the placement, so their spans above are those of signoff-19's DEF and move a little with each layout.

Power
-----

The supply pins are the M9 straps: 46 of VDD and 47 of VSS, 1.6 um wide, running north to south over the
full core height. The two nets alternate every 2.7 um, so each rail repeats every 5.4 um. Below them the grid
ties M8, the M5 straps and the M1 and M2 rails together at the same 5.4 um pitch, and M5 straps reach the macros'
M4 supply pins. From commit 8954c30 on, the VSS straps on M8 are 1.6 um wide and the VDD straps 0.8 um; release
1.1's M8 straps are all 0.8 um. Over the delay-line macros the M5 straps stand at a 2.16 um pitch per net, so that every slice's
supply bars are reached four times per net (run record ir-1).

The NIC top's bumps are expected to land on the block's own M9, with 16 um pads on a 50 um pitch per rail. The
static IR drop limit of 2.5% per rail is then the whole on-die drop of the block. In a hierarchy the drops of the
levels add, so if the top feeds the block through a grid of its own, the 2.5% must be shared between the top and
the block, which then gets less than the 2.5% it is held to today. The IR analysis takes the bumps as
points every 2 um along the M9 straps under each pad (``signoff/rre.power.toml``, generated by
``flow/power_sources.py`` from the final DEF). The pad pattern there, a checkerboard of 20 pads per rail centred
on the block with VSS offset by half a pitch, is our assumption. The top's real bump map must replace it, and the
IR drop must then be run again.

With this pattern signoff-19 measured a static IR drop of 1.2039% (8.43 mV) on VDD and 1.2581% (8.81 mV) on VSS,
at 71.47 mW of power in the workload (func mode, TT), against the specification's estimate of about 91 mW. Both
worst points are row ends at leaf clock buffers, on VSS beside delay-line macro 1 and on VDD at the block's east
edge (hand-off note, section IR drop and power). A top with a grid of its own must leave the block at least these
drops, so its own grid may drop at most 1.2961% on VDD and 1.2419% on VSS up to the block's straps. The figures
are estimates, because the macros count with the specification's fixed power.

Clocks
------

The two clocks are asynchronous, and every crossing between them is inside the block. Each clock must run while
its reset is held, and ``reg_clk`` must also run from the fall of ``rst_n`` until STATUS.core_ready reads 1,
because the register side clears the open FIFO's write pointer only while it sees core_ready low. Without it, up
to seven opens posted before a core reset are applied again after it.

=========  ===========  ================  ======================  =====================  ============
Clock      Port         Period            Reference, SS aged      Reference, FF          Sinks
=========  ===========  ================  ======================  =====================  ============
core_clk   ``clk``      714 ps, 10 ns in  0.350907 ns             0.212452 ns            28,534 flops
                        scan shift                                                       21 macros
reg_clk    ``reg_clk``  5 ns, 10 ns in    0.172683 ns             0.102130 ns            613 flops
                        scan shift
=========  ===========  ================  ======================  =====================  ============

The reference arrival is the clock arrival at the register nearest the mean arrival of the clock's registers,
as signoff-19 found it on its own parasitics. The hand-off note names those registers. Sign-off puts the register
clock pins of ``core_clk`` at 332.6 to 387.9 ps at SS aged and 196.6 to 245.4 ps at FF, and those of ``reg_clk``
at 171.1 to 174.5 ps and 99.5 to 103.6 ps. The macros are clocked ahead of the registers on purpose, because
their inputs need more hold than a flop gives. The tree stage put every macro clock pin of this layout 27.1 to
46.6 ps ahead of the registers' mean at FF on its estimates, and the final stage gave the eight that led by less
than 30 ps SLVT buffers. The project's clock tree check, which measures that lead on the final parasitics, finds
it at least +27.6 ps on this build, against its 25 ps bar.

The Liberty views carry the insertion delay as clock tree path arcs. On release 1.1's views the read-back check
found 441.4 ps from ``clk`` to the ``in_credit`` register in the slow view and 282.2 ps in the fast one, about
67 ps and 57 ps more than that release's reference arrivals, because the arcs follow the block's latest register,
not its port registers. The top should therefore balance its tree to the reference arrivals, not to the Liberty
insertion (section Port budgets).

Port budgets
------------

Every data port is registered at the pins, and every output comes straight from a flop. The budgets are the
specification's and count from the clock arrival at the reference register of each clock (section Clocks).
Because of that reference, the clock of the parser and of the write engine must reach their interface registers
in step with it, 0.350907 ns after the edge at ``clk`` at SS aged and 0.212452 ns at FF in signoff-19. A parser
clocked earlier costs hold at the block's inputs, and a write engine clocked earlier loses the difference from
its 360 ps.

The registers of the data ports on ``core_clk`` are not clock gated and sit on port leaves of their own, at most
16 to a leaf buffer, grouped by place. These leaf buffers are put on the clock net before the tree is built, so
the tree builder balances each leaf, with the delay behind its buffer, against the rest of the tree within its
skew limit. The scan ports carry budgets too, so every chain begins and ends on an ungated flop, which takes a
port leaf like the others. In the layout of signoff-19 the tree stage put 1,369 registers on 96 port leaves, and
sign-off counts 1,369 port registers on ``core_clk``, so every one of them hangs on a port leaf. A gated register
on a port path would follow its gate instead, and this layout has none.

=======================================  =======  ==================================================
Ports                                    Budget   Meaning
=======================================  =======  ==================================================
``in_*``, ``hw_credit``, ``cq_ready``    320 ps   an input arrives at most 320 ps after the reference edge
``in_credit``, ``hw_*``, ``cq_*``        360 ps   the top keeps 360 ps of the cycle for its own path
``reg_*``                                2.5 ns   in and out, on ``reg_clk``
``scan_*``                               30%      of the chain's clock, in and out
=======================================  =======  ==================================================

Hold is met inside the block with a minimum input delay of 0, and no output changes before the reference edge.
Sign-off requires every register on a port path to be clocked within 5% of the period of the mean arrival, 35.7 ps
at 714 ps and 250 ps on ``reg_clk``. signoff-19 meets it in every mode and corner. The worst port register of
``core_clk`` is ``u_completion_queue.output_fields[45]`` at SS aged, clocked 0.018192 ns before the mean of
0.3509 ns, and ``u_write_former.hw_byte_en[41]`` at FF, 0.015116 ns before the mean of 0.2125 ns. None of the
1,369 is over. On ``reg_clk`` the worst is 0.0017353 ns from the mean at SS aged and 0.0026541 ns at FF.

Resets
------

Each clock domain has its own reset, synchronized inside the block through two flops and applied synchronously.
Each can be asserted alone. Hold a reset low for at least four cycles of its own clock, with the clock running,
so that every transfer output of the domain is low before release.

``rst_n`` clears the core and both credit links, so the parser and the write engine must share it with the block.
The engines then sweep their contexts for 256 cycles, and the west returns its first credit only when the sweep
ends. ``reg_rst_n`` clears the register side only, and the core keeps running. The first usable cycle of every
link after each reset is given in the interface document, section Resets.

In the functional mode each reset pin reaches only its synchronizer, and the constraints bound it to one core
period with no hold check. With ``scan_mode`` at 1 the pins drive the resets of every resettable flop directly.
The shift mode times ``rst_n`` on ``core_clk`` and ``reg_rst_n`` on ``reg_clk`` with the scan inputs' budget:
at most 30% of the clock after the reference edge, and a hold check against an arrival at the edge. The capture
mode, at speed, holds both pins at 1, so pattern generation must keep them high (resets inactive) through every
at-speed capture cycle. A capture at the shift clock may move them, because the shift mode times every path
from them at 10 ns with ``scan_en`` free.

Scan
----

The block has 32 scan chains, stitched by location in the layout and again in the order of the clock tree. In the
layout of signoff-19 chains 0 to 30 share the 28,534 flops of ``core_clk``, 920 or 921 each, and chain 31 holds
the 613 flops of ``reg_clk``. No chain crosses a clock domain, and every chain begins and ends on an ungated flop.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The RTL ties ``scan_out`` low, so a top-level simulation on the RTL sees zeros there, while the
netlist drives it from the chains.

=========  =============  ============================  ============================
Mode       ``scan_mode``  ``scan_en``                   Clocks
=========  =============  ============================  ============================
func       0              0                             714 ps and 5 ns
shift      1              free (1 in release 1.1)       both 10 ns
capture    1              0                             714 ps and 5 ns, at speed
=========  =============  ============================  ============================

Every scan flop has only an inverted output, so each stage of a chain inverts, and a chain of N flops passes
its input inverted when N is odd (the chains of 921 and 613 flops). Buffers and inverter pairs added by repair
do not change this. The chain order follows the placement and changes with each layout, so pattern generation
at the top must read it from the final netlist. The project's scan check, which shifts every chain with zero
delays, passed on the build of signoff-19. No capture cycle or pattern generation has been run.

Known limits
------------

signoff-19 ended in SIGNOFF OPEN, and release 1.1 stays the last signed-off release. These limits stand:

- The final netlist was proved equal to the synthesized one and compared with the RTL, with ``scan_en`` at 0 only
  and without the ``scan_out`` outputs. Against the RTL, 5 of 91,125 compare points rest on random cycles.
- Cell area (21,120 um2) and clock power (14.131 mW) miss release 1.2's goals of 19,500 um2 and 13.92 mW.
- The project's own clock tree check misses release 1.2's 45 ps
  clock pin target at one pin (47.3 ps, limit 50 ps), and its floorplan check misses its two utilization items
  (65.5% at the start and 76.4% placed), because the repairs' registers went into the fixed outline. The check
  lists both as misses at these figures.
- The macros' timing and power rest on their typical-only abstract views, and static IR drop on the assumed bump
  pattern above, so those figures are estimates. The worst setup path at SS aged (+22.5 ps) ends at a macro.
- DRC ran on 115 of the die's 572 windows. The kit has no LVS deck, so the GDS was traced to the cells' pins
  without device extraction.
- Sign-off does not prove the two hold false paths to the synchronizers' first stages, and its crossing check
  took ``scan_en`` as 0, so it searched no path along the scan chains.

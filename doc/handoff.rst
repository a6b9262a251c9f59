Kolkata-RRE hand-off note
=========================

Kolkata-RRE (level ``rre``) is the receive reassembly engine of the SmartNIC, a flat hard block on ASAP7 that
the chip places once for each network port. It runs ``core_clk`` at 1.4 GHz under the long-life set-up (SS,
0.63 V, 100 C, 7% aging derate on setup) and ``reg_clk`` at 200 MHz. ``make handoff`` builds its views for the
NIC top: the GDS, the LEF abstract, Liberty at SS aged, TT and FF, the netlist, the SPEF and a flat SDC for each
mode (``rre_func.sdc``, ``rre_shift.sdc``, ``rre_capture.sdc``). The integration notes describe the views, pins,
grid, resets and budgets, and this note gives the figures behind them.

Status
------

**The block at HEAD is not signed off.** Release 1.1 (run signoff-10, tag ``v1.1``) stays the last signed-off
release, but its RTL carries the four faults of run record repair-1: an idle context's open can wait behind an
open that waits for a partial, a completion held behind ``cq_ready`` sticks once 128 fragments pass it, fragments
of one to four beats run below one beat a cycle, and the reset pins have no hold check in the scan modes. The top
should therefore take the views of the layout at HEAD described here, not release 1.1's.

Every figure in this note comes from run signoff-19 unless it is marked as release 1.1's. signoff-19 built the
layout at HEAD in a clean clone of commit 36f4acb with an empty build folder and judged it, by ``make signoff
SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record``. Its summary reads:

.. code-block:: text

   signoff 1.6d: rre (block, asap7)
   PASS  equiv        6 of 6 items passed, 750 s
   PASS  rtl          7 of 7 items passed, 1772 s
           note: not a full proof: 5 of 91125 compare points rest on 20000 random cycles
   PASS  slack        54 of 54 items passed, 1830 s
   PASS  ir           2 of 2 items passed, 2146 s
   PASS  mutants      2 of 2 items passed, 3653 s
   PASS  clocks       24 of 24 items passed, 6654 s
   PASS  sdc          33 of 33 items passed, 6657 s
   OPEN  goals        7 of 9 items passed, 0 s
           fail cell_area_um2: 21120 (at most 19500) [open: ...]
           fail clock_power_mw: 14.131 (at most 13.92) [open: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rre (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

OPEN is not signed off. The open items are two of release 1.2's goals, both listed in ``signoff/pending``:

- Cell area is 21,120 um2 against 19,500 um2, because the RTL at HEAD is larger (29,147 registers against
  25,458 in the RTL for which the goal was set).
- Clock power is 14.131 mW against 13.92 mW (the tree builder's trunk, run records closure-9 and closure-10).

Every other check passed, among them slack, transition, constraints (the shift mode's ``rst_n`` budget
included), clocks, IR drop, DRC, LVS and the comparison of the RTL with the final netlist, and so did the other
seven goals. The project's own checks and the recovery report ran on the same build (run record signoff-19).
``make handoff`` then built the views of this layout and read each one back: the GDS, the LEF pins, the three
Liberty views, the netlist and SPEF, and the three SDC views all passed.

Aged slack
----------

The sign-off slack check passed in every mode and corner, and no endpoint had negative slack, so every TNS is 0.
Slack is in ns as the check writes it.

=======  =====================  =====================  ==================
Mode     Setup WNS, SS aged     Setup TNS, SS aged     Hold WNS, FF
=======  =====================  =====================  ==================
func     0.022543               0                      0.011312
shift    0.131577               0                      0.011312
capture  0.022543               0                      0.011312
=======  =====================  =====================  ==================

Hold at SS aged is 0.014758 ns in every mode. The worst setup path of func and capture runs inside engine 3, from
its write-back pick register to the write data of its metadata macro, so it rests on the macro's typical-only
view and is an estimate:

.. code-block:: text

   Startpoint: g_engine[3].u_engine.writeback_pick[2]$_DFF_P_
   Endpoint: g_engine[3].u_engine.u_meta.u_macro
                                           0.9268   data required time
                                          -0.9042   data arrival time
                                           0.0225   slack (MET)

In shift the worst is the register port's counter select into ``u_reg_port.read_hold[0]``, a crossing from
``reg_clk`` that is timed by its ``set_max_delay`` of 0.714 ns (slack 0.1316). The worst hold path at FF is the
same in every mode, a scan step between two data registers of the ingress stage:

.. code-block:: text

   Startpoint: u_ingress.data_q[426]$_DFF_P_
   Endpoint: u_ingress.data_q[361]$_DFF_P_
                                           0.2129   data required time
                                          -0.2242   data arrival time
                                           0.0113   slack (MET)

The flow's final stage, which times the functional SDC alone, reported setup WNS 15.5 ps (TNS 0.0 ps) and hold
WNS 11.8 ps (TNS 0.0 ps). It reads the same worst setup path 7.0 ps worse than sign-off. Its ECO stage allows
for a reading from 6 ps worse to 5 ps better than sign-off's, as earlier runs found, so this one lies 1 ps outside
that spread, on the safe side.

Transition
----------

The limits are 80 ps on data and 50 ps on clock pins. Sign-off's electrical check names the pin with the least
margin at each corner, and its clock check reads clock pins at TT only. The project's clock tree check reads
clock and data pins at SS aged on the final parasitics. The flow's final stage reads its own worst over the loaded
corners, on the ECO stage's parasitics.

==============  ======================  ===================================================================  ==========  ===========
Figure          Source                  Worst pin                                                            Transition  Pins over
==============  ======================  ===================================================================  ==========  ===========
data, SS aged   signoff-19, electrical  ``rebuffer45018/A``                                                  0.07646 ns  0
clock, SS aged  clock_tree              ``g_engine[3].u_engine.u_stage1_gate.u_icg/CLK``                     47.3 ps     0 of 29147
clock, SS aged  flow, final stage       ``g_engine[2].u_engine.g_entry[2].u_entry.list[48]$_DFF_P_/CLK``     38.8 ps     not counted
clock, TT       signoff-19, clocks      ``u_ingress.header_offset_q[9]$_DFF_P_/CLK``                         31.106 ps   0 of 29147
data, FF        signoff-19, electrical  ``load_slew91401/A``                                                 0.05337 ns  0
==============  ======================  ===================================================================  ==========  ===========

The worst data pin at SS aged stands 3.5 ps under the limit. The ECO stage's last reading found no clock net
over its own bar of 43 ps, but the clock tree check finds the clock input of engine 3's stage-1 gate at 47.3 ps,
over release 1.2's 45 ps target though under the 50 ps limit. That pin is the one load of a BUFx24 71 um away, a
trunk net that the tree stage estimated under its 37 ps aim and that the ECO stage may not split.

Clock layers
------------

The project's clock layer check measures the routed wire of every clock net by layer, with trunk nets from the
root to the last buffer level and leaf nets below it. On the build of signoff-19 it passed:

.. code-block:: text

   clock_layers: PASS 823 trunk nets, 32350 um, 0 with 0.0 um routed off M6/M7 beyond pin access; 2404 leaf
     nets, 56967 um, 0 with 0.0 um on M6 and above

The ECO stage routed nets again after that (17,654 in its first round), so these lines do not show where the
trunk wire ended up. On release 1.1's layout the check passed with 918 trunk nets and no wire off M6/M7 beyond
pin access (run signoff-10). It must be run on this layout before hand-over.

Clock arrival and port registers
--------------------------------

Sign-off's timing gives the clock arrival at every register clock pin, in ps, on its own parasitics:

=========  ======================  ================  ================
Clock      Clock pins              SS aged           FF
=========  ======================  ================  ================
core_clk   28,534 registers        332.6 to 387.9    196.6 to 245.4
reg_clk    613 registers           171.1 to 174.5    99.5 to 103.6
=========  ======================  ================  ================

The spread of ``core_clk`` at SS aged, 55.3 ps, is the clock skew of the goals check (at most 69.7 ps). The 21
macros are clocked ahead of the registers, because their inputs need more hold than a flop gives. The tree stage
put every macro clock pin 27.1 to 46.6 ps ahead of the registers' mean at FF on its estimates, the three macros of
engine 1 included, and the final stage gave the eight pins that led by less than 30 ps on the ECO stage's
parasitics (delay-line macros 1, 4 and 7 and the valid macro, 26.2 to 29.7 ps) SLVT buffers of the same
footprint. After that swap the project's clock tree check finds the smallest lead +27.6 ps, at the write clock of
delay-line macro 4, and no pin of the 30 under its 25 ps bar. It finds the ``core_clk`` insertion spread at SS
aged 62.1 ps (target 78 ps), every port register inside the window at SS and FF, and no trunk net or cell
changed since the tree stage.

The port budgets of every mode count from the clock arrival at a reference register, the one whose arrival is
nearest the mean over the registers of its clock. signoff-19 found these, the same in every mode:

========  =======  =================================================================  ===========
Clock     Corner   Reference clock pin                                                Arrival, ns
========  =======  =================================================================  ===========
core_clk  SS aged  ``g_engine[3].u_engine.g_entry[2].u_entry.list[124]$_DFF_P_/CLK``  0.350907
reg_clk   SS aged  ``u_reg_port.u_open_fifo.g_entry[0].entry[26]$_DFF_P_/CLK``        0.172683
core_clk  FF       ``u_write_former.g_result[0].g_entry[10].word[56]$_DFF_P_/CLK``    0.212452
reg_clk   FF       ``u_reg_port.u_open_fifo.g_entry[1].entry[73]$_DFF_P_/CLK``        0.102130
========  =======  =================================================================  ===========

The SDC views name the reference registers that the layout session picks at the slow corner:
``g_engine[2].u_engine.u_partial_fifo.g_entry[8].entry_data[3]`` on ``core_clk`` and
``u_reg_port.u_open_fifo.g_entry[2].entry[39]`` on ``reg_clk``, not the same registers as sign-off's.

Sign-off holds every register on a port path within 5% of the period of the mean, 35.7 ps on ``core_clk``
and 250 ps on ``reg_clk``. Its worst register in each case:

========  =======  ========================================  ===========  ========  =================  =========
Clock     Corner   Worst port register                       Arrival, ns  Mean, ns  From the mean, ns  Over
========  =======  ========================================  ===========  ========  =================  =========
core_clk  SS aged  ``u_completion_queue.output_fields[45]``  0.3327       0.3509    0.018192           0 of 1369
core_clk  FF       ``u_write_former.hw_byte_en[41]``         0.1973       0.2125    0.015116           0 of 1369
reg_clk   SS aged  ``u_reg_port.reg_rdata[15]``              0.1744       0.1727    0.0017353          0 of 83
reg_clk   FF       ``u_reg_port.address[7]``                 0.09947      0.1021    0.0026541          0 of 83
========  =======  ========================================  ===========  ========  =================  =========

The worst register of ``core_clk`` is clocked early, not late. Every scan chain begins and ends on an ungated
flop, which the tree stage hangs on a port leaf with the other port registers (1,369 registers on 96 port
leaves, the same 1,369 that sign-off counts). In the shift mode ``scan_en`` reaches every scan flop, so there
sign-off counts all 28,534 registers of ``core_clk`` as port registers, against 5% of the 10 ns shift clock. The
worst of them stands 0.036989 ns from the mean at SS aged.

The input and output budgets count from the reference arrival, not from the edge at ``clk``. The top must
therefore clock the parser's output registers and the write engine's interface registers at that arrival,
0.350907 ns after the edge at ``clk`` at SS aged and 0.212452 ns at FF. A parser clocked earlier launches its data
early, which costs hold at the block's input registers, whose minimum input delay is 0. A write engine clocked
earlier loses the same time from the 360 ps that the output budget leaves it. ``reg_clk`` needs the same care for
the register port, at 0.172683 and 0.102130 ns. Note that the Liberty views carry a longer clock insertion. On
release 1.1's views the read-back check found 441.4 ps from ``clk`` to the ``in_credit`` register in the slow
view and 282.2 ps in the fast one, about 67 ps and 57 ps more than that release's reference arrivals, because the
Liberty clock tree arcs follow the block's latest register, not its port registers. A tree balanced against the
Liberty insertion would clock the top's registers late by that much, so the top should balance to the arrivals
above. On this layout's views the read-back check finds 500.4, 366.0 and 289.5 ps from ``clk`` to ``in_credit``
in the slow, typical and fast views, of which 373.2, 291.8 and 246.4 ps is clock insertion.

IR drop and power
-----------------

signoff-19 ran static IR drop at the power of the workload, with ideal supplies at the bump points of
``signoff/rre.power.toml``:

=====  ===========  =====  =========================================================================
Rail   Drop         mV     Worst instance
=====  ===========  =====  =========================================================================
VDD    1.2039%      8.43   ``_101190_`` at (251.397, 98.55) um
VSS    1.2581%      8.81   ``clkbuf_leaf_34_clk`` at (107.406, 109.08) um
=====  ===========  =====  =========================================================================

The worst VSS point is again the left end of a row segment on the east side of delay-line macro 1, now at a leaf
clock buffer (BUFx12f). The worst VDD point is the east end of a row at the block's east edge, beside another
leaf clock buffer. Both rails stay more than 1.2% of the supply below the limit.

We assume the top's bumps land on the block's own M9: 20 pads per rail, 16 um wide on a 50 um pitch, centred on
the block, with the VSS pads offset by half a pitch in both directions. Each pad becomes points every 2 um along
the M9 straps of its rail beneath it (544 points on VDD and 512 on VSS). The top's real bump map must replace
this pattern, and the analysis must then run again.

The specification's limit of 2.5% per rail then covers the block's whole on-die drop. If the top feeds the block
through a grid of its own, the two drops add, and the top must leave the block at least the drop that signoff-19
measured, 1.2039% on VDD and 1.2581% on VSS. The top's own grid may then drop at most 1.2961% on VDD and 1.2419%
on VSS up to the block's straps.

The power at the workload is 71.47 mW (``test=workload``, mode func, corner TT, over 9,682.911 ns). The macros
take 32.912 mW of it, the clock network 14.131 mW, the registers 12.939 mW and the logic 11.490 mW. Leakage is
0.308 mW of the total.

Scan
----

The block has 32 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``. The place stage of the flow that built
signoff-19 put 28,534 scan flops on ``core_clk``, shared by chains 0 to 30, and 613 on ``reg_clk``, all on chain
31. Every chain begins and ends on an ungated flop, and this time no chain had to take its ends from another
strip. Traced along the SI pins of the final netlist, chains 0 to 30 hold 920 flops (17 chains, chain 0 among
them) or 921 (14 chains). Every scan flop has only an inverted output, so a chain of N flops passes its input
inverted when N is odd (the chains of 921 and 613 flops). Repair put an even number of inverters into every
chain, so they do not change this. The project's scan shift check shifted all 32 chains of the final netlist
(29,147 scan flops, 985 shift cycles). Its floorplan and scan check passed every chain, pin and layer item and
missed its two utilization items: 65.5% at the start against a band of 60.5 to 63.5% set for the first synthesis,
and 76.4% placed against its 75% cap, because the repairs' registers went into the outline fixed at RTL freeze.
The check lists both as misses at these figures.

=========  =============  ===========  ======================================
Mode       ``scan_mode``  ``scan_en``  Clocks
=========  =============  ===========  ======================================
func       0              0            ``core_clk`` 714 ps, ``reg_clk`` 5 ns
shift      1              free         both 10 ns
capture    1              0            ``core_clk`` 714 ps, ``reg_clk`` 5 ns
=========  =============  ===========  ======================================

Release 1.1's shift mode held ``scan_en`` at 1. From commit d81ca91 on it is free there (next section).

Scan enable
-----------

``scan_en`` is timed in the shift mode, at the 10 ns shift clock, because the tester switches it between the
last shift pulse and the capture pulse at that clock. The func and capture modes hold it at 0. Its budget is the
specification's share for scan ports, 30% of the clock that times it, an input delay of 0 to 3.0 ns from the mean
arrival of ``core_clk``. The path runs from the port through three delay cells and a tree of 2,315 buffers on four
levels, built by location after placement, to the SE pins of the 29,147 scan flops and the 602 clock gates. The
layout constraints time its hold at the functional period, so that the flow repairs it, and drop its setup there.

Release 1.1's constraints held ``scan_en`` at 1 in shift, so its release runs timed no path from it. signoff-19
timed every path from ``scan_en`` in shift, and its slack check passed there at every corner (setup +131.6 ps
and hold +14.8 ps at SS aged, the worst of all shift paths, neither of them from ``scan_en``). Its timing of the
shift mode gives the scan enable's own figures:

================================  =================  =================  ==========================================================================
Figure                            SS aged            FF                 Pin at SS aged
================================  =================  =================  ==========================================================================
setup slack, scan flops           +5.618 ns          +6.347 ns          ``g_engine[3].u_engine.g_entry[1].u_entry.base[17]$_DFF_P_/SE``
setup slack, clock gates          +5.456 ns          +6.257 ns          ``g_engine[3].u_engine.g_entry[0].u_entry.u_static_gate.u_icg/SE``
hold slack, scan flops            +315.6 ps          +157.8 ps          ``g_engine[1].u_engine.stage1_generation[4]$_DFF_P_/SE``
hold slack, clock gates           +396.7 ps          +205.1 ps          ``g_engine[1].u_engine.u_partial_fifo.u_head_gate.u_icg/SE``
================================  =================  =================  ==========================================================================

At FF the worst scan flop for hold is ``g_engine[1].u_engine.g_entry[2].u_entry.list[62]$_DFF_P_``, and the other
pins are those of SS aged. The hold slack at the enable pins, over 150 ps at FF, shows that the three delay cells
at the root are more than the tree needs. The worst transition in the tree and the delay from the port to the SE
pins come from ``flow/scan_enable_report.tcl``, which was not run on this layout. The same constraints on release
1.1's layout gave hold of +1.3 ps at SS aged and +7.3 ps at FF at the scan flops' SE pins, because release 1.1's
flow did not repair that hold.

Estimates and what was not run
------------------------------

The SRAM macros are the kit's abstract views. Their timing is a typical-only view, derated for the other
corners, so every path through a macro is an estimate, the worst setup path among them. Their power is the
specification's fixed figure, so the power and the IR drop are estimates too, and they are empty cells in the
GDS. The activity comes from a simulation without cell delays, which leaves out glitch power. The bump pattern
above is our assumption.

signoff-19 left these unchecked or partly checked:

- The final netlist was proved equal to the synthesized one (804 outputs, 29,147 registers, 2,964 macro inputs)
  and compared with the RTL, with ``scan_en`` at 0 only and without the 32 ``scan_out`` outputs. Against the RTL,
  5 of 91,125 compare points (``u_completion_queue.reservations[4]`` to ``[8]``) rest on 20,000 random cycles,
  not on a proof.
- The DRC deck ran on 115 of the die's 572 windows, and 71,554 markers in 13 rules that stock blocks also break
  were not judged. The kit has no LVS deck, so the GDS was traced to the cells' pins without device extraction,
  and it has no antenna rules.
- The crossing check took ``scan_en`` as 0, so it searched no path along the scan chains, and it checks structure
  only. The 1,126 crossings from ``rst_n`` and ``reg_rst_n`` in the shift mode are listed with a reason and not verified.
- Sign-off does not prove the two hold false paths to the synchronizers' first stages in the crossing
  constraints.
- The record check wrote 19 figures to the clone's ``runs/signoff.csv`` and compared none.

The project's own checks ran on the build of signoff-19 (``make -k checks``). The long-life SDC, four-state (RTL
and netlist), SLVT share (11.6%), scan shift, clock layer and flow gate checks passed. The clock tree check failed
on release 1.2's 45 ps clock pin target alone. The floorplan and scan check listed its two utilization items as
misses at these figures and met the other 112. No capture cycle or pattern generation has been run. ``make
handoff`` built the views of this layout on the build of signoff-19, and every read-back check passed.

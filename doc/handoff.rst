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

**The block is signed off** (release 1.1). Every figure here comes from the release run signoff-10 (``make
release``, which runs ``signoff run signoff/rre.toml --release``) or from the project's own checks (``make
checks``), both on the build that this run made from a clean checkout of commit 8f67423 with an empty build
folder, on the layout of commit 775be3d (the flow's inputs are unchanged from that commit to the run's checkout).
The whole run signoff-9, from a clean checkout of commit 3a34597, had built the same layout, ended in SIGNOFF PASS
and recorded its figures in ``runs/signoff.csv``. signoff-10 built the layout again on another machine and judged
it under the release bars; its record check found the 21 recorded figures equal:

.. code-block:: text

   signoff 1.6d: rre (block, asap7)
   PASS  electrical   19 of 19 items passed, 897 s
   PASS  slack        54 of 54 items passed, 904 s
   PASS  clocks       24 of 24 items passed, 4472 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The views that go with this note were built by ``make handoff`` on the same build, and every read-back check
passed.

The layout that the flow builds at HEAD (commit a43c4c3, run signoff-15) is not a release: its whole run met every
limit of the specification and every release 1.2 goal but clock power, and ended in SIGNOFF OPEN on that one
(README, section Layout at HEAD). It is the layout of run signoff-13 (commit 48840d8) with seven macro clock
buffers on SLVT cells of the same footprint. Only its scan enable figures are given here. Hand the top release 1.1's views.

Aged slack
----------

The sign-off slack check passed in every mode and corner, and no endpoint had negative slack, so every TNS is 0.
Slack is in ns as the check writes it.

=======  =====================  =====================  ==================
Mode     Setup WNS, SS aged     Setup TNS, SS aged     Hold WNS, FF
=======  =====================  =====================  ==================
func     0.006773               0                      0.007738
shift    0.081886               0                      0.007738
capture  0.006773               0                      0.007738
=======  =====================  =====================  ==================

Hold at SS aged is 0.016969 ns in every mode. The worst setup path of func and capture runs inside engine 1,
from its stage-2 target register to the address of its result, both behind clock gates, and its launch clock
passes the two repeater pairs that the ECO stage put on the level-1 trunk net (run record signoff-9):

.. code-block:: text

   Startpoint: g_engine[1].u_engine.stage2_target[2]$_DFF_P_
   Endpoint: g_engine[1].u_engine.result_address[16]$_DFF_P_
                                           1.0955   data required time
                                          -1.0888   data arrival time
                                           0.0068   slack (MET)

In shift the worst is ``rst_n`` into ``u_write_former.g_result[0].read_select[12]``, which is timed by its
``set_max_delay`` of 0.714 ns (slack 0.0819). The worst hold path at FF is the same in every mode, a scan step
between two interval-list bits of one entry of engine 2:

.. code-block:: text

   Startpoint: g_engine[2].u_engine.g_entry[1].u_entry.list[47]$_DFF_P_
   Endpoint: g_engine[2].u_engine.g_entry[1].u_entry.list[51]$_DFF_P_
                                           0.2309   data required time
                                          -0.2386   data arrival time
                                           0.0077   slack (MET)

The flow's final stage, which times the functional SDC alone, reported setup WNS -0.0 ps (TNS -0.0 ps) and hold
WNS 8.0 ps (TNS 0.0 ps): it reads setup 6.8 ps worse than sign-off, within the margin that its ECO stage states.

Transition
----------

The limits are 80 ps on data and 50 ps on clock pins. Sign-off's electrical check names the pin with the least
margin at each corner, and its clock check reads clock pins at TT only, so the clock transition at SS aged comes
from the project's clock tree check.

==============  ======================  ==========================================================================  ==========  ===========
Figure          Source                  Worst pin                                                                   Transition  Pins over
==============  ======================  ==========================================================================  ==========  ===========
data, SS aged   signoff-10, electrical  ``load_slew102923/Y``                                                       0.06989 ns  0
data, SS aged   own clock tree check    ``load_slew102923/Y``                                                       72.1 ps     0 of 448466
clock, SS aged  own clock tree check    ``clknet_1_0_0_clk_low_repeater103225/A``                                   47.8 ps     0 of 29224
clock, TT       signoff-10, clocks      ``g_engine[1].u_engine.g_entry[1].u_entry.expected_length[2]$_DFF_P_/CLK``  27.164 ps   0 of 25458
data, FF        signoff-10, electrical  ``clkbuf_leaf_4__027710_/A``                                                0.04321 ns  0
==============  ======================  ==========================================================================  ==========  ===========

The own check found 724 data pins with no transition (the first ``_132519_/L``), which it does not count. The
worst clock pin at SS aged is the input of the second repeater that the ECO stage put on the level-1 trunk net
``clknet_1_0_0_clk``; it stands 2.2 ps under the limit.

Clock layers
------------

The project's clock layer check measured the routed wire of every clock net by layer, in um, without vias. Trunk
nets run from the root to the last buffer level and leaf nets below it. M1, M8 and M9 carry no clock wire.

=========  =====  ======  ======  ======  ========  ========  ========  ========  ========
Clock      Class  Nets    M2      M3      M4        M5        M6        M7        Total
=========  =====  ======  ======  ======  ========  ========  ========  ========  ========
core_clk   trunk  865     41.4    40.0    66.4      36.9      12728.7   19244.2   32157.5
core_clk   leaf   2761    359.0   201.4   16952.2   23885.7   0.0       0.0       41398.2
reg_clk    trunk  53      1.8     1.7     2.6       1.5       166.7     401.1     575.5
reg_clk    leaf   59      9.0     5.4     336.1     339.0     0.0       0.0       689.5
=========  =====  ======  ======  ======  ========  ========  ========  ========  ========

.. code-block:: text

   clock_layers: PASS 918 trunk nets, 32733 um, 0 with 0.0 um routed off M6/M7 beyond pin access;
                 2820 leaf nets, 42088 um, 0 with 0.0 um on M6 and above

The 192.4 um of trunk wire below M6 lies within 1 um of the cells that it connects, and is counted as pin access.

Clock arrival and port registers
--------------------------------

The project's clock tree check gives the insertion delay of each clock as the late arrival at its clock pins, in
ps, on the final parasitics:

=========  ======================  ================  ================
Clock      Clock pins              SS aged           FF
=========  ======================  ================  ================
core_clk   24,845 registers        393.1 to 495.4    221.3 to 296.2
core_clk   21 macros               302.0 to 457.0    182.5 to 260.1
reg_clk    613 registers           181.9 to 185.0    101.0 to 106.6
=========  ======================  ================  ================

The three macros of engine 1 are not clocked ahead of the registers as the others are: the tree stage found no
tap within 40 um that gave them the 40 ps lead, and on its estimates at FF put the two list macros 27.9 and 16.9
ps after the registers' mean and the metadata macro 7.4 ps ahead of it (the others are 22 to 46 ps ahead). Hold
repair covers their inputs, and sign-off's hold passes.

The port budgets of every mode count from the clock arrival at a reference register, the one whose arrival is
nearest the mean over the registers of its clock. signoff-10 found these, the same in every mode:

========  =======  ================================================================  ===========
Clock     Corner   Reference clock pin                                               Arrival, ns
========  =======  ================================================================  ===========
core_clk  SS aged  ``u_ingress.data_q[188]$_DFF_P_/CLK``                             0.374640
reg_clk   SS aged  ``u_reg_port.u_open_fifo.g_entry[1].entry[53]$_DFF_P_/CLK``       0.166159
core_clk  FF       ``g_engine[0].u_engine.g_entry[2].u_entry.list[26]$_DFF_P_/CLK``  0.225164
reg_clk   FF       ``u_reg_port.u_open_fifo.g_entry[3].entry[84]$_DFF_P_/CLK``       0.097734
========  =======  ================================================================  ===========

The SDC views name other reference registers, which the layout session picks at the slow corner
(``u_checksum.stage1_sum[176]`` and ``u_reg_port.u_open_fifo.g_entry[2].entry[96]``).
The project's clock tree check reads each within 0.4 ps of sign-off's register at SS aged (413.87 against 413.88
ps on ``core_clk``, 183.23 against 182.83 ps on ``reg_clk``).

Sign-off holds every register on a port path within 5% of the period of the mean, 35.7 ps on ``core_clk``
and 250 ps on ``reg_clk``. Its worst register in each case:

========  =======  =================================================================  ===========  ========  =================  =========
Clock     Corner   Worst port register                                                Arrival, ns  Mean, ns  From the mean, ns  Over
========  =======  =================================================================  ===========  ========  =================  =========
core_clk  SS aged  ``u_write_former.hw_data[287]``                                    0.3638       0.3746    0.010845           0 of 1374
core_clk  FF       ``g_engine[3].u_engine.u_completion_buffer.next_read_pointer[0]``  0.2106       0.2252    0.01458            0 of 1374
reg_clk   SS aged  ``u_reg_port.reg_rdata[31]``                                       0.1678       0.1662    0.0016798          0 of 83
reg_clk   FF       ``u_reg_port.address[7]``                                          0.09462      0.09773   0.0031095          0 of 83
========  =======  =================================================================  ===========  ========  =================  =========

The worst register is clocked early, not late. Every scan chain begins and ends on an ungated flop, which the
tree stage hangs on a port leaf with the other port registers (1,374 registers on 95 port leaves). The
project's clock tree check groups the port registers of ``core_clk`` by the side of their port and reads them
between 12.6 ps before and 4.1 ps after its own mean at SS aged (west 627, east 693, north 62), and between 16.4
ps before and 7.0 ps after it at FF. Its mean arrival of the registers of ``core_clk`` at SS aged, 413.8 ps, runs
39 ps later than sign-off's, 0.3746 ns.

The input and output budgets count from the reference arrival, not from the edge at ``clk``. The top must
therefore clock the parser's output registers and the write engine's interface registers at that arrival,
0.374640 ns after the edge at ``clk`` at SS aged and 0.225164 ns at FF. A parser clocked earlier launches its data
early, which costs hold at the block's input registers, whose minimum input delay is 0. A write engine clocked
earlier loses the same time from the 360 ps that the output budget leaves it. ``reg_clk`` needs the same care for
the register port, at 0.166159 and 0.097734 ns. Note that the read-back check of the views finds 441.4 ps of clock
insertion from ``clk`` to the ``in_credit`` register in the slow Liberty view and 282.2 ps in the fast one, about
67 ps and 57 ps more than these arrivals. Those figures lie within 0.5 ps of the latest register arrival in the
own clock tree check (495.4 ps at SS aged and 296.2 ps at FF) divided by its cell derate (1.1235 and 1.05), so the
Liberty clock tree arcs follow the block's latest register, not its port registers. A tree balanced against the Liberty
insertion would clock the top's registers late by that much, so the top should balance to the arrivals above.

IR drop and power
-----------------

signoff-10 ran static IR drop at the power of the workload, with ideal supplies at the bump points of
``signoff/rre.power.toml``:

=====  ===========  =====  =========================================================================
Rail   Drop         mV     Worst instance
=====  ===========  =====  =========================================================================
VDD    1.3341%      9.34   ``hold91802`` at (251.613, 95.85) um
VSS    2.1866%      15.3   ``u_delay_line.g_data[1].u_sram.u_macro_rclk_buffer`` at (107.514, 117.18) um
=====  ===========  =====  =========================================================================

The worst VSS point is the left end of a row segment on the east side of delay-line macro 1, where that macro's
read-clock buffer (BUFx16f) and the root buffer of a gated subtree (BUFx24) stand side by side at the end of the
rail; the drop falls to 12.6 mV within 2 um along it (run record signoff-9). It leaves 0.31% of the supply below
the limit.

We assume the top's bumps land on the block's own M9: 20 pads per rail, 16 um wide on a 50 um pitch, centred on
the block, with the VSS pads offset by half a pitch in both directions. Each pad becomes points every 2 um along
the M9 straps of its rail beneath it (544 points on VDD and 512 on VSS). The top's real bump map must replace
this pattern, and the analysis must then run again.

The specification's limit of 2.5% per rail then covers the block's whole on-die drop. If the top feeds the block
through a grid of its own, the two drops add, and the top must leave the block at least the drop that signoff-10
measured, 1.3341% on VDD and 2.1866% on VSS. The top's own grid may then drop at most 1.1659% on VDD and 0.3134%
on VSS up to the block's straps.

The power at the workload is 73.17 mW (``test=workload``, mode func, corner TT, over 9,682.911 ns). The macros
take 33.185 mW of it, the clock network 13.912 mW, the registers 13.159 mW and the logic 12.909 mW. Leakage is
0.375 mW of the total.

Scan
----

The block has 32 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``. The place stage of the flow that built
signoff-10 put 24,845 scan flops on ``core_clk``, shared by chains 0 to 30 (17 chains of 801 flops and 14 of 802;
two chains over the engines' entry registers, which are all gated, take their ungated ends from the strips beside
them and give those strips a flop back), and 613 on ``reg_clk``, all on chain 31. Every chain begins and ends on
an ungated flop. The project's floorplan and scan check passes on this layout (114 checks, run by ``make checks`` on
the build of signoff-10, and by hand on that of signoff-9). Every scan flop has only an inverted output, so a
chain of N flops passes its input inverted when N is odd (the chains of 801 and 613 flops). The project's scan
shift check shifted every chain in simulation:

.. code-block:: text

   scan_shift: PASS 32 of 32 chains shift (25458 scan flops, chains of 613 to 802, 866 shift cycles, simulation 2 s)

=========  =============  ===========  ======================================
Mode       ``scan_mode``  ``scan_en``  Clocks
=========  =============  ===========  ======================================
func       0              0            ``core_clk`` 714 ps, ``reg_clk`` 5 ns
shift      1              1            both 10 ns
capture    1              0            ``core_clk`` 714 ps, ``reg_clk`` 5 ns
=========  =============  ===========  ======================================

These are release 1.1's modes. From commit d81ca91 on, ``scan_en`` is free in the shift mode (next section).

Scan enable
-----------

``scan_en`` is timed in the shift mode, at the 10 ns shift clock, because the tester switches it between the
last shift pulse and the capture pulse at that clock. The func and capture modes hold it at 0. Its budget is the
specification's share for scan ports, 30% of the clock that times it, an input delay of 0 to 3.0 ns from the mean
arrival of ``core_clk``. The path runs from the port through its buffer tree to the SE pins of the 25,458 scan
flops and the 442 clock gates. The layout constraints time its hold at the functional period,
so that the flow repairs it, and drop its setup there.

Release 1.1's constraints held ``scan_en`` at 1 in shift, so its release runs timed no path from it. At HEAD the
placement's buffers on ``scan_en`` are replaced by a tree built by location, behind three delay cells
(specification, section Clocks, resets and test). On the layout of run signoff-13 (commit 48840d8), which
differs from HEAD's only in seven macro clock buffers' threshold and gave the same shift slack in run signoff-15,
sign-off's slack check passed in shift at every corner (setup +131.9 ps and hold +20.6 ps at SS aged, the worst
of all shift paths), and ``flow/scan_enable_report.tcl``, an OpenSTA session in OpenROAD on that run's parasitics
with the same libraries, derates and SDC, gives the scan enable's own figures:

================================  =================  =================  ==========================================================================
Figure                            SS aged            FF                 Pin
================================  =================  =================  ==========================================================================
setup slack, scan flops           +5.335 ns          +6.225 ns          ``g_engine[3].u_engine.g_entry[3].u_entry.list[26]$_DFF_P_/SE``
setup slack, clock gates          +5.194 ns          +6.143 ns          ``u_write_former.u_issue_gate.u_icg/SE``
hold slack, scan flops            +276.8 ps          +142.0 ps          ``g_engine[1].u_engine.stage1_context[1]$_DFF_P_/SE``
hold slack, clock gates           +395.4 ps          +207.0 ps          ``g_engine[1].u_engine.g_entry[3].u_entry.u_fields_gate.u_icg/SE``
worst transition in the tree      66.1 ps            38.4 ps            ``g_engine[3].u_engine.g_entry[3].u_entry.u_static_gate.u_icg/SE`` (SS)
delay from the port to an SE pin  569.9 to 1,547.9   247.3 to 708.1
                                  ps                 ps
================================  =================  =================  ==========================================================================

The enable pins sit 8 to 29 levels of nets from the port: the transition repair of the later stages put
repeaters on the tree's upper levels, whose nets span up to 200 um, and leaves hang at several depths below them.
The hold slack at the enable pins, over 140 ps at FF, shows that the three delay cells at the root are more than
the tree needs. The same constraints on release 1.1's layout, checked with sign-off's slack, electrical, sdc,
constrained and exceptions checks and the same session, gave hold of +1.3 ps at SS aged and +7.3 ps at FF at the
scan flops' SE pins, because release 1.1's flow did not repair that hold.

Estimates and what was not run
------------------------------

The SRAM macros are the kit's abstract views. Their timing is a typical-only view, derated for the other
corners, so every path through a macro is an estimate. Their power is the specification's fixed figure, so the
power and the IR drop are estimates too, and they are empty cells in the GDS. The activity comes from a
simulation without cell delays, which leaves out glitch power. The bump pattern above is our assumption.

signoff-10 left these unchecked or partly checked:

- Equivalence was proved with ``scan_en`` at 0 only, and the 32 ``scan_out`` outputs were not compared. Against
  the RTL, 5 of 80,142 compare points (``u_completion_queue.reservations[4]`` and others) rest on 20,000 random
  cycles rather than a proof.
- The DRC deck ran on 115 of the die's 572 windows, and 62,980 markers in 14 rules that stock blocks also break
  were not judged. The kit has no LVS deck, so the GDS was traced to the cells' pins without device extraction,
  and it has no antenna rules.
- The crossing check did not search the shift mode, and it checks structure only.
- Sign-off does not prove the two hold false paths to the synchronizers' first stages in the crossing
  constraints.
- The clean checkout has no lock folder beside it, so the run's lock check compared nothing; ``signoff lock`` in
  the working checkout passes.

The project's four-state simulation ran on the RTL and on the synthesized netlist, not on the final one. The
scan check is a zero-delay shift, and no capture cycle or pattern generation has been run. ``make handoff``
built the views of this layout, and every read-back check passed:

.. code-block:: text

   views_gds: PASS top rre, 1873625 instances of 287 cells and vias within the 254.016 x 211.68 um die; abstract
              macros left empty: 12 fakeram_256x128, 9 fakeregfile_64x64
   lef_pins: PASS rre: 1631 signal pins (east 772, north 153, west 706) and supply straps (VDD 46 M9, VSS 47 M9)
             as in the DEF; obstructions on 9 routing layers over 254.016 x 211.68 um
   views_liberty: PASS 3 views with the 1631 DEF pins; clk to in_credit 489.9 / 360.7 / 287.0 ps at
                  slow/typical/fast, of which 441.4 / 340.0 / 282.2 ps clock insertion; 755 of 836 outputs with
                  clock-to-output arcs
   views_netlist: PASS 1631 ports as in the DEF, no tap or filler cell; the SPEF annotates every connected driver
                  (168 unconnected outputs)
   views_sdc: PASS 3 SDC (func, shift, capture) name no path and read with the netlist; ...

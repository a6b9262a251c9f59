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

Every figure here comes from the whole sign-off run signoff-6, on the layout of commit f041a50, or from the
project's own checks (``make checks``) on that same layout, as each section says. **The block is not signed
off.** signoff-6 passed 26 checks, among them slack, electrical rules, power, IR drop, DRC, LVS, equivalence and
the gate-level bench on the final netlist, and failed two:

.. code-block:: text

   FAIL  clocks       22 of 24 items passed, 4754 s
           fail port_skew/func/SS/core_clk: 0.036304 ns (at most 0.0357), u_completion_queue.last_index[0]$_DFFE_PP_/CLK
                at 0.3787, mean 0.3424; 2 of 1381 port registers over
           fail port_skew/capture/SS/core_clk: 0.036304 ns (at most 0.0357), u_completion_queue.last_index[0]$_DFFE_PP_/CLK
                at 0.3787, mean 0.3424; 2 of 1381 port registers over
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row rre:record:run: remove the row
   SIGNOFF FAIL rre (not signed off): 26 passed; failed: clocks, record; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults

The port-skew miss is two registers, the worst 0.604 ps beyond the window, and is described under Clock arrival
and port registers. The record item fails only because the pending list still names it, and the run wrote its
19 figures. The views that go with this note were built by ``make handoff`` from the same layout after the run.

Aged slack
----------

The sign-off slack check passed in every mode and corner, and no endpoint had negative slack, so every TNS is 0.
Slack is in ns as the check writes it.

=======  =====================  =====================  ==================
Mode     Setup WNS, SS aged     Setup TNS, SS aged     Hold WNS, FF
=======  =====================  =====================  ==================
func     0.004686               0                      0.007697
shift    0.069388               0                      0.007697
capture  0.004686               0                      0.007697
=======  =====================  =====================  ==================

Hold at SS aged is 0.013449 ns in every mode. The worst setup path of func and capture runs from a stage register
of engine 3 through the adder chain of its partial-checksum FIFO count:

.. code-block:: text

   Startpoint: g_engine[3].u_engine.stage2_target[2]$_DFF_P_
   Endpoint: g_engine[3].u_engine.u_partial_fifo.count[3]$_DFF_P_
                                           1.0058   data required time
                                          -1.0011   data arrival time
                                           0.0047   slack (MET)

In shift the worst is ``rst_n`` into ``u_completion_queue.read_pointer[1]``, which is timed by its
``set_max_delay`` of 0.714 ns (slack 0.0694). The worst hold path at FF is the same in every mode, a scan step
between two registers of a context entry in engine 0:

.. code-block:: text

   Startpoint: g_engine[0].u_engine.g_entry[1].u_entry.generation[4]$_DFF_P_
   Endpoint: g_engine[0].u_engine.g_entry[1].u_entry.descriptor[9]$_DFF_P_
                       0.0143    0.0001    0.2097 v g_engine[0].u_engine.g_entry[1].u_entry.descriptor[9]$_DFF_P_/SI
                                           0.2020   data required time
                                          -0.2097   data arrival time
                                           0.0077   slack (MET)

The flow's final stage, which times the functional SDC alone, reported setup WNS 0.8 ps and hold WNS 3.6 ps, each
with TNS 0.0 ps.

Transition
----------

The limits are 80 ps on data and 50 ps on clock pins. Sign-off's electrical check names the pin with the least
margin at each corner, and its clock check reads clock pins at TT only, so the clock transition at SS aged comes
from the project's clock tree check.

==============  =====================  =====================================================================  ===========  ===========
Figure          Source                 Worst pin                                                              Transition   Pins over
==============  =====================  =====================================================================  ===========  ===========
data, SS aged   signoff-6, electrical  ``_109956_/A``                                                         0.067472 ns  0
data, SS aged   own clock tree check   ``load_slew101180/A``                                                  70.2 ps      0 of 447851
clock, SS aged  own clock tree check   ``u_delay_line.g_data[4].u_sram.u_macro_rclk_buffer/A``                46.2 ps      0 of 29268
clock, TT       signoff-6, clocks      ``g_engine[1].u_engine.g_entry[0].u_entry.descriptor[4]$_DFF_P_/CLK``  28.039 ps    0 of 25458
data, FF        signoff-6, electrical  ``u_aligner.g_slice[1].byte_word[22]$_DFF_P_/D``                       0.044891 ns  0
==============  =====================  =====================================================================  ===========  ===========

The own check found 724 data pins with no transition (the first ``_132519_/L``), which it does not count.

Clock layers
------------

The project's clock layer check measured the routed wire of every clock net by layer, in um, without vias. Trunk
nets run from the root to the last buffer level and leaf nets below it. M1, M8 and M9 carry no clock wire.

=========  =====  ======  ======  ======  ========  ========  ========  ========  ========
Clock      Class  Nets    M2      M3      M4        M5        M6        M7        Total
=========  =====  ======  ======  ======  ========  ========  ========  ========  ========
core_clk   trunk  859     45.5    40.2    69.1      37.7      13530.8   19369.5   33092.9
core_clk   leaf   2810    360.0   196.6   18112.6   24296.8   0.0       0.0       42966.0
reg_clk    trunk  55      1.7     1.7     3.1       1.4       155.4     382.5     545.8
reg_clk    leaf   58      9.0     4.9     356.8     355.6     0.0       0.0       726.4
=========  =====  ======  ======  ======  ========  ========  ========  ========  ========

.. code-block:: text

   clock_layers: PASS 914 trunk nets, 33639 um, 0 with 0.0 um routed off M6/M7 beyond pin access;
                 2868 leaf nets, 43692 um, 0 with 0.0 um on M6 and above

The 200.5 um of trunk wire below M6 lies within 1 um of the cells that it connects, and is counted as pin access.

Clock arrival and port registers
--------------------------------

The project's clock tree check gives the insertion delay of each clock as the late arrival at its clock pins, in
ps, on the final parasitics:

=========  ======================  ================  ================
Clock      Clock pins              SS aged           FF
=========  ======================  ================  ================
core_clk   24,845 registers        353.9 to 445.4    199.6 to 260.4
core_clk   21 macros               263.5 to 361.2    155.5 to 207.4
reg_clk    613 registers           186.7 to 190.6    104.0 to 108.5
=========  ======================  ================  ================

The port budgets of every mode count from the clock arrival at a reference register, the one whose arrival is
nearest the mean over the registers of its clock. signoff-6 found these, the same in every mode:

=========  =======  =============================================================================  ===========
Clock      Corner   Reference clock pin                                                            Arrival, ns
=========  =======  =============================================================================  ===========
core_clk   SS aged  ``u_ingress.data_q[293]$_DFF_P_/CLK``                                          0.342361
reg_clk    SS aged  ``u_reg_port.u_open_fifo.g_entry[2].entry[85]$_DFF_P_/CLK``                    0.170306
core_clk   FF       ``g_engine[2].u_engine.u_partial_fifo.g_entry[12].entry_data[3]$_DFF_P_/CLK``  0.204932
reg_clk    FF       ``u_reg_port.u_open_fifo.g_entry[2].entry[22]$_DFF_P_/CLK``                    0.099558
=========  =======  =============================================================================  ===========

The SDC views name other reference registers, which the layout session picks at the slow corner
(``g_engine[3].u_engine.u_header_queue.g_entry[0].entry_data[22]`` and ``u_reg_port.staged_generation[4]``). The
project's clock tree check reads each within 1.5 ps of sign-off's register at SS aged.

Sign-off holds every register on a port path within 5% of the period of the mean, 35.7 ps on ``core_clk``
and 250 ps on ``reg_clk``. Its worst register in each case:

=========  =======  ======================================  ===========  ========  =================  ============
Clock      Corner   Worst port register                     Arrival, ns  Mean, ns  From the mean, ns  Over
=========  =======  ======================================  ===========  ========  =================  ============
core_clk   SS aged  ``u_completion_queue.last_index[0]``    0.3787       0.3424    0.036304           2 of 1381
core_clk   FF       ``u_completion_queue.last_index[0]``    0.2244       0.2049    0.019421           0 of 1381
reg_clk    SS aged  ``u_reg_port.write_data[10]``           0.1726       0.1703    0.0023548          0 of 83
reg_clk    FF       ``u_reg_port.reg_rdata[12]``            0.09784      0.09956   0.0017204          0 of 83
=========  =======  ======================================  ===========  ========  =================  ============

Sign-off names only the worst of the two registers over. ``u_completion_queue.last_index[0]`` shares the port
leaf ``port_leaf_2``, near the north edge, with one other register, ``u_completion_queue.free_entries[2]``. That
leaf was already the latest of the 100 port leaves at the tree stage (17.8 ps after the mean of 376.5 ps, on
placement estimates). The project's clock tree check groups 1,320 port registers of ``core_clk`` by the side of
their port and leaves these two out, so it reports 0 of 1,403 port registers over (worst 14.3 ps from its mean at
SS aged, 9.7 ps at FF). It reads both at 416.92 ps at SS aged, 39.5 ps after its own mean of 377.4 ps, which
agrees with the miss. Note that its arrivals at SS aged run 35 to 38 ps later than sign-off's on the same
pins (377.25 ps at the reference register, against 0.342361 ns).

The input and output budgets count from the reference arrival, not from the edge at ``clk``. The top must
therefore clock the parser's output registers and the write engine's interface registers at that arrival,
0.342361 ns after the edge at ``clk`` at SS aged and 0.204932 ns at FF. A parser clocked earlier launches its data
early, which costs hold at the block's input registers, whose minimum input delay is 0. A write engine clocked
earlier loses the same time from the 360 ps that the output budget leaves it. ``reg_clk`` needs the same care for
the register port, at 0.170306 and 0.099558 ns. Note that the read-back check of the views finds 396.2 ps of clock
insertion from ``clk`` to the ``in_credit`` register in the slow Liberty view and 247.9 ps in the fast one, about
54 ps and 43 ps more than these arrivals. A tree balanced against the Liberty insertion would clock the top's
registers late by that much, so the top should balance to the arrivals above.

IR drop and power
-----------------

signoff-6 ran static IR drop at the power of the workload, with ideal supplies at the bump points of
``signoff/rre.power.toml``:

=====  ===========  =====  =========================================================================
Rail   Drop         mV     Worst instance
=====  ===========  =====  =========================================================================
VDD    1.3447%      9.41   ``hold91430`` at (251.613, 88.83) um
VSS    1.7206%      12     ``u_delay_line.g_data[2].u_sram.u_macro_rclk_buffer`` at (107.514, 89.64) um
=====  ===========  =====  =========================================================================

We assume the top's bumps land on the block's own M9: 20 pads per rail, 16 um wide on a 50 um pitch, centred on
the block, with the VSS pads offset by half a pitch in both directions. Each pad becomes points every 2 um along
the M9 straps of its rail beneath it (544 points on VDD and 512 on VSS). The top's real bump map must replace
this pattern, and the analysis must then run again.

The specification's limit of 2.5% per rail then covers the block's whole on-die drop. If the top feeds the block
through a grid of its own, the two drops add, and the top must leave the block at least the drop that signoff-6
measured, 1.3447% on VDD and 1.7206% on VSS. The top's own grid may then drop at most 1.1553% on VDD and 0.7794%
on VSS up to the block's straps.

The power at the workload is 73.17 mW (``test=workload``, mode func, corner TT, over 9,682.911 ns). The macros
take 33.226 mW of it, the clock network 13.913 mW, the registers 13.131 mW and the logic 12.905 mW. Leakage is
0.364 mW of the total.

Scan
----

The block has 32 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``. The place stage of the flow that built
signoff-6 put 24,845 scan flops on ``core_clk``, shared by chains 0 to 30 (801 or 802 each), and 613 on
``reg_clk``, all on chain 31. Every scan flop has only an inverted output, so a chain of N flops passes its input
inverted when N is odd (the chains of 801 and 613 flops). The project's scan shift check shifted every chain in
simulation:

.. code-block:: text

   scan_shift: PASS 32 of 32 chains shift (25458 scan flops, chains of 613 to 802, 866 shift cycles, simulation 2 s)

=========  =============  ===========  ======================================
Mode       ``scan_mode``  ``scan_en``  Clocks
=========  =============  ===========  ======================================
func       0              0            ``core_clk`` 714 ps, ``reg_clk`` 5 ns
shift      1              1            both 10 ns
capture    1              0            ``core_clk`` 714 ps, ``reg_clk`` 5 ns
=========  =============  ===========  ======================================

Estimates and what was not run
------------------------------

The SRAM macros are the kit's abstract views. Their timing is a typical-only view, derated for the other
corners, so every path through a macro is an estimate. Their power is the specification's fixed figure, so the
power and the IR drop are estimates too, and they are empty cells in the GDS. The activity comes from a
simulation without cell delays, which leaves out glitch power. The bump pattern above is our assumption.

signoff-6 left these unchecked or partly checked:

- Equivalence was proved with ``scan_en`` at 0 only, and the 32 ``scan_out`` outputs were not compared. Against
  the RTL, 5 of 80,142 compare points (``u_completion_queue.reservations[4]`` and others) rest on 20,000 random
  cycles rather than a proof.
- The DRC deck ran on 115 of the die's 572 windows, and 66,548 markers in 13 rules that stock blocks also break
  were not judged. The kit has no LVS deck, so the GDS was traced to the cells' pins without device extraction,
  and it has no antenna rules.
- The crossing check did not search the shift mode, and it checks structure only.
- Sign-off does not prove the two hold false paths to the synchronizers' first stages in the crossing
  constraints.
- The lock check found no lock folder and compared nothing.

The project's four-state simulation ran on the RTL and on the synthesized netlist, not on the final one. The
scan check is a zero-delay shift, and no capture cycle or pattern generation has been run. The read-back check
of the views first failed on the three SDC views, because a comment carried over from the constraints named a
project file. With that comment reworded (commit c960889, no constraint changed) ``make handoff`` rebuilt the
views of the same layout, and every read-back check passed: GDS, LEF pins, Liberty, netlist with SPEF, and SDC.

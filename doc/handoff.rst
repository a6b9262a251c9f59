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

**The block is signed off.** Every figure here comes from the release run signoff-8 (``signoff run
signoff/rre.toml --release``) or from the project's own checks (``make checks``), both on the build that ``make
signoff`` made from a clean checkout in run signoff-7, on the layout of commit a4bd25f (the flow's inputs are
unchanged from that commit to the runs' checkouts). signoff-7 ended in SIGNOFF PASS and recorded its figures in
``runs/signoff.csv``; signoff-8 judged the same build under the release bars:

.. code-block:: text

   signoff 1.6d: rre (block, asap7)
   PASS  electrical   19 of 19 items passed, 1640 s
   PASS  slack        54 of 54 items passed, 1658 s
   PASS  clocks       24 of 24 items passed, 5972 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The views that go with this note were built by ``make handoff`` on the same build, and every read-back check
passed.

Aged slack
----------

The sign-off slack check passed in every mode and corner, and no endpoint had negative slack, so every TNS is 0.
Slack is in ns as the check writes it.

=======  =====================  =====================  ==================
Mode     Setup WNS, SS aged     Setup TNS, SS aged     Hold WNS, FF
=======  =====================  =====================  ==================
func     0.013253               0                      0.008252
shift    0.14882                0                      0.008252
capture  0.013253               0                      0.008252
=======  =====================  =====================  ==================

Hold at SS aged is 0.012732 ns in every mode. The worst setup path of func and capture runs between the two
stages of the checksum adder, from a register behind the checksum's clock gate:

.. code-block:: text

   Startpoint: u_checksum.stage1_sum[102]$_DFF_P_
   Endpoint: u_checksum.stage2_sum[32]$_DFF_P_
                                           1.0588   data required time
                                          -1.0456   data arrival time
                                           0.0133   slack (MET)

In shift the worst is ``rst_n`` into ``u_ingress.beats_remaining[9]``, which is timed by its ``set_max_delay`` of
0.714 ns (slack 0.1488). The worst hold path at FF is the same in every mode, a scan step between two entries of
engine 0's header queue:

.. code-block:: text

   Startpoint: g_engine[0].u_engine.u_header_queue.g_entry[15].entry_data[28]$_DFF_P_
   Endpoint: g_engine[0].u_engine.u_header_queue.g_entry[11].entry_data[28]$_DFF_P_
                                           0.2334   data required time
                                          -0.2417   data arrival time
                                           0.0083   slack (MET)

The flow's final stage, which times the functional SDC alone, reported setup WNS 9.4 ps and hold WNS 8.2 ps, each
with TNS 0.0 ps.

Transition
----------

The limits are 80 ps on data and 50 ps on clock pins. Sign-off's electrical check names the pin with the least
margin at each corner, and its clock check reads clock pins at TT only, so the clock transition at SS aged comes
from the project's clock tree check.

==============  =====================  ======================================================================  ==========  ===========
Figure          Source                 Worst pin                                                               Transition  Pins over
==============  =====================  ======================================================================  ==========  ===========
data, SS aged   signoff-8, electrical  ``rebuffer61097/Y``                                                     0.06532 ns  0
data, SS aged   own clock tree check   ``rebuffer61097/Y``                                                     66.6 ps     0 of 449012
clock, SS aged  own clock tree check   ``_027969__tree_repeater77384/A``                                       48.6 ps     0 of 29225
clock, TT       signoff-8, clocks      ``g_engine[1].u_engine.g_entry[2].u_entry.descriptor[11]$_DFF_P_/CLK``  28.403 ps   0 of 25458
data, FF        signoff-8, electrical  ``clkbuf_1_0_0_clk/A``                                                  0.04379 ns  0
==============  =====================  ======================================================================  ==========  ===========

The own check found 724 data pins with no transition (the first ``_132519_/L``), which it does not count. The
worst clock pin at SS aged is the input of a repeater that the tree stage put behind a clock gate for registers
that a macro cut off from their leaf; it stands 1.4 ps under the limit.

Clock layers
------------

The project's clock layer check measured the routed wire of every clock net by layer, in um, without vias. Trunk
nets run from the root to the last buffer level and leaf nets below it. M1, M8 and M9 carry no clock wire.

=========  =====  ======  ======  ======  ========  ========  ========  ========  ========
Clock      Class  Nets    M2      M3      M4        M5        M6        M7        Total
=========  =====  ======  ======  ======  ========  ========  ========  ========  ========
core_clk   trunk  861     43.7    41.4    65.1      36.6      12471.8   19118.3   31776.9
core_clk   leaf   2765    352.9   195.2   16465.5   23584.3   0.0       0.0       40597.8
reg_clk    trunk  54      1.7     1.8     2.7       1.4       166.9     377.7     552.3
reg_clk    leaf   59      8.7     4.8     329.3     324.3     0.0       0.0       667.2
=========  =====  ======  ======  ======  ========  ========  ========  ========  ========

.. code-block:: text

   clock_layers: PASS 915 trunk nets, 32329 um, 0 with 0.0 um routed off M6/M7 beyond pin access;
                 2824 leaf nets, 41265 um, 0 with 0.0 um on M6 and above

The 194.5 um of trunk wire below M6 lies within 1 um of the cells that it connects, and is counted as pin access.

Clock arrival and port registers
--------------------------------

The project's clock tree check gives the insertion delay of each clock as the late arrival at its clock pins, in
ps, on the final parasitics:

=========  ======================  ================  ================
Clock      Clock pins              SS aged           FF
=========  ======================  ================  ================
core_clk   24,845 registers        395.4 to 472.6    230.8 to 278.9
core_clk   21 macros               225.1 to 427.6    136.7 to 255.6
reg_clk    613 registers           181.2 to 183.5    101.7 to 107.5
=========  ======================  ================  ================

The three macros of engine 1 are not clocked ahead of the registers as the others are: the tree stage found no
tap within 40 um that gave them the 40 ps lead, and put them between 1 and 15 ps after the registers' mean at FF
on its estimates. Hold repair covers their inputs, and sign-off's hold passes.

The port budgets of every mode count from the clock arrival at a reference register, the one whose arrival is
nearest the mean over the registers of its clock. signoff-8 found these, the same in every mode:

========  =======  ==============================================================  ===========
Clock     Corner   Reference clock pin                                             Arrival, ns
========  =======  ==============================================================  ===========
core_clk  SS aged  ``u_write_former.g_result[1].g_entry[2].word[46]$_DFF_P_/CLK``  0.379123
reg_clk   SS aged  ``u_reg_port.u_open_fifo.g_entry[3].entry[38]$_DFF_P_/CLK``     0.165013
core_clk  FF       ``u_dispatch.dispatched_count[17]$_DFFE_PP_/CLK``               0.230885
reg_clk   FF       ``u_reg_port.u_open_fifo.g_entry[3].entry[33]$_DFF_P_/CLK``     0.098097
========  =======  ==============================================================  ===========

The SDC views name other reference registers, which the layout session picks at the slow corner
(``g_engine[0].u_engine.u_outcome_fifo.g_entry[10].entry_data[3]`` and ``u_reg_port.u_open_fifo.g_entry[3].entry[67]``).
The project's clock tree check reads each within 0.6 ps of sign-off's register at SS aged.

Sign-off holds every register on a port path within 5% of the period of the mean, 35.7 ps on ``core_clk``
and 250 ps on ``reg_clk``. Its worst register in each case:

========  =======  ============================================================  ===========  ========  =================  =========
Clock     Corner   Worst port register                                           Arrival, ns  Mean, ns  From the mean, ns  Over
========  =======  ============================================================  ===========  ========  =================  =========
core_clk  SS aged  ``g_engine[3].u_engine.u_outcome_fifo.next_read_pointer[3]``  0.3655       0.3791    0.013593           0 of 1374
core_clk  FF       ``g_engine[3].u_engine.u_outcome_fifo.next_read_pointer[3]``  0.2187       0.2309    0.012172           0 of 1374
reg_clk   SS aged  ``u_reg_port.write_data[6]``                                  0.1664       0.165     0.0013383          0 of 83
reg_clk   FF       ``u_reg_port.reg_rdata[12]``                                  0.09517      0.0981    0.0029287          0 of 83
========  =======  ============================================================  ===========  ========  =================  =========

The worst register is clocked early, not late. Every scan chain begins and ends on an ungated flop, which the
tree stage hangs on a port leaf with the other port registers (1,374 registers on 93 port leaves). The
project's clock tree check groups the port registers of ``core_clk`` by the side of their port and reads them
between 15.5 ps before and 11.8 ps after its own mean at SS aged (west 627, east 693, north 62), and within 13.5 ps
at FF. Its arrivals at SS aged run about 37 ps later than sign-off's on the same pins (416.71 ps at sign-off's
reference register, against 0.379123 ns).

The input and output budgets count from the reference arrival, not from the edge at ``clk``. The top must
therefore clock the parser's output registers and the write engine's interface registers at that arrival,
0.379123 ns after the edge at ``clk`` at SS aged and 0.230885 ns at FF. A parser clocked earlier launches its data
early, which costs hold at the block's input registers, whose minimum input delay is 0. A write engine clocked
earlier loses the same time from the 360 ps that the output budget leaves it. ``reg_clk`` needs the same care for
the register port, at 0.165013 and 0.098097 ns. Note that the read-back check of the views finds 414.7 ps of clock
insertion from ``clk`` to the ``in_credit`` register in the slow Liberty view and 262.8 ps in the fast one, about
36 ps and 32 ps more than these arrivals. A tree balanced against the Liberty insertion would clock the top's
registers late by that much, so the top should balance to the arrivals above.

IR drop and power
-----------------

signoff-8 ran static IR drop at the power of the workload, with ideal supplies at the bump points of
``signoff/rre.power.toml``:

=====  ===========  =====  =========================================================================
Rail   Drop         mV     Worst instance
=====  ===========  =====  =========================================================================
VDD    1.3814%      9.67   ``hold105915`` at (251.613, 89.37) um
VSS    1.6424%      11.5   ``clkbuf_leaf_182_clk`` at (6.426, 91.26) um
=====  ===========  =====  =========================================================================

We assume the top's bumps land on the block's own M9: 20 pads per rail, 16 um wide on a 50 um pitch, centred on
the block, with the VSS pads offset by half a pitch in both directions. Each pad becomes points every 2 um along
the M9 straps of its rail beneath it (544 points on VDD and 512 on VSS). The top's real bump map must replace
this pattern, and the analysis must then run again.

The specification's limit of 2.5% per rail then covers the block's whole on-die drop. If the top feeds the block
through a grid of its own, the two drops add, and the top must leave the block at least the drop that signoff-8
measured, 1.3814% on VDD and 1.6424% on VSS. The top's own grid may then drop at most 1.1186% on VDD and 0.8576%
on VSS up to the block's straps.

The power at the workload is 72.82 mW (``test=workload``, mode func, corner TT, over 9,682.911 ns). The macros
take 33.197 mW of it, the clock network 13.555 mW, the registers 13.093 mW and the logic 12.975 mW. Leakage is
0.364 mW of the total.

Scan
----

The block has 32 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``. The place stage of the flow that built
signoff-7 put 24,845 scan flops on ``core_clk``, shared by chains 0 to 30 (799 to 803 each; two chains over the
engines' entry registers, which are all gated, take their ungated ends from the strips beside them), and 613
on ``reg_clk``, all on chain 31. Every chain begins and ends on an ungated flop. The project's floorplan and scan
check, which CI runs and ``make signoff`` does not, holds the core chains to one flop apart, so these lengths miss
it; the flow after the release keeps them at 801 or 802 (run record closure-5). Every scan flop has only an
inverted output, so a chain of N flops passes its input inverted when N is odd (the chains of 799, 801, 803 and
613 flops). The project's scan shift check shifted every chain in simulation:

.. code-block:: text

   scan_shift: PASS 32 of 32 chains shift (25458 scan flops, chains of 613 to 803, 867 shift cycles, simulation 3 s)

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

signoff-8 left these unchecked or partly checked:

- Equivalence was proved with ``scan_en`` at 0 only, and the 32 ``scan_out`` outputs were not compared. Against
  the RTL, 5 of 80,142 compare points (``u_completion_queue.reservations[4]`` and others) rest on 20,000 random
  cycles rather than a proof.
- The DRC deck ran on 115 of the die's 572 windows, and 64,194 markers in 13 rules that stock blocks also break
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

   views_gds: PASS top rre, 1888225 instances of 292 cells and vias within the 254.016 x 211.68 um die; abstract
              macros left empty: 12 fakeram_256x128, 9 fakeregfile_64x64
   lef_pins: PASS rre: 1631 signal pins (east 772, north 153, west 706) and supply straps (VDD 46 M9, VSS 47 M9)
             as in the DEF; obstructions on 9 routing layers over 254.016 x 211.68 um
   views_liberty: PASS 3 views with the 1631 DEF pins; clk to in_credit 499.0 / 370.9 / 298.4 ps at
                  slow/typical/fast, of which 414.7 / 318.0 / 262.8 ps clock insertion; 755 of 836 outputs with
                  clock-to-output arcs
   views_netlist: PASS 1631 ports as in the DEF, no tap or filler cell; the SPEF annotates every connected driver
                  (145 unconnected outputs)
   views_sdc: PASS 3 SDC (func, shift, capture) name no path and read with the netlist; ...

Whole run of the power and area recovery (signoff-13)
=====================================================

The flow of run record closure-10 (closure-10x, with the layout constraints' synchroniser bounds narrowed to
their D pins) was judged by a whole run: a clean clone of commit 48840d8 with an empty build folder, ``make
signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record``, 06:06 to 07:30 UTC on the 15-core machine (flow at 8 threads to
06:17, sign-off to 07:21, then ``make checks``). A separate clean clone ran ``.ci/run`` beside it from 07:01.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 915 s
   PASS  power        4 of 4 items passed, 1033 s
   PASS  ir           2 of 2 items passed, 1324 s
   PASS  clocks       24 of 24 items passed, 3763 s
   OPEN  goals        8 of 9 items passed, 0 s
           fail clock_power_mw: 15.53 (at most 13.92) [open: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rre (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check of the specification's limits passed, lock aside, which has nothing to compare in a clone outside the
workspace. Of release 1.2's nine goals, eight passed, the new power and cell area goals among them, and clock power
failed, the one goal listed in ``signoff/pending``, so the run is OPEN and no release was cut. The run wrote
``runs/signoff.csv``, committed as 378e42e.

==================================  ====================  ====================  ====================
figure                              release 1.1           signoff-12            this run
                                    (signoff-9, 10)
==================================  ====================  ====================  ====================
setup WNS, SS aged, func/capture    +6.8 ps               +23.4 ps              +17.8 ps
setup WNS, SS aged, shift           +81.9 ps              +149.6 ps             +131.9 ps
hold WNS, FF                        +7.7 ps               +10.2 ps              +9.9 ps
hold WNS, SS aged                   +17.0 ps              +22.9 ps              +20.6 ps
clock skew                          94.5 ps               60.0 ps               66.5 ps
clock latency (mean, SS aged)       374.6 ps              357.8 ps              358.1 ps
static IR drop, worst rail          2.19%                 1.369%                1.299%
power / clock power                 73.17 / 13.91 mW      73.92 / 14.55 mW      72.28 / 15.53 mW
cell area                           19,992 um2            20,086 um2            19,041 um2
placed cells                        129,128               130,510               126,126
cells added after synthesis         56,050, 4,968 um2,    57,457, 5,150 um2,    53,079, 4,161 um2,
                                    21.66 mW              22.67 mW              21.02 mW
ECO rounds                          6                     3                     3
==================================  ====================  ====================  ====================

Release 1.1's recovery figures come from its layout rebuilt from a clean worktree of commit 8f67423 at 8 threads
(129,128 cells, 19,992.2 um2, power 73.165 mW by ``signoff run --only power``, as its runs recorded), with this
commit's recovery scripts. The layout is
the placement of closure-10x exactly (its ``3_place.def`` is byte for byte the same); from the tree stage on it
differs, because the narrower synchroniser bounds change what hold repair sees.

The recovery report of this layout (``make recovery_report``, run by hand after ``make checks``: in its first run
it stopped on the scan_en tree's cell names, which it did not know yet; the figures below come from its script as
fixed in commit 4357073, run on the same build):

.. code-block:: text

   Added cells by stage and repair

   ==========  ===============================  ====================================  =====  ========  ========
   stage       repair                           name                                  count  area_um2  power_mw
   ==========  ===============================  ====================================  =====  ========  ========
   place       hold                             hold*                                    16      1.15     0.006
   place       port buffers                     *_port_buffer                             7      0.82     0.000
   place       scan_en tree                     scan_en_delay_*                           3      0.31     0.000
   place       scan_en tree                     scan_en_tree_*                         2034    303.06     0.002
   place       setup buffering                  rebuffer*                             29305   1925.14     3.835
   place       setup logic rebuild              remap*                                 1206    128.33     0.069
   place       tie cells                        TIEHI/TIELO (named after their load)    641     28.04     0.000
   place       transition, capacitance, fanout  load_slew*                             1776    139.43     0.472
   cts         clock tree                       clkbuf_*                                851    169.04     4.503
   cts         clock tree                       clkbuf_leaf_*                          2615    368.84     7.520
   cts         clock tree                       port_leaf_*                              95     13.82     0.578
   cts         clock tree passes                *_STAGE_copy/repeater/crossing           17      3.73     0.033
   cts         clock tree passes                *_gate_buffer_N                           5      2.19     0.001
   cts         clock tree passes                *_split_N                                10      4.37     0.109
   cts         gate copies                      clone_*                                 213     31.03     1.257
   cts         hold                             hold*                                  2173    163.43     0.405
   cts         macro clock                      *_buffer                                 30      9.62     0.858
   cts         macro clock                      *_feed                                    3      0.79     0.039
   cts         setup buffering                  rebuffer*                              5499    352.46     0.633
   cts         setup logic rebuild              remap*                                 1507    157.30     0.077
   cts         transition, capacitance, fanout  load_slew*                             1926    146.40     0.135
   route       hold                             hold*                                  1202     71.06     0.090
   route       long wires                       wire*                                     3      0.22     0.001
   route       setup logic rebuild              remap*                                  292     30.34     0.019
   route       transition, capacitance, fanout  load_slew*                              455     39.34     0.241
   eco         hold                             hold*                                  1133     66.08     0.069
   eco         transition, capacitance, fanout  load_slew*                               62      4.72     0.065
   all stages                                                                         53079   4161.06    21.016
   ==========  ===============================  ====================================  =====  ========  ========

   Added cells by what they serve

   ========================  =====  ========  ========
   serves                    count  area_um2  power_mw
   ========================  =====  ========  ========
   clock network              3839    603.44    14.898
   scan_en                    2233    323.02     0.002
   scan shift paths           2140    151.69     0.142
   macro inputs               2854    187.99     0.975
   ports                       709     48.84     0.244
   high-fanout nets           7641    593.13     0.199
   long wires between units   4897    328.21     0.225
   local logic               21029   1299.65     3.615
   hold: scan input           1953    116.10     0.068
   hold: macro input            29      1.81     0.010
   hold: port register        1698    132.26     0.400
   hold: register data         844     51.55     0.092
   added logic                2572    295.33     0.148
   tie cells                   641     28.04     0.000
   all added cells           53079   4161.06    21.016
   ========================  =====  ========  ========

   Totals

   =================  ======  ========  ========
   cells              count   area_um2  power_mw
   =================  ======  ========  ========
   whole layout       467273  47335.99    41.082
   macros                 21  18960.48     2.007
   taps and fillers   341126   9334.10     0.000
   synthesized cells   73047  14880.35    18.059
   added cells         53079   4161.06    21.016
   standard cells     126126  19041.41    39.076
   =================  ======  ========  ========

Against signoff-12, the hold cells on the ingress port registers fell from 4,264 cells and 2.00 mW to 1,698 cells
and 0.40 mW, the scan_en cells from 3,978 and 485 um2 to 2,233 and 323 um2, and the setup buffering of local logic
from 1,332 to 1,187 um2. The clock network grew: the trunk has 851 buffers (4.50 mW) where signoff-12's had 607
(3.36 mW), and the leaves 2,615 where it had 2,364, which is why clock power rose to 15.53 mW. The tree builder
made that tree on the new placement with the same rules; clock power stays open.

The own checks on the same build (``make -k checks``, since ``make signoff`` stops at the first failing check):

.. code-block:: text

   clock_tree: FAIL worst clock pin slew 44.0 ps at clkbuf_2_0__f__027717_/A (SS aged, limit 50, target 45)
     core_clk spread 74.6 ps (target 78); port registers SS 0 of 1457 over, worst -21.0 ps, FF 0 of 1457 over,
     worst -14.7 ps; macro clock lead smallest +24.2 ps at u_delay_line.g_data[1].u_sram.u_macro/rclk (FF, bar
     25 ps), 2 of 30 pins under; clock trunk 0 nets and 0 cells changed since 4_cts.def
   clock_layers: PASS 1342 trunk nets, 33851 um, 0 with 0.0 um routed off M6/M7 beyond pin access; 2941 leaf nets
   slvt_share: PASS 16.2% SLVT
   scan_shift: PASS 32 of 32 chains shift
   sdc_longlife, xprop (RTL and netlist), flow_gate: PASS
   check_floorplan: PASS, 114 checks

The clock tree check failed on one item, the macro clock lead: the read clock pin of delay-line macro 1 and one
other pin lead the mean register arrival by 24.2 ps at FF, against the 25 ps bar, 0.8 ps short. Sign-off's hold
passed there (+9.9 ps at FF over the whole design). Every other item passed, the 45 ps clock pin target and the
78 ps spread among them.

``make handoff`` built and read back every view of this layout (GDS, LEF pins, Liberty at SS aged, TT and FF,
netlist and SPEF, SDC of each mode). ``.ci/run`` passed on a clean clone of commit ad600b7 with an empty HOME in
1,102 s, beside this run's sign-off, and on a clean clone of commit ea1d24a in 800 s. The layout picture in the README was drawn from this build.

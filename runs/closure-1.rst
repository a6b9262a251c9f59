Closure of the signoff-3 misses
===============================

The layout of signoff-3 missed setup at SS aged by 1.3 ps on one input path (``cq_ready``), held four west
header registers 46 ps after the mean clock arrival against the 35.7 ps port window, and ran about 4 mm of leaf
clock wire on M6 and M7. Eight layout runs from the tree stage on, each on the placement of commit 0b16a5a,
took these one class at a time. Each run took about six minutes at eight threads. The last one is the flow of
commit e609eca, which was then judged by ``signoff run --only slack,clocks,electrical`` (run q8 below).

Input setup and hold padding
----------------------------

The failing path carried five hold buffers (166 ps at SS) on top of 130 ps of logic:

.. code-block:: text

   cq_ready (in) -> hold91144 -> cq_ready_port_buffer1 -> _088319_ -> rebuffer15932 -> hold99976 -> hold101329
     -> rebuffer15939 -> _099765_ -> hold90381 -> hold90382 -> u_completion_queue.output_fields[34]/D
   -0.0013   slack (VIOLATED)

The capture register sat at the mean arrival (334.4 ps against 335.9 ps), so its clock was not the cause. The
padding came from the flow's sessions, which load the slow and fast corners together. OpenSTA keeps one set of
derates, so the fast corner's hold checks ran under the slow late cell derate of 1.1235, aging included, where
sign-off uses 1.05. On an input path no common clock path takes that back, and hold repair padded input paths
against about 14 ps of hold that sign-off does not see. Hold repair and the hold figures of every stage now
run under the fast corner's own derates (``use_derates`` in the flow), hold repair keeps setup in hand, and
setup is repaired again after it. The load enable of the completion registers already had a fanout tree
(port buffer, OR2, INV, BUFx3, about 130 ps at SS), which the 320 ps budget allows.

The final stage now lists the ten worst setup paths from the budgeted inputs of each clock with their hold
buffers (``final_input_summary.rpt``). In the last run the worst was 62.7 ps, ``cq_ready`` to
``u_completion_queue.next_valid``, with none. The completion port registers take 0 to 2 hold buffers, and
three west data paths take 6 or 7 with 78 ps or more of setup left. Hold buffers fell from 8,916 to 5,335.

Port-register skew
------------------

The tree builder does not know which registers are on port paths. Three attempts were made to give the
1,325 ungated port registers of ``core_clk`` leaves of their own:

1. Leaf buffers hung after the tree on the tree net whose arrival came nearest the mean. Many leaves chose the
   same net, which slowed it by about 30 ps; the worst register stayed 52 to 105 ps from the mean after four
   rounds. Abandoned.
2. The same, with at most two leaves to a net and the arrival predicted from the net's other leaves. The
   prediction failed on nets whose other leaves were of other sizes (126 ps worst). Abandoned.
3. Leaf buffers placed on the clock net before the tree is built, at most 16 registers each, grouped by place.
   The tree builder then balances each leaf, with the delay behind its buffer, like any other sink. At the tree
   stage the 100 leaves came out between 10.8 ps early and 17.8 ps late of the mean. Kept.

The scan chains' first and last flops now keep their places when the chains are stitched again in tree order,
so the registers on the scan ports' paths are the ones hung on port leaves.

The project's clock tree check on the last layout (extracted wires):

.. code-block:: text

   role  clock    group   count     mean      min      max  from mean   window
   slow  core_clk west      627    376.6    366.6    384.9      -10.4     35.7
   slow  core_clk east      693    370.4    362.2    381.2      -14.8     35.7
   slow  reg_clk  north      83    188.7    188.2    189.0       -0.5    250.0
   fast  core_clk west      627    220.2    212.9    226.2       +8.4     35.7
   fast  core_clk east      693    211.8    208.0    215.1       -9.8     35.7
   fast  reg_clk  north      83    105.9    104.4    106.5       -2.6    250.0

Sign-off's own port-skew item was not read in run q8, which was stopped during the constraint audits that the
clocks check waits for. The whole run of this layout judges it.

Leaf clock nets
---------------

Every leaf net now gets its own layer range below M6, as the trunk nets have M6 and M7. Three settings were
tried:

============================  ==============================  =========================================
leaf range                    worst clock pin at SS, routed    cause
============================  ==============================  =========================================
M2 to M5                      67.0 ps                          leaves routed round macros
M4 and M5                     65.8 ps, 62.7 ps after the ECO  the same
M4 and M5, leaves re-hung     39.4 ps                          kept
============================  ==============================  =========================================

Macros block M1 to M4, so below M6 a leaf cannot cross one from east to west. The tree builder had put
registers on both sides of the stacked delay-line macros on one leaf, which the router then took 70 to 80 um
round them. The tree and routing stages now move each register or clock gate that a macro cuts off from its
leaf driver to a leaf on its own side with the same arrival (within 8 ps; behind a clock gate only to a copy of
the same gate), or give the cut-off sinks a repeater. A first version treated the 0.08 um gaps between stacked
macros as a way through and found only 39 of them; with gaps under 3 um closed it moved 84 and added 3
repeaters. M4 and M5 were kept over M2 to M5 because the tree stage estimates clock wire on M5.

A try at sizing clock drivers on the global routes as well (thresholds 40 and 44 ps) added 56 repeaters, left
setup at -11.1 ps after routing and was taken out.

.. code-block:: text

   clock_layers: PASS 908 trunk nets, 33160 um, 0 with 0.0 um routed off M6/M7 beyond pin access;
                 2853 leaf nets, 50222 um, 0 with 0.0 um on M6 and above

Correlation
-----------

The flow extracted with no via resistance, because the kit's LEF gives the cut layers none, while sign-off
sets the kit's values before extraction. With both the via values and the per-corner derates in the flow, the
two read the same layout (commit e609eca) as follows:

=================================  ======================  ======================  =======================
figure                             flow, final stage       sign-off, run q8        difference
=================================  ======================  ======================  =======================
setup WNS, func, SS aged           +0.8 ps                 +7.4 ps                 flow 6.6 ps worse
setup WNS, capture, SS aged        (one SDC)               +7.4 ps
setup WNS, shift, SS aged          (not timed)             +71.2 ps
setup WNS, TT                      (not timed)             +160.7 ps
hold WNS, FF, every mode           +6.8 ps                 +7.9 ps                 flow 1.1 ps worse
hold WNS, SS                       (not timed)             +16.1 ps
worst clock pin transition, SS     46.6 ps (own check)     electrical passes
port registers from the mean, SS   -14.8 ps (own check)    not read (see above)
=================================  ======================  ======================  =======================

On single endpoints the flow reads ``u_outcome_fifo.head_data[3]`` at +0.8 ps against sign-off's +9.5 ps, and
the enable of ``u_outcome_fifo.u_head_gate`` at +3.2 ps against +7.4 ps. On the signoff-3 layout, before
these changes, the flow had read setup 3.0 ps better than sign-off (+1.7 against -1.3) and hold 2.4 ps worse
(+5.8 against +8.2): the missing via resistance made it optimistic in setup, and the mixed derates pessimistic
in hold. The flow now errs on the safe side in both, so its repair margins stay as they were (setup 0 ps and
hold 2 ps in the ECO stage), as the ECO script states.

Not run here: the whole sign-off of this layout, the shift-mode and TT figures in the flow, and the flow's
figures at TT.

Chain ends on ungated flops, and no trunk repeaters in the tree stage
=====================================================================

Record closure-3 left the port-skew class open: the scan ports carry budgets in the functional mode, so the
first and last flop of every chain is a port register, and the stitching after placement let gated flops end
chains. Those follow their clock gate, not a port leaf, and two of them came out 39.7 ps late of the mean in
the own clock tree check.

Both runs below are the flow from placement on the unchanged netlist and floorplan, at eight threads, read by
the own clock tree check (``make check_clock_tree``) on the final layout with the flow's SPEF.

Run closure-4a: chain ends only
-------------------------------

The stitching (place stage) now opens each chain with the first ungated flop of its order and closes it with
the last one; no synchroniser first stage opens or ends a chain. Two strips over the engines' entry
registers, which are all gated, have no ungated flop, and first stopped the place stage with
``chain 5 has 0 ungated flops``; such a strip now borrows its two ends from the nearest ungated flops that no
chain ends on (log: ``2 ends taken from other strips``). The chain heads and tails are then all ungated port
registers on port leaves: 1,374 of them on 93 leaves.

The tree stage also stopped once, in its own port leaf report: the tree builder had put a buffer below one
port leaf, whose output then reached no clock pin directly, and the report's mean divided by zero. The report
now reads a leaf's arrival through such buffers.

The gated chain ends were gone, but the west port registers as a group came out late:

.. code-block:: text

   slow  core_clk flops   24845    422.5    396.1    484.6
   slow  core_clk west      627    448.4    405.2    454.9      +32.4     35.7
   fast  core_clk west      627    264.8    240.7    270.3      +21.4     35.7

The mean of the 627 west registers was 26 ps behind the mean of all flops, where the tree stage's report had
put every port leaf between -13.2 and +8.7 ps of it. The clock path of the worst register at SS aged
(``u_ingress.data_q[73]``) showed the cause, a buffer level that the tree builder had not made:

.. code-block:: text

   clkbuf_3_0_0_clk/Y (BUFx24_ASAP7_75t_L)                   862.5
   clknet_3_0_0_clk_low_repeater77389/Y (BUFx16f_ASAP7_75t_L) 891.2
   clkbuf_4_1__f_clk/Y (BUFx16f_ASAP7_75t_L)                  920.8

The tree stage's driver sizing had put a repeater pair on the level-3 trunk net ``clknet_3_0_0_clk``, whose
estimate (clock wires taken on M5, with a macro clock buffer tapped onto the net) read over 44 ps. Each
repeater adds about 29 ps at SS to every register below it, and one of them served most of the west edge. The
port leaf report had been written before the sizing, so it did not show this. Routed on M6 and M7 behind the
repeater the same net read 22.5 ps.

Run closure-4b: trunk nets resized only
---------------------------------------

The tree stage now resizes trunk nets but puts no repeater on them; leaf nets keep their repeaters, and the
ECO stage, on extracted wires, still repeats any clock net over its limit. The port leaf report is written
after the sizing. In this run the tree stage left four trunk nets over its 44 ps estimate limit (two
behind engine clock gates at 59.8 and 45.2 ps, the root net at 44.3 ps, ``clknet_3_0_0_clk`` at 44.8 ps); the
ECO stage found two of them over the limit on extracted wires (up to 62.2 ps at a gated engine register) and
repeated them, both behind clock gates, so no port leaf is below them.

.. code-block:: text

   slow  core_clk flops   24845    416.2    395.4    472.6
   slow  core_clk west      627    421.1    407.8    428.1      +11.8     35.7
   slow  core_clk east      693    412.0    401.3    429.5      -15.0     35.7
   slow  core_clk north      62    408.0    400.7    421.3      -15.5     35.7
   slow  0 of 1457 port registers over the window
   fast  core_clk flops   24845    245.4    230.8    278.9
   fast  core_clk west      627    248.9    242.4    253.3       +7.9     35.7
   fast  core_clk east      693    242.2    232.1    255.3      -13.3     35.7
   fast  core_clk north      62    241.1    231.9    251.3      -13.5     35.7
   fast  0 of 1457 port registers over the window
   clock_tree: PASS worst clock pin slew 48.6 ps ... (SS aged, limit 50), 0 pins over; worst data pin slew
   66.6 ps ... (limit 80), 0 pins over; ... port registers SS 0 of 1457 over, worst -15.5 ps, FF 0 of 1457 over,
   worst -13.5 ps

=======================================  ===============  ===============  ==============
figure, own check or flow's final stage  closure-3        closure-4a       closure-4b
=======================================  ===============  ===============  ==============
worst port register from the mean, SS    +39.7 ps         +32.4 ps         -15.5 ps
worst port register from the mean, FF    n/a              +21.4 ps         -13.5 ps
port leaves, tree stage                  -8.8 to +7.8     -13.2 to +8.7    -12.7 to +6.9
                                         (before sizing)  (before sizing)  (after sizing)
worst clock pin slew, SS aged (own)      n/a              48.5 ps          48.6 ps
setup WNS, flow, SS aged                 +2.1 ps          +15.3 ps         +9.4 ps
hold WNS, flow, FF                       +5.9 ps          +8.2 ps          +8.2 ps
=======================================  ===============  ===============  ==============

The worst clock pin slew stands 1.4 ps under the limit in the own reading, at the input of a repeater that the
tree stage put behind a clock gate for registers that a macro cut off from their leaf (the same pin read
48.5 ps in closure-4a). Sign-off's electrical check, which names the worst pin per corner, passed this layout in
run signoff-7.

Closure-4b is the layout of commit a4bd25f, which the whole run signoff-7 from a clean checkout and the release
run signoff-8 then judged: SIGNOFF PASS in both.

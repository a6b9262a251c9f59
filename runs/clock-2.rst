Clock transition and trunk layers
=================================

The project's own checks on the first routed layout found two long-life misses that the sign-off command does
not judge at the slow corner: 19 clock-network pins over the specification's 50 ps clock transition at SS aged
(worst 69.7 ps, at the leaf buffers behind one clock gate and at the macro clock buffer inputs), and 47 trunk
nets with 72.9 um of wire off M6 and M7.

.. code-block:: text

   clock_tree: FAIL worst clock pin slew 69.7 ps at clkbuf_leaf_0__027744_/A (SS aged, limit 50), 19 pins over
   clock_layers: FAIL 46 of 808 trunk nets, 75.5 um off M6/M7

The tree builder aims at the sinks, and its internal nets came out slower once routed. The clock stage now
sizes up every clock driver whose net has a pin over 40 ps at SS, and adds repeaters beside drivers already at
their largest size; the ECO repeats this at 45 ps on extracted wires. Each macro clock pin has its own buffer,
because two register-file clock pins of 25 fF each took one buffer past 50 ps.

The router applies the clock layer range only to nets that leave a routing cell, so short trunk nets between
neighbouring tree buffers went onto M2 to M5. The routing and ECO stages now give every trunk net its own M6 to
M7 range. Leaf nets keep the signal range. About 4 mm of their 49 mm still runs on M6 and M7, which the
requirement's "leaf nets below" does not allow for and the check does not judge.

Scan chains are also re-stitched after the tree in clock-tree order, so that neighbouring flops share their
last buffers and their shift paths need fewer hold buffers.

============================================  ===================  ===================
figure                                        route-1              route-2
============================================  ===================  ===================
worst clock-network pin, SS aged              69.7 ps (19 over)    under 50 ps, 0 over
trunk wire off M6/M7 beyond pin access        72.9 um (47 nets)    0
hold buffers                                  23,533               8,916
utilization                                   78.3%                76.4%
setup WNS at final, SS aged                   +0.8 ps              +1.7 ps
hold WNS at final, FF                         +4.1 ps              +5.8 ps
============================================  ===================  ===================

Not checked here: leaf nets held below M6, and the clock pins' transition at FF beyond the check's report.

Port leaves of fewer than six registers
=======================================

In signoff-6 two registers, ``u_completion_queue.last_index[0]`` and one more, were clocked 36.3 ps after the
mean arrival at SS, 0.6 ps beyond the port window. Both sat on ``port_leaf_2``, a port leaf of only two
registers in the north-east corner, and the tree builder had put a buffer of its own (``clkbuf_leaf_466``)
ahead of it:

.. code-block:: text

   clknet_leaf_466_clk: clkbuf_leaf_466_clk/Y -> port_leaf_2/A
   port_leaf_2_clk:     port_leaf_2/Y -> u_completion_queue.free_entries[2], u_completion_queue.last_index[0]

The port registers are binned by place in 15 um squares, and a square with few registers made a light leaf,
which the tree builder slowed down to match the rest and which then came out late once routed. A square of
fewer than six registers now joins its nearest square. The tree stage then made 92 port leaves instead of 100,
between 8.8 ps early and 7.8 ps late of the mean (10.8 ps early to 17.8 ps late before).

=======================================  ======================  ======================
figure, flow's final stage               signoff-6 layout        closure-3
=======================================  ======================  ======================
port leaves                              100                     92
port leaves from the mean, tree stage    -10.8 to +17.8 ps       -8.8 to +7.8 ps
setup WNS, SS aged                       +0.8 ps                 +2.1 ps
hold WNS, FF                             +3.6 ps                 +5.9 ps
worst clock pin transition, SS aged      36.1 ps                 39.1 ps
=======================================  ======================  ======================

The own clock tree check had not shown the miss on the signoff-6 build, because it left out the registers that
only the scan ports reach, and both late registers are chain heads (``scan_in[22]`` and ``scan_in[23]``). With
that corrected (commit eabbd8f) it fails on the signoff-6 build, naming the same two registers at +39.6 ps in its
own reading (sign-off +36.3 ps). On the closure-3 layout it fails too, on two other chain heads, clocked behind
their clock gates and so not on port leaves:

.. code-block:: text

   slow  core_clk north      62    402.5    390.1    445.4      +39.7     35.7
       +39.7 ps  at  445.4 ps  core_clk north      g_engine[1].u_engine.g_entry[2].u_entry.generation[5]$_DFF_P_/CLK
       +39.7 ps  at  445.4 ps  core_clk north      g_engine[1].u_engine.g_entry[2].u_entry.descriptor[3]$_DFF_P_/CLK

The scan ports carry a budget of 30% of the period in the functional mode, so the first and last flop of every
chain is a port register, and the chains are stitched from any flops, gated ones included. The merge of small
port leaves therefore does not close the class: the chain ends must also be ungated flops on port leaves, which
the stitching after placement can choose. That is the next change, and it reruns the flow from placement.

Sign-off's slack and electrical checks pass on this layout (run q13, ``--only slack,clocks,electrical``): setup
+6.2 ps at SS aged in func and capture, +161.1 ps in shift, hold +5.0 ps at FF in every mode. The flow read hold
0.9 ps better than sign-off here (+5.9 ps), where on closure-1 it read 1.1 ps worse, so the two agree within about
1 ps either way.

Sign-off's clocks item in run q13 waits for the constraint audits, which had not finished when this record
was written, so sign-off has not judged the port skew of this layout.

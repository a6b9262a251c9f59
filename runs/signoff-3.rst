Third whole sign-off run
========================

The third whole run took the layout of commit 7f541d0 (run record route-2: ungated macro clock taps, the ECO
that keeps clock wires, the delay-line grid with five-cut stacks, the port buffers, the clock-transition and
trunk-layer fixes, the frozen outline) with ten jobs, from 19:51. It took about 87 minutes, most of it in
the constraint audits of the three modes at the slow corner, which ran side by side.

The verdict was SIGNOFF FAIL on three items, with 26 checks passed.

.. code-block:: text

   FAIL  slack        52 of 54 items passed
           fail setup/func/SS: -0.001264 ns (at least 0), cq_ready to u_completion_queue.output_fields[34]$_DFFE_PP_/D
   FAIL  clocks       22 of 24 items passed
           fail port_skew/func/SS/core_clk: 0.046003 ns (at most 0.0357), u_ingress.header_engine_q[1]$_DFF_P_/CLK
                at 0.3819, mean 0.3359; 4 of 1381 port registers over
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rre: run once with --record, and commit it

=====================================  ==========================  ==========================
figure                                 signoff-1 (commit a1bdf46)  signoff-3 (commit 7f541d0)
=====================================  ==========================  ==========================
setup slack, SS aged                   met                         -1.3 ps on 1 endpoint
hold slack, FF                         met                         +8.2 ps
data transition over 80 ps             0                           0
ports without a buffer                 4                           0
static IR drop, worst rail             2.57%                       1.69% (11.9 mV)
DRC markers beyond a stock block's     802                         0
mutants caught (all / control)         80% / 85%                   96.7% / 100%
power at the workload                  not read                    72.1 mW
port-register skew                     not reached                 46 ps (window 35.7 ps)
=====================================  ==========================  ==========================

The setup miss is a single west input path, from ``cq_ready`` through its port buffer and the load-enable logic of
the completion port registers into ``u_completion_queue.output_fields[34]``:

.. code-block:: text

   fail setup/func/SS: -0.001264 ns (at least 0), cq_ready to u_completion_queue.output_fields[34]$_DFFE_PP_/D;
        1 of 53651 endpoints miss, by 0.001264 ns in all

The path carries five hold buffers (about 150 ps) besides its own logic. The input budget counts from the mean
clock arrival of the block's registers, about 372 ps at SS aged, while the fast corner's minimum input delay of
0 counts from the same mean, so hold repair padded the path against the early clock of its port register and
setup then came up 1.3 ps short. The path is as the completion queue's designer expected: ``cq_ready`` is the
load enable of every completion port register, because a valid/ready sender with registered outputs must not
send a completion twice. A setup ECO on the routed database (a stronger port buffer and fewer hold buffers
where the fast corner allows it) is the next step; it was not run, because a new layout needs a new whole run
and this one was the last that fitted.

The port-skew miss is four west header registers (``u_ingress.header_engine_q``) on a leaf of the tree that
arrives 46 ps after the mean of the port registers, against 5% of the period. The tree builder does not know
which registers are port registers. Putting the port registers on leaves of their own, balanced to the mean, is
the fix; it was not made in this session.

The record item needs ``runs/signoff.csv``, which the command writes from a whole run given ``--record``; no
whole run so far was clean enough to record, so the item stands in the pending list.

The earlier misses are gone: the port buffers (electrical passes, with no slew over 80 ps), the IR drop (both
rails under 2.5% with the bump points as sources and the macros at the specification's power), the M6 pads of
the supply stacks (drc passes), and the mutants (29 of 30 caught in the draw over all modules and 20 of 20 in
control logic; the one survivor changes only the interval list of a context that has already failed).

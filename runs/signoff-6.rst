Sixth whole sign-off run
========================

The sixth whole run took the layout of commit f041a50 (run records closure-1 and closure-2: port registers on
leaves of their own, leaf clock nets below M6, hold under the fast derates, via resistance in extraction) from a
clean checkout with ``make signoff SIGNOFF_ARGS=--record``, ten jobs, from 00:56 to 02:22 UTC. The command wrote
``runs/signoff.csv`` from it.

The verdict was SIGNOFF FAIL, with 26 checks passed:

.. code-block:: text

   FAIL  clocks       22 of 24 items passed, 4754 s
           fail port_skew/func/SS/core_clk: 0.036304 ns (at most 0.0357), u_completion_queue.last_index[0]$_DFFE_PP_/CLK
                at 0.3787, mean 0.3424; 2 of 1381 port registers over
           fail port_skew/capture/SS/core_clk: the same
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row rre:record:run: remove the row
           note: 19 figures were written to runs/signoff.csv, not compared

The record item failed only because its pending row was still listed while the run wrote the file; that row
is now removed. The port-skew miss is 0.6 ps on two completion-queue registers. They sat on a port leaf of only
two registers, ahead of which the tree builder put a buffer of its own, and once routed the leaf arrived 36.3 ps
after the mean at SS. Because ``make signoff`` stops at the failed verdict, the project's own checks were run on
the same build afterwards with ``make checks``.

================================  ==========================  ==========================
figure                            signoff-3 (commit 7f541d0)  signoff-6 (commit f041a50)
================================  ==========================  ==========================
setup WNS, SS aged (func)         -1.3 ps                     +4.7 ps
setup WNS, SS aged (shift)        +156.2 ps                   +69.4 ps
hold WNS, FF                      +8.2 ps                     +7.7 ps
port-register skew, SS            46.0 ps (4 over)            36.3 ps (2 over)
clock skew                        82.8 ps                     81.9 ps
clock transition, typical         29.8 ps                     28.0 ps
static IR drop, worst rail        1.69%                       1.72% (12.0 mV)
power at the workload             72.1 mW                     73.2 mW
DRC markers beyond the stock      0                           0
mutants caught (all / control)    96.7% / 100%                96.7% / 100%
lines / branches covered          99.2% / 98.3%               99.2% / 98.3%
cells (synthesis / placed)        80,049 / 131,973            78,243 / 128,828
================================  ==========================  ==========================

Passed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, electrical, slack, sdc, constrained, exceptions,
goals (with the new die-area goal). Not applicable: lock (the clean checkout has no lock folder beside it),
frozen, antenna, rebuilt, levels, faults.

Gate-level failure of the first closure layout
==============================================

The first whole run of the closure layout (signoff-4, commit 3a8ef40, the flow of closure-1) was stopped
after 30 minutes, when the gate-level bench on the final netlist had failed:

.. code-block:: text

   FAIL  gatesim      10 of 20 items passed, 1104 s
           fail final/test=rates: fails from seed1, seed2, seed3, ones: BENCH FAIL host write 0 of fragment 0:
                lane 0 is 61, expected 69 (core cycle 966)
           fail final/test=core_reset: ... address 2265b1f5414c0c00 enables ffffffffffffffff, expected
                2265b1f5414c4c00

Every other check that had finished by then passed (lock, design, bench, coverage, mutants, crossings, size,
placement, structure, grid). The RTL runs passed, so the fault was in the layout.

The cause was the step that moves registers off leaves that a macro cuts in two (closure-1, section Leaf
clock nets). It paired two leaves by their buffer alone, so a register could move from a free branch onto a
leaf behind a clock gate, or the other way, and then loaded on the wrong cycles. Of the 84 moves, 29 crossed
from one clock source to another. The equivalence proof would have shown it, and was not run on that layout.

A sink now moves only to a leaf with the same clock source, traced through buffers and clock gates with their
enable nets. That left 18 groups with nowhere to go. Repeaters among them, as in closure-1, left 50.7 to 65.6 ps
at their own inputs, because the net to them still went round the macro. They now get a copy of their leaf
buffer, on the buffer's own input: that net drives only buffers, so it is a trunk net and crosses the macro on
M6 and M7. Behind a clock gate a copy of the gate was tried once. The equivalence check could not pair it with
the RTL and gave up inconclusive after 15 minutes, so those registers get a repeater on the gate's output.

=======================================  ======================  ======================
figure, flow's final stage               closure-1 (3a8ef40)      closure-2 (2b63239)
=======================================  ======================  ======================
sinks moved off cut leaves               84                      55
copies of leaf drivers, or repeaters     3 repeaters             18
setup WNS, SS aged                       +0.8 ps                 +0.8 ps
hold WNS, FF                             +6.8 ps                 +3.6 ps
transition over its limit                0                       0
equivalence with the RTL                 not run                 proved, scan_en at 0
=======================================  ======================  ======================

The first whole run of this layout, signoff-5 (commit 2b63239), ended its netlist checks (rtl, structure,
crossings, equiv) in ERROR in its first minute and was stopped: each copied leaf buffer and its output net
had the same name, which the sign-off command's netlist reader refuses. The net is now named apart (commit
f041a50), which changes no wire or cell. signoff-6 is the whole run of that commit.

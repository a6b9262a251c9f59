Trial synthesis and the engine count
====================================

The first synthesis of the whole RTL ran at 714 ps on the SS libraries with the
long-life derates, LVT first and RVT and SLVT allowed, with registers kept as
written. It took about a minute on eight threads.

=============================== ==============
figure                          value
=============================== ==============
cells                           80,049
registers                       25,377
instantiated clock gates        504
buffers and ties                1,299
standard-cell area              13,453 um2
macro area (21 macros)          18,960 um2
SLVT share of cells             9.9%
=============================== ==============

One engine synthesized alone gives about 13,150 cells, 3,331 of them flops, so
the four engines hold about 52,600 cells, two thirds of the block, as planned.
The rest of the block is about 27,400 cells. The candidate engine counts give:

=========== ============= =====================
engines     cells         distance from 80,000
=========== ============= =====================
3           about 66,900  13,100
4           80,049        49
5           about 93,200  13,200
=========== ============= =====================

``NUM_ENGINES`` therefore stays at 4, with 21 macros.

Synthesis's own estimate missed the clock by 48 ps on the path from the
completion queue's valid flop to the ``cq_valid`` port, against the 360 ps
output budget. Placement repaired it (see the first placement's record).
Nothing else was checked at this step.

Closing release 1.2's clock pin and IR targets (development runs)
=================================================================

Run signoff-11 left four of release 1.2's targets open on the layout of commit 1a34e32: the worst clock pin at
45.6 ps against 45 ps, the static IR drop at 1.716% against 1.7%, power at 74.01 mW against 73.17 mW and clock
power at 14.52 mW against 13.92 mW (run record signoff-11). These runs, on a new machine, each started from that
layout's synthesis and placement, rebuilt at 8 threads (the flow at 1a34e32 rebuilt it exactly: setup +19.0 ps,
hold +9.0 ps, 130,419 cells, worst clock pin 45.6 ps). Each development build ran in a worktree of its own with a
copy of the base build folder, so that only the stages whose inputs changed were run again. Sign-off figures come
from ``signoff run --only`` with its own ``--out`` (power, IR and, where named, slack); own figures from ``make
check_clock_tree``; flow figures from the final stage's report.

The base layout
---------------

Power by kind of cell, read from the base layout's power run (``power/instances.tsv``), in mW at the workload:

============================================  =======  =========================================================
cells                                         power    note
============================================  =======  =========================================================
register clock leaves (2,367 buffers)         7.57     BUFx6f 1,281, BUFx4f 964, BUFx12f 458 across all kinds
trunk buffers (604)                           3.30     of which 30 ungated BUFx16f 0.61
copies of port leaf buffers (208)             1.23     made by the tree builder to cluster the port registers
macro clock buffers and feeds (42)            1.03     30 BUFx16f, one to each macro clock pin (25 fF each)
clock gates (442) and port leaf buffers (95)  1.19
registers (25,458)                            13.16    SDFHx1 9.65; 4,843 larger flops 3.44
timing repair buffers and inverters           4.86     38,000 cells
hold buffers (6,759)                          2.17
============================================  =======  =========================================================

The clock power figure is the sum over every driver of a clock net (14.52 mW). The leakage is 0.32 mW at TT,
so threshold swaps barely move power. The IR drop is not a spot but a gradient: the VSS drop is 10 to 12 mV over
the whole west strip of the core, x from 0 to 30 um and y from 60 to 140 um, where the ingress port registers
stand, and falls to under 7 mV east of the first VSS bump column at x = 35.6 um. That current reaches the bumps
east and west on the M8 straps, 0.8 um wide.

Attempts
--------

==========  ==========================================================================================  ============
run         change (on the base layout unless named)                                                    kept
==========  ==========================================================================================  ============
closure-9a  ECO stage sizes clock drivers with a pin over 43 ps at SS (was 49 ps)                        yes
closure-9b  power recovery of the repair tool after the tree stage's setup repair, 30 ps margin          no
closure-9c  tree builder without copies of gates in the clock network                                    no
closure-9d  M8 straps 1.6 um wide on both nets, from the grid generator                                  no
closure-9e  M8 straps of both nets widened to 1.6 um after the grid is built, via stacks kept            no
closure-9f  100 um between tree cells (was 75 um)                                                        no
closure-9g  VSS M8 straps alone widened to 1.6 um after the grid is built                                yes
closure-9h  scan flops made larger by setup repair sized back down at the end of the tree stage          no
closure-9i  tree stage sizes and splits trunk nets to a 40 ps aim (was 37 ps)                            no
closure-9j  closure-9g and closure-9i together                                                          no
closure-9k  scan flops sized back down in the ECO stage's first round, on routed wires                   yes
closure-9l  9a, 9g and 9k, with the layout constraints read again once parasitics are loaded            yes
closure-9m  closure-9l with BUFx12f and BUFx8 port leaf buffers (was BUFx6f and BUFx4f)                  no
closure-9n  closure-9l, and the ECO stage goes on while a clock net has a pin over 43 ps                 yes
closure-9o  closure-9n with leaf clusters of up to 24 registers                                          no
closure-9p  closure-9o, and a split root net keeps its driver beside the clock port                      no
closure-9q  tree stage alone: leaf clusters of up to 16, 20 or 32 registers, or 30 um across             no
closure-9r  closure-9o, and every split keeps its driver in place and sets the copy halfway out          no
closure-9s  closure-9o, and every split sets its copy beside its driver                                  no
closure-9t  closure-9r, and the tree builder's own evening-out after the trunk pass                      no
==========  ==========================================================================================  ============

=====  ===========  ===========  ======  ==========  =======  ======  ========  =====================================
run    flow setup   flow hold    ECO     clock pin   power    clock   IR drop   note
       (ps)         (ps)         rounds  own (ps)    (mW)     (mW)
=====  ===========  ===========  ======  ==========  =======  ======  ========  =====================================
base   +19.0        +9.0         2       45.6        74.01    14.52   1.716%    layout of signoff-11
9a     +19.0        +9.0         2       43.5                                   spread 65.0 ps, trunk unchanged
9b     +15.7        +9.8         2                   74.30                      SLVT 16.7%
9c     -1.2         +9.6         4                                              root net 315 um, 4 clock slews over
9d     -7.1         +8.6         4                   73.74    13.56   1.289%    new placement
9e     +15.4        +9.5         2                   74.34    14.56   1.347%    SLVT 17.4%
9f     +0.2         +10.3        4                                              5 clock slews over
9g     +18.9        +9.0         2                   74.04    14.54   1.358%    worst rail now VDD, east edge
9h     -15.7        -15.9        4                                              see below
9i     +16.8        +7.7         2       48.3        73.70    14.43             spread 86.6 ps, trunk changed
9j     +16.8        +7.5         2       48.7        73.74    14.45   1.346%    sign-off setup +19.5, hold +9.4 ps
9k     +18.7        +9.0         2                   73.77    14.53             3,833 of 4,841 flops made smaller
9l     +16.5        +10.8        2       45.1        73.90    14.54   1.368%    sign-off setup +24.7, hold +10.2 ps
9m     -1.2         +9.2         4                   74.33    15.10             72 gate copies (was 208)
9n     +16.5        +10.8        3       43.4        73.92    14.55   1.369%    sign-off setup +23.4, hold +10.2 ps
9o     +1.7         +10.5        4                   71.81    12.22             1,618 leaf buffers; root net slews over
9p     -1.2 (ECO    +7.8         1                                              stopped in the ECO stage; 10 slews over
       round 1)
9r     +10.4        +9.6         2       46.0        71.51    12.07   1.308%    sign-off setup +11.6, hold +3.0 ps
9s     +1.4         +9.5         4       48.2                                   spread 125.1 ps
9t     +5.9         +9.7         4       54.6                                   spread 95.2 ps; macro lead +3.9 ps
=====  ===========  ===========  ======  ==========  =======  ======  ========  =====================================

Blank cells were not run. Power, clock power and IR come from ``signoff run --only power,ir`` (closure-9i,
closure-9k, closure-9m and closure-9o: ``--only power``); the sign-off setup and hold of closure-9j, 9l, 9n and
9r from ``--only power,ir,slack`` (closure-9n: with ``electrical``, which passed). Closure-9n's own clock tree
check passed every item (insertion spread 66.2 ps, smallest macro lead +27.9 ps, port registers within 23.0 ps
at SS and 16.1 ps at FF, trunk unchanged); closure-9r's failed the spread (97.6 ps), the port register window (48
of 1,457 at SS) and the clock pin target.

Clock pin (closure-9a, closure-9n). The worst pin of the base layout, 45.6 ps, is the clock input of
``u_dispatch.u_fields_gate.u_icg``, on a leaf-level net of 48 um that also feeds another clock gate and a leaf
buffer; its BUFx12f driver gives 30.9 ps at its output and the M4 and M5 wire adds 15 ps. The tree stage sizes
drivers to a 37 ps aim on its own estimate, and the ECO stage sized only drivers over 49 ps. With the ECO stage's
aim at 43 ps the driver became a BUFx16f and the worst pin fell to 43.5 ps, with setup, hold and the trunk
unchanged. In closure-9l the rerouting of the first round's flop resizing lengthened the same net after it had
been judged, and the stage ended after two rounds with it at 45.1 ps. The stage now goes on while any clock net
whose driver can grow has a pin over 43 ps; in closure-9n a third round sized two drivers and the worst pin is
43.4 ps. A repeater limit of 43 ps as well (first build of closure-9a) put a repeater pair on leaf net
``clknet_leaf_112_clk``, which the clock tree check then counted as a trunk net changed after the tree stage; the
repeater limit stays at 49 ps.

IR drop (closure-9d, closure-9e, closure-9g). Wider M8 straps cut the drop on the west strip. Built by the grid
generator (closure-9d), the wider straps got other via stacks to M5, which moved M6 and M7 blockages, and so the
placement: a different layout whose ECO stage ended at -7.1 ps. Widening the M8 shapes after the grid is built
keeps the via stacks, and the placement was then identical. With both nets widened (closure-9e), M7 wires under
the straps gained capacitance, setup fell to +15.4 ps in the flow and the route stage's repair used more SLVT
cells. With VSS alone widened (closure-9g), the VSS drop fell from 12.0 mV to 9.3 mV (1.333%), the worst rail is
now VDD at 9.5 mV (1.358%) on the east core edge, 29 um from the VDD bump column, and setup and hold are
unchanged within 0.1 ps. On the layout at HEAD (closure-9l) the drop is 1.368%, on VDD at the same place.

Constraints read before the wires (closure-9h, closure-9j). Resizing flops at the end of the tree stage
(closure-9h) gave an ECO stage that ended at +15.2 ps of setup and +8.0 ps of hold, but the final stage read
-15.7 ps and -15.9 ps on input port paths. In closure-9j the final stage read hold +7.5 ps, the ECO stage +9.8
ps, and sign-off +9.4 ps. The cause is the port budgets: they are given against the clock arrival at the
register nearest the mean arrival, which the constraints pick when they are read. The route, ECO and final
stages read them before any parasitics were loaded, so the pick was made on the tree without wires. Reading the
same constraints again on the final layout of closure-9j, after its parasitics, gave +9.8 ps, as sign-off, which
reads its parasitics first. The three stages now read the constraints again once parasitics are loaded (commit
c05e449). Closure-9h was not repeated with that fix: the resizing moved to the ECO stage (closure-9k), on routed
wires.

Register sizes (closure-9k). Of the 4,843 scan flops that setup repair after the tree made larger than SDFHx1,
4,841 had 25 ps or more of setup slack at their output on the routed wires, and 3,833 kept a smaller size
without losing that margin or taking their output net over 60 ps of slew. Power fell by 0.24 mW, all in the
registers (13.16 to 12.91 mW); setup and hold stayed within 0.3 ps. Rerouting the changed nets took 15,315 nets
through the ECO stage's router in place of 1,855.

Power and clock power (closure-9b, 9c, 9f, 9i, 9m). The repair tool's own power recovery (closure-9b) traded
sizes for threshold voltage and raised power by 0.29 mW. A trunk aim of 40 ps (closure-9i) saved 0.31 mW, 0.09 of
it in the clock, but left a level-3 trunk net at 48.3 ps, which the ECO stage may not repeat, and an insertion
spread of 86.6 ps. Without gate copies (closure-9c) and with 100 um between tree cells (closure-9f) the tree
builder's tree changed, the trunk pass then split the root net and moved the root buffer away from the clock
port (see below), and the port's own wire broke the slew limit. Larger port leaf buffers (closure-9m) cut the
copies from 208 to 72 but raised clock power to 15.10 mW. Closure-9d's 13.56 mW came with a new placement and a
tree of 547 trunk cells in place of 604, not with a change that could be kept.

Leaf clusters (closure-9o to closure-9r). The one change that cut clock power by more than the gap was the leaf
clusters: with up to 24 registers to a leaf (``-sink_clustering_size 24``), the tree builder made 1,618 leaf
buffers in place of 2,316 and 95 gate copies in place of 208, and closure-9o read 12.22 mW of clock power and
71.81 mW in all, both under release 1.1's. The tree around it did not hold. In closure-9o the trunk pass split the
root net and moved the root buffer to the middle of its half, so that the clock port drove 200 um of wire
itself, far over the slew limit; the same had broken closure-9c and closure-9f. Keeping the root buffer beside
the port (closure-9p) did not stop the passes from walking the next buffers out, one split after another: the
port drove 97 um and level-1 nets reached 239 um. With both buffers of a split root net left beside the port,
on the tree of closure-9f (100 um between cells; tree stage alone, closure-9u), the port drove 43 um in place of 341 um, but
the level-1 nets reached 240 um at 156 ps; that guard alone does not make such a tree usable, and HEAD keeps the
split as it was. The builder's own tree was sound (root at the port, then 51 and
58 um to the next levels, read from the database written right after the builder); the splits broke it. With
every split keeping its driver in place and only the copy moving out (closure-9r), the trunk held: 16 um from
the port, no level over 93 um and no trunk slew over 37.5 ps in the tree stage, two ECO rounds and setup +10.4 ps
in the flow. But the tree came out unbalanced once routed: ``core_clk`` arrives between 395 and 493 ps at SS
aged, a spread of 97.6 ps against 78 ps, 48 of the 1,457 port registers, the ``hw_data`` registers of the write
former, arrive up to 39.9 ps before the mean, outside the specification's 35.7 ps window, and three clock pins
read up to 46.0 ps. Sign-off read setup +11.6 ps and hold +3.0 ps on it, for 71.51 mW of power, 12.07 mW of it in
the clock. The latest registers hang on a small ungated leaf (``clkbuf_leaf_236_clk``, 492.6 ps) and on a gated subtree
of engine 3, the earliest on gated leaves of the completion queue (395.0 ps). A split that keeps its driver and
sets its copy halfway out gives its two halves different delays, which the tree builder's balance does not see;
we take that to be the cause, but did not trace it net by net. With the copy set beside its driver instead
(closure-9s), both halves keep the same start, but the long wires stay, the ECO stage swung between +9.2 and
-17.3 ps over four rounds and ended at +1.4 ps, and the spread grew to 125.1 ps, with five clock pins over 45 ps. The tree tool's own evening-out of a standing
tree, with a 25 ps skew limit, run on closure-9r's tree after the trunk pass (closure-9t), changed 542
clock cells and connections and took its own skew estimate from 74.4 to 59.0 ps, but once routed the spread was
95.2 ps, two level-3 trunk pins read 54.6 ps, over the 50 ps limit, and four macro clock pins lost their lead
(+3.9 ps at worst). Other cluster limits, tried on the tree stage alone (closure-9q), did not cut the leaves:
2,462 leaf buffers at 16 registers, 2,372 at 20, 2,290 at 32, and 2,423 at 30 um across. Clusters of 24 are
where the clock power is, and balancing their tree, port leaves included, is the next step.

Adopted
-------

Commits c947ed5 (ECO clock aim), c05e449 (constraints read again on the wires), 8954c30 (VSS straps),
c4cb0ac and fc1540a (flop sizes in the ECO stage, the ECO stage going on for clock nets) make closure-9n's flow,
which whole run signoff-12 judged (run record signoff-12). Power and clock power stay open in ``signoff/pending``.

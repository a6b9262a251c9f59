Clock tree built by level (development runs)
============================================

Release 1.1 gave margin away in its clock network: the ECO stage repeated trunk nets after the tree stage had
balanced the port leaves and the macro taps, which widened the ``core_clk`` insertion spread to 102 ps at SS aged
and cost setup (run record signoff-9). These runs moved every change to the trunk into the tree stage. All of them
started from the placement of release 1.1 (synthesis to placement unchanged, 8 threads), except closure-8f and
closure-8g, which also carry the layout constraints of the scan enable change and so start from a new placement.
The sign-off figures come from ``signoff run --only`` on each layout with its own ``--out``; the own figures from
``make check_clock_tree``. The development builds ran uncommitted versions of ``flow``; closure-8g is the flow and constraints of commit
1a34e32, which whole run signoff-11 judged.

Own trunk
---------

We first built the trunk ourselves: a root buffer at the clock pin, a repeater down the spine, and a binary tree
of BUFx24 placed halfway between the two halves of the sinks, four levels deep, with the tree builder below each
of the 16 tap nets. Given the tap nets and every clock gate's net (``-clk_nets``), the builder balanced each net
on its own, and the registers arrived between 83 and 624 ps at SS in the tree stage. With the trunk held
``dont_touch`` and the builder run from the clock port, it balanced the whole tree again but came out at 386 to
453 ps with 66.7 ps of skew in its own estimate, against 311 to 329 ps and 18.4 ps on release 1.1. Both were
dropped. The builder's own trunk, kept to short wires, is the trunk; the stage below makes it route.

What limits a routed clock net
------------------------------

With the builder's cells at most 75 um apart (``-distance_between_buffers 75``) and nothing else changed, the
ECO stage still started with 19 clock pins over 50 ps. Each was one of three kinds:

- a leaf net (M4 and M5) that also drives a buffer, with loads on both sides of a macro: it went round the macro,
  at 92 to 121 um of wire for pins 21 to 51 um apart;
- the first net behind an engine-wide clock gate, 120 to 200 um long with the largest buffer;
- a trunk net to which several macro clock buffers had been added, 145 um long.

The tree stage now treats each of them: the buffers on a leaf net count as cut off by a macro like its
registers, and get a copy of their driver on the trunk layers; a clock gate's cut-off sinks get two buffers,
one beside the gate, so that the wire between them is a trunk net; trunk nets over the aim are split by a copy
of their driver that keeps every load at the same depth; a gated first net gets a BUFx24 beside the gate; macro
pins take at most two to a tap net, and a pin with no tap within 40 um gets a feed buffer halfway to an earlier
trunk tap. Trunk cells are held FIRM after the tree stage, and later stages only size drivers in place.

Attempts
--------

==========  ===========================================================================================
run         change on top of the one before
==========  ===========================================================================================
closure-8a  75 um cell spacing; trunk nets over 40 ps repeated in the tree stage; buffers across macros;
            macro taps at most two to a net; large clock buffers off row ends beside macros; ECO adds no
            trunk repeaters
closure-8b  trunk nets split by driver copies in place of repeaters; gate cut-offs crossed by two buffers
closure-8c  a gated split keeps the first buffer beside its gate; trunk aim 36 ps; trunk cells held after
            the tree stage; hold repaired to 8 ps (tree stage) and 9 ps (ECO)
closure-8d  closure-8c without the 75 um spacing
closure-8e  gated first nets over 42 ps get a BUFx24; macro feeds BUFx12f; ECO repairs setup to 15 ps
closure-8f  split copies behind a gate halfway out; every row end cleared; aim 37 ps; hold margins 6 and 8
            ps; ECO sizes clock drivers in place only over 49 ps; scan enable hold timed in the layout
closure-8g  the clock driver pass after the macro taps at 37 ps, with splits
==========  ===========================================================================================

====================================  =========  =========  =========  =========  =========  =========
figure                                rel. 1.1   8a         8c         8e         8f         8g
====================================  =========  =========  =========  =========  =========  =========
clock pins over 50 ps, ECO input      7          2          0          0          0          0
ECO rounds                            6          3          2          2          3          2
setup WNS, SS aged (ps)               +6.8       +21.4      +18.9      +23.1      +18.8      (flow +19.0)
hold WNS, FF (ps)                     +7.7       +4.8       +10.1      +8.8       +8.9       (flow +9.0)
core_clk spread, SS, own (ps)         102.4      115.8      71.0       66.7       65.6       65.1
worst clock pin, SS, own (ps)         47.8       48.9       45.1       46.0       48.9       45.6
smallest macro lead, FF, own (ps)     -17.6      not read   +29.7      +29.1      +26.2      +28.2
trunk changed after the tree stage    180 cells  not read   0          0          0          0
power at the workload (mW)            73.17      74.14      not run    74.59      73.85      not run
clock power (mW)                      13.91      14.44      not run    14.65      14.48      not run
static IR drop, worst rail            2.19%      1.70%      not run    1.72%      1.69%      not run
====================================  =========  =========  =========  =========  =========  =========

Release 1.1's column is from runs signoff-10 and its own checks, with the trunk, lead and spread items of the
extended clock tree check. Setup and hold are sign-off's (``--only slack``), with scan_en held constant in every
mode; closure-8e's power and IR figures were taken on its first build (the same tree with the ECO's setup margin
at 0), because closure-8c's power run stopped on a cell and a net of the same name, which closure-8e fixed.
closure-8b ended its ECO stage after six rounds with a gated first net at 55.5 ps, and closure-8d after four with
five clock pins over 50 ps and setup at +6.7 ps; both were dropped. One build of closure-8f first failed its ECO
stage: a trunk driver sized up in place overlapped a held neighbour and the router left five shorts. Sizing now
keeps a driver whose larger size would overlap a held cell, and the ECO stage sizes only drivers over 49 ps.

A first whole run from a clean checkout of commit 9bd0eb9 was stopped during sign-off. Its constraints also
timed the scan enable's hold 35 ps early in the layout, to cover the aged SS check, and named only the D pins in
the crossing bounds of every mode. Both changed the placement, and the ECO stage ended its four rounds at
-11.0 ps of setup, on ``u_write_former.read_pointer[1]`` to ``credit_room[2]``: 614 ps of SLVT logic with the
capture register 85 ps earlier in the tree than the launch. Commit 1a34e32 took back the extra margin and bounds
the D pins in the shift mode alone, which gives the layout constraints of closure-8f and closure-8g again.

The whole run signoff-11 (commit 1a34e32) rebuilt closure-8g's layout exactly and missed the IR target by 0.016
points: 1.716% on VSS at ``clkbuf_9_48__f_clk`` (6.0, 108.0) um, where two BUFx8 trunk buffers of the west port
leaves, hold buffers and ingress port registers crowd the west core edge, about 30 um from the nearest VSS pad
of the assumed bump map. Two more builds tried to clear it from the same placement (closure-8h and closure-8i):
BUFx8 and BUFx12f clock buffers also leave the row ends, which moved 469 buffers in place of 126. The drop fell
to 1.686% (``--only slack,power,ir``), but setup fell to +8.4 ps at sign-off, on the west input
``in_data[286]`` into its port register: the moved buffers feed the west port leaves and changed their arrival
against the input budget. The ECO stage, given four rounds to reach +16 ps (closure-8i), stopped at +12.9 ps in
the flow's reading. Neither build was adopted.

The insertion spread and the macro leads now meet their targets, no trunk cell moves after the tree stage, and
the ECO stage closes in two or three rounds. Two targets stay open. The worst clock pin comes out 0.1 to 3.9 ps
over 45 ps on one to three pins in every attempt, each time on a different net: the tree stage's estimate of a
trunk net on M6 and M7 is up to 12 ps under its routed slew where the route detours (the level report of
closure-8f: a level 3 net of 81 um estimated at 34.5 ps routed at 101 um and 46.2 ps). Power and clock power
stay 0.7 to 1.4 mW and 0.5 to 0.7 mW over release 1.1: the 75 um spacing adds about 90 buffers, the sizing to
37 ps makes 40 to 60 drivers larger, and the feeds, splits and crossings another 40 cells, while hold repair to 8 ps
adds data buffers. We found no change that cuts that clock power without giving back the clock pin margin.

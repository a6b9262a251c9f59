First placement
===============

The first full-size placement took the synthesized netlist of the whole RTL
(80,049 cells, four engines) through the floorplan, the power grid, the
scan-flop swap, timing-driven global placement, scan stitching, repair and
detailed placement, with the clock at 714 ps throughout and the long-life
derates of the SS corner. Clocks were ideal, since no tree exists yet.

========================================= ==========================
figure                                    first placement
========================================= ==========================
die                                       254.016 x 211.680 um
starting utilization (synthesis + macros) 62.6%
placed utilization                        73.3%
setup WNS / TNS, SS aged                  0 / 0 ps
worst path                                +26.8 ps
Vt mix (LVT / RVT / SLVT)                 45.8 / 40.5 / 13.7%
scan chains                               32 (31 on core_clk)
floorplan and scan targets                108 checks pass
========================================= ==========================

The worst paths are the ones the plan expected. The engine update loop, from
the interval macro's read data through the forwarding multiplexer and the
eight-slot comparison into ``stage2_overlap``, has +26.8 ps. The checksum's
first adder stage, the partial FIFO head into the completion buffer, and the
dispatch counts into the completion queue's reservations follow at +32 to
+35 ps.

Placement added 41% to the synthesized cell area: about 40,000 buffers and
inverters for the 80 ps transition limit on the wide buses, the ``scan_en``
tree and timing, plus the scan flops. That leaves about 27 points of the core
for the clock tree and hold buffers, so the clock tree run must watch
utilization and congestion.

Not checked here: clock tree, hold, routing congestion, IR drop.

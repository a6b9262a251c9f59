Static IR drop at the delay line
================================

The first whole sign-off run passed every layout check but one: the static drop on VSS was 2.57% against the
specification's 2.5% per rail. VDD passed at 1.69%.

::

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.5706 % (at most 2.5), 18 mV at u_delay_line.g_data[7].u_sram.u_macro (153.364, 105.696)
           note: static, with ideal supplies: VDD over its 46 pin shapes on M9; VSS over its 47 pin shapes on M9

Cause
-----

The nine worst points on VSS were the delay-line slices (fakeregfile_64x64), at 13.2 to 18.0 mV, while the engine
banks stayed under 1.6 mV and the worst cell was at 8.8 mV. A slice is 8.36 um wide and has its supply pins as
M4 bars across its width, 19 for VSS and 18 for VDD. The core grid has one M5 strap of each net every 5.4 um, so
only one VSS strap crossed the bars of each slice, and two VDD straps did. All of a slice's VSS current therefore
went through one column of 1x2 V4 arrays into a 0.12 um strap, and up to M8 through the five stacks on that
strap. The segment currents show it on g_data[7], with 0.4 to 0.9 mA in every V4 array and 0.9 to 1.2 mA in
every M5-M8 stack of the strap at x = 154.56 um:

::

   M4,154.5600,94.9440,M5,154.5600,94.9210,9.040e-04
   M5,154.5600,99.5520,M5,154.5600,100.0090,1.190e-03
   M5,154.5600,105.4090,M6,154.5600,105.4090,9.317e-04

The slice current in this analysis is about ten times what the specification allows for. The specification
gives 0.8 mW per 64x64 macro and 2.0 mW per 256x128 macro for the IR analysis, and the sign-off configuration
adds these figures to the macro Liberty's own power, which still charges its internal power on every clock edge.
Each slice was thus counted at 8.67 mW and each bank macro at 5.91 mW, so the macros drew 149 of the 188 mW.

The first run also fed each rail over its whole M9 straps, because the configuration of that run did not yet
read the bump points. With the 16 um pads on a 50 um pitch as the power sources, the same layout and power read
2.90% on VDD and 3.92% on VSS in our own run of the same analysis. Cells next to the delay line then reached
17.4 mV, since 78 mW of slice current entered the M8 and M9 mesh through only 45 stacks.

Fix
---

The slices now have their own grid. M5 straps of 0.12 um at a 2.16 um pitch per net cross every supply bar four
times per net, and each strap has a stack to every M8 strap of its net above it, with the same cut pitch as the
core grid's stacks. That gives every slice 76 VSS and 72 VDD V4 arrays, and 20 VSS and 24 VDD stacks to M8, in
place of 19 and 5 on VSS. The core straps are removed over the slices. The stacks sit in the M8 strap bands,
whose M6 tracks the core stacks already cut, and the bank macros keep the core straps, which cross their bars
three times per net.

The macro grid's halo had to be zero in y. The slices of a column stand 0.08 um apart, and with a 2 um halo each
neighbour's halo cut the new straps short, so that the two end bars of each net got no via.

Results
-------

Both layouts were built with the flow of run record route-1 from the same netlist. The old grid gave exactly the
figures of that record. The drops come from our own runs of the sign-off command's IR script with the pads as
sources. For the new layout the power of each instance was taken from the sign-off run's power report, by name
where the names match and otherwise as the mean of its cell type, which gives 191 mW against 188 mW.

========================================  =====================  =====================
Figure                                    old grid               new grid
========================================  =====================  =====================
VSS drop, whole M9 straps fed             2.57% (sign-off)       not run
VDD drop, whole M9 straps fed             1.69% (sign-off)       not run
VSS drop, pads, macro power as counted    3.92% (27.4 mV)        2.07% (14.5 mV)
VDD drop, pads, macro power as counted    2.90% (20.3 mV)        2.04% (14.3 mV)
VSS drop, pads, specification's power     1.54% (10.7 mV)        1.09% (7.6 mV)
VDD drop, pads, specification's power     1.25% (8.8 mV)         0.97% (6.8 mV)
VSS and VDD V4 arrays per slice           19 and 36              76 and 72
VSS and VDD stacks to M8 per slice        5 and 12               20 and 24
router violations, route and ECO          0                      0
overflow after repair on global routes    145 edges              387 edges
overflow edges over the delay line        127                    300
setup WNS / TNS at final, SS aged         +0.8 / 0 ps            -3.9 / -8.5 ps
hold WNS at final, FF                     +4.1 ps                +0.1 ps
cells                                     146,611                148,058
========================================  =====================  =====================

Once the macros count with the specification's power alone, the old grid also passes, at 1.54%, and the new grid
leaves 1.4 points of margin on either rail. With the macro power as the configuration counted it in this run, only
the new grid passes. The worst point on both rails is then slice g_data[4] in the middle column. With the
specification's macro power it is a cell at the west edge, which lies farther from a VSS pad than any other part
of the die.

The new stacks put more M6 shapes in the gcells over the slices, and the overflow on global routes over the
delay line grew, although detailed routing stayed clean. The worst setup path at final runs inside engine 3,
far from the delay line. We take the loss of 4.7 ps as a change of placement rather than of wiring, but one run
each cannot show that.

A second trial limited the new stacks to five cuts, which halves their M6 shapes. It read 2.36% on VSS and
2.32% on VDD with the macro power as counted, and 1.12% and 1.16% with the specification's power, and left 95
overflow edges. Its timing could not be judged, because its clock tree stage hung the clock buffer of slice
g_data[3] on a ``reg_clk`` tree net, which left a 643 ps setup miss. We kept the ten-cut stacks for their margin.

Not checked
-----------

The sign-off command's power and IR checks were not run on the new layout, because the whole sign-off run was
still going. The figures above are our own runs of its IR script, and the new layout's instance power is an
estimate. The macro power in every figure of the sign-off command is an estimate too, because the macros have
typical-only views. DRC by the sign-off deck was not run on the new grid.

Grid taken forward
------------------

The ten-cut stacks above leave an M6 pad as tall as the whole M5 by M8 crossing, and the first sign-off run's DRC
check failed every such pad of the core grid on the 0.64 um maximum width of M6 (rule M6.W.2). The grid taken
forward therefore limits every M5-M8 stack, core and delay line alike, to five rows of cuts (0.37 um pads), the
variant that read 2.36% on VSS and 2.32% on VDD under the old power count. The sign-off configuration now reads a
typical macro view without power groups, built at run time by ``flow/macro_power_lib.py``, so that the macros
count with exactly the specification's power. The next whole sign-off run judges this grid.

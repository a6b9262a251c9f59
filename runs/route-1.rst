First routing
=============

The first routing took the clock tree of run record cts-1 through global routing, repair on the global routes,
detailed routing and extraction, then through the ECO stage, fill, the GDS merge, the hand-off views and the
equivalence proof, with the flow at commit a1bdf46. Signals route on M2 to M7 and the clock trunk on M6 and M7
alone. The global router works against a capacity reduced by 15% on every layer.

Router violations
-----------------

The first routed layout, on the netlist just before the last engine change, closed timing but left 14
violations that the router could not remove, all at fixed shapes: ten M4 spacing faults between neighbouring
macros and four M7 faults at the ``clk`` and ``reg_clk`` pins.

::

   violation type: Metal Spacing
           srcs: inst:g_engine\[0\].u_engine.u_list_high.u_macro inst:g_engine\[0\].u_engine.u_meta.u_macro
           bbox = (40.9120, 125.5200) - (40.9320, 209.5200) on Layer M4
   violation type: Metal Spacing
           srcs: inst:u_delay_line.g_data\[0\].u_sram.u_macro inst:u_delay_line.g_data\[1\].u_sram.u_macro
           bbox = (96.5440, 119.8240) - (104.7040, 119.8560) on Layer M4
   violation type: Width Table
           srcs: net:clk
           bbox = (126.9600, 211.1680) - (127.0240, 211.6800) on Layer M7

Each macro's M4 obstruction covers its whole outline. The bank macros (16.72 um wide) stood on a 16.74 um pitch,
which left 0.02 um between obstructions against a spacing rule of 0.024 um, and the delay-line slices (28 um
tall) stood on a 28.032 um pitch, 0.032 um end to end against 0.04 um. The clock pins were 0.064 um wide, which is
not a width of M7's width table (0.032, 0.16, 0.288 um and up), and the router also reported M7 minimum-area
faults at both pins.

The fix is in the floorplan scripts. ``flow/macros.tcl`` now places the banks on a 16.794 um pitch, one site
more, and the slices on 28.080 um, which is still on the 0.048 um M4 track grid. ``flow/pins.tcl`` gives
``clk`` and ``reg_clk`` the table's least width, 0.032 um. The layout described below has no router violation in
the route stage or in the ECO stage.

===================================  ==================  =========
Violations left by the router        first layout        now
===================================  ==================  =========
M4 spacing between macros            10                  0
M7 width table at the clock pins     2                   0
M7 minimum area at the clock pins    2                   0
===================================  ==================  =========

Global route
------------

The first global route overflowed the reduced capacity by 420 tracks on 418 gcell edges, and no edge was short
of its real tracks. After the repair on global routes 153 tracks on 145 edges were left, again none short of real
tracks. A reduction of 25% had left 957 edges over by 1,047 tracks, so 15% was kept. Nearly all the overflow is
horizontal, on M6, and it sits over the delay line. Of the 145 edges left after repair, 125 lie in the delay line
block, mostly over its west and east columns, and the tightest gcell, at (99.2, 102.6) um over the west column,
is at 111% of what detailed routing can fill. Only 0.5% of the die is above 100%.

=====  =============  =====
Layer  Direction      Use
=====  =============  =====
M2     horizontal     21.2%
M3     vertical       35.1%
M4     horizontal     36.6%
M5     vertical       20.5%
M6     horizontal     39.8%
M7     vertical       25.7%
=====  =============  =====

The use is the global route's demand against the reduced capacity, over the whole die. The global route laid
1.43 m of wire and detailed routing 1.16 m. Use at the cuts of the floorplan is counted in the specification,
section Floorplan.

Timing and area
---------------

On global-route parasitics, before any repair, setup read -55.9 ps and hold -12.7 ps. The repair on global routes
and the hold padding that followed brought both back.

::

   setup WNS 7.3 ps, TNS 0.0 ps
   hold WNS 4.1 ps, TNS 0.0 ps
   cells 143468, SLVT 18199 (12.7%), LVT 47703, RVT 77566
   worst clock pin slew 58.0 ps at g_engine[3].u_engine.u_header_queue.g_entry[9].entry_data[21]$_DFF_P_/CLK

=====================================  ==========  ============  ==========  ==========  ==========
Figure                                 Tree        Global route  Routed      ECO         Final
=====================================  ==========  ============  ==========  ==========  ==========
parasitics                             placement   global route  extracted   extracted   extracted
setup WNS, SS aged                     +12.7 ps    -55.9 ps      +7.3 ps     +7.2 ps     +0.8 ps
setup TNS                              0           -208.8 ps     0           0           0
hold WNS, FF                           +4.8 ps     -12.7 ps      +4.1 ps     +4.1 ps     +4.1 ps
cells, without taps                    138,271     138,271       143,468     146,611     146,611
cell area with taps, um2               20,884      20,884        21,340      21,582      21,582
utilization, with macros               77.0%       77.0%         77.8%       78.3%       78.3%
SLVT share                             9.9%        9.9%          12.7%       12.4%       12.4%
hold buffers                           16,633      16,633        20,392      23,535      23,535
worst register or macro clock pin, SS  42.5 ps     47.8 ps       58.0 ps     41.7 ps     41.7 ps
router violations                                                0           0           0
=====================================  ==========  ============  ==========  ==========  ==========

The ECO and final columns describe the same layout, which the final stage only fills. The final session still
reads 6.4 ps less setup slack. Its worst path is the ``cq_ready`` input into
``u_completion_queue.output_fields[33]``, whose budget counts from the mean register arrival, and that session
put the mean at 383.6 ps against 376.9 ps in the ECO session. We have not found why the two sessions differ.

The ECO stage upsized the 19 clock buffers and clock gates that had a pin over 45 ps on their output net, which
brought the register clock pins from 58.0 to 41.7 ps, then padded 3,143 more hold buffers against coupling and
rerouted 7,064 nets. Equivalence of the final netlist with the RTL was proved with ``scan_en`` held at 0, the scan
outputs taken off both sides and the 21 macros compared at their pins. The GDS holds 295 cells, with the memory
macros empty because the kit has no layout for them.

Clock transition and trunk layers
---------------------------------

The project's clock tree check on the final layout and its parasitics judges every input pin on a clock net, not
only register pins, and fails:

::

   clock_tree: FAIL worst clock pin slew 69.8 ps at clkbuf_leaf_0__027744_/A (SS aged, limit 50), 18 pins over; insertion core_clk 366-417 ps, reg_clk 180-183 ps; setup skew core_clk 244 ps, reg_clk 131 ps; utilization 78.3%; spef parasitics

The flow's own report of the final layout lists 20 clock-network pins, the same 18 inputs and two driver outputs:

::

   clkbuf_leaf_0__027744_/A               50.00   69.82  -19.82 (VIOLATED)
   u_delay_line.u_valid_sram.u_macro_clock_buffer/A   50.00   66.11  -16.11 (VIOLATED)
   clkbuf_6_22__f_clk/A                   50.00   64.73  -14.73 (VIOLATED)
   u_delay_line.g_data[7].u_sram.u_macro_clock_buffer/A   50.00   62.29  -12.29 (VIOLATED)
   g_engine[3].u_engine.u_header_queue.g_entry[13].u_gate.u_icg/GCLK   50.00   54.10   -4.10 (VIOLATED)

The worst are the ten leaf buffers behind clock gate ``_027744_`` (54 to 70 ps), whose driver the ECO did not
resize, then two delay-line macro clock buffer inputs, three sixth-level tree buffers and three buffers behind
two other clock gates. At FF four pins are over, the worst at 51.4 ps. No data pin is over 80 ps.

The trunk is on M6 and M7 except for short pieces. The project's clock layer check counts trunk wire off M6 and
M7 that lies more than 1 um from the cells a net connects:

::

   clock_layers: FAIL 808 trunk nets, 33478 um, 47 with 72.9 um routed off M6/M7 beyond pin access; 2555 leaf nets, 5631 um of them on M6/M7

Of the 33.5 mm of trunk, 14.3 mm are on M6 and 18.7 mm on M7. The worst net, ``clknet_5_10_0_clk``, has 12.2 um
on M5 and 3.0 um on M4, and many of the others are short nets between neighbouring tree buffers that never leave
M2 and M3. The router's clock layer range lets the way into a pin leave it, and we could not make it keep these
nets up.

Not done or unchecked
---------------------

The clock tree check (18 pins over 50 ps) and the clock layer check (47 trunk nets) fail on this layout. The
project's gate, scan shift and four-state checks passed on the previous final layout of the same netlist, before
the last ECO change, and were not run again on this one. A trace of the scan chains in the final DEF found all 32
complete, with 801 or 802 flops on each ``core_clk`` chain and 613 on chain 31. The sign-off command was not run
on this layout for this record, so DRC beyond the router, LVS, static IR drop and sign-off timing per mode are not
known here. The kit has no antenna rules, so the antenna check finds nothing by construction. Utilization is
78.3%. The floorplan check allows at most 75%, but it judges only the placement. Timing into and out of the memories rests on their typical-only views, so it is an estimate.
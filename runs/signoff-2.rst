Second whole sign-off run (stopped)
===================================

The second whole run took the layout of commit 0b16a5a (the clock-transition, trunk-layer, port-buffer and
scan-order fixes, the delay-line grid with five-cut stacks, the frozen outline) with ten jobs. It was stopped
after 26 minutes, once its first results had shown a fault in the layout itself. By then lock, size, bench (10
runs), design, placement, coverage, structure, grid, crossings, lvs, parasitics and corners had passed, and the
port buffers were in (the pending row for them had nothing left under it).

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail macros: 2 of 2964 macro inputs differ from the synthesised netlist:
                g_engine[1].u_engine.u_meta.u_macro/clk, g_engine[1].u_engine.u_list_high.u_macro/clk
   FAIL  electrical   16 of 20 items passed
           fail slew/func/SS: 2 pins over; worst load_slew105708/A 0.09029 ns (at most 0.08)
   FAIL  slack        52 of 54 items passed
           fail setup/func/SS: -0.006937 ns (at least 0), in_data[74] to u_ingress.data_q[74]$_DFF_P_/D;
                7 of 53651 endpoints miss, by 0.02204 ns in all

The macro clock stage picks, for each macro clock pin, a tree net whose arrival puts the macro about 40 ps ahead
of its registers. Its list of taps held every buffered clock net of ``core_clk``, including nets behind clock
gates, and two macros of engine 1 were hung on a gated branch. Their clocks would then have stopped whenever
that gate's enable was low. A tap must now reach the clock port through buffers and inverters alone.

The setup misses are seven west input paths whose port registers are clocked 35 ps before the mean arrival
that the input budget counts from, with three hold buffers on each path. The two slew misses are a repair
buffer pair in the ECO's rerouted wiring. Both belong to the layout that this run judged, and the next layout
was rebuilt from the clock tree on.

The ECO of that rebuild then rerouted 39 long nets, many of them clock nets with their non-default rule, and
the router left 273 violations over the delay line. Clock nets now keep their wires, and only nets with more
than three times their pin span are rerouted (2 in the next run).

First whole sign-off run
========================

The first whole run of the sign-off command took the first routed layout of commit a1bdf46 (the final DEF and
GDS copied aside at 17:09, before the ECO's clock-buffer sizing was in) with four jobs. It took about two and a
half hours, most of it in the constraint audits of the three modes at the slow corner, one hour each.

What passed: lock, design, bench (8 runs), coverage, structure, grid, size (77,172 cells against the 160,000
ceiling), placement, macros, equiv, rtl, crossings, lvs, corners, parasitics, slack (54 items: setup, hold,
recovery, removal and pulse width in the three modes at SS, TT and FF), power, routing and gatesim.

What failed, from the report:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: cq_ready, hw_credit, reg_rst_n, rst_n
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.5706 % (at most 2.5), 18 mV at u_delay_line.g_data[7].u_sram.u_macro (153.364, 105.696)
   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.2: 802 of 'Max. vertical width of M6 : 640nm' at (78.96, 105.76) ...
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Diagnosis and fixes:

- **Port buffers.** The four inputs that the flow leaves under case analysis or marks as clocks' neighbours
  went straight into logic. The placement stage now puts a buffer on each of them (and on ``in_valid``,
  ``scan_en`` and ``scan_mode``) before placement.
- **IR drop.** The nine delay-line macros read 13 to 18 mV on VSS while the cells around them read about 9 mV,
  so the loss was in the macros' supply connection, not in the mesh. A slice is 8.36 um wide and the core's
  M5 straps crossed its M4 bars only once or twice per net. The delay line now has its own M5 straps at a
  2.16 um pitch with stacks to the M8 mesh. This run also fed the grid at the block pins rather than at the
  bumps, and counted the kit's per-edge macro energy. The configuration now feeds it at the bump points and
  reads a typical macro view without power groups, so that each macro counts with exactly the
  specification's 0.8 or 2.0 mW.
- **DRC.** Each M5-to-M8 supply stack left an M6 pad as tall as the M8 strap (0.8 um), above the 0.64 um
  maximum. The stacks are now limited to five cuts, which keeps the pad at 0.37 um.
- **Mutants.** Six survivors lay in one engine instance that no directed case drove through the mutated path.
  The exception, refusal and reopen cases now run on every engine, and two runs were added (queue depths,
  scan mode). Eight of nine survivors then fail a run. The ninth (a stuck bit in the merge of slot 7) changes
  only the list of a context that has already failed, which no later access reads.

Not judged by this run: the later clock-tree fixes (clock-net transition and trunk layers, which the project's
own checks found), since they came after the copy.

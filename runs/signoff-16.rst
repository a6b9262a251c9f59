Whole run of the repaired RTL (signoff-16)
==========================================

The layout of the repairs of run record repair-1 was judged by a whole run: a clean clone of commit d6896eb with
an empty build folder, ``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record``, 06:14 to 08:26 UTC on the 15-core
machine (synthesis and the layout flow at 8 threads to 06:34, sign-off to 08:26). Its final DEF is equal, byte for
byte, to that of development build repair-1e. The sign-off command failed, so ``make signoff`` stopped before its
own checks; ``make -k checks recovery_report`` was run by hand on the same build afterwards.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 116 s
   ERROR rtl          0 of 1 items passed, 208 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog:
           yosys exited with 1: rtl/rre_ingress.sv:152: ERROR: syntax error, unexpected '@'
   PASS  mutants      2 of 2 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 400 s
   PASS  slack        54 of 54 items passed, 2248 s
   PASS  clocks       24 of 24 items passed, 6573 s
   FAIL  sdc          32 of 33 items passed, 6575 s
           fail input_delay/shift: rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 3] ns against the
           mean clock arrival at SS)
   FAIL  goals        7 of 9 items passed, 0 s
           fail cell_area_um2: 21120 (at most 19500)
           fail clock_power_mw: 14.131 (at most 13.92) [open: ...]
   SIGNOFF FAIL rre (not signed off): 25 passed; failed: rtl, sdc, goals; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

Every check of timing, clocks, electrical rules, power, IR drop, DRC, LVS, equivalence of the final netlist with
the synthesized one, gate-level simulation, coverage and mutants passed. Three failed:

- ``rtl``, the comparison of the RTL with the synthesized netlist, could not read the RTL. Its reader took each of
  the engines' five open-slot field arrays, an unpacked array written from five gated clocks, for a memory with
  five write clocks, which it cannot map to flops, and its second reader stops at the first concurrent assertion.
  Synthesis reads those arrays as registers, and the project's own equivalence proof (``make equiv``, which CI
  runs) found the RTL of commit f6f3c32, whose RTL is d6896eb's, equal to its final netlist (EQUIVALENT). The item
  is listed in ``signoff/pending`` as a limit of the sign-off's reader, with that proof standing in.
- ``sdc``: the shift mode gives ``rst_n`` the scan inputs' input delay, as the repair of the reset pin
  constraints asks, and the specification's limits give ``rst_n`` no input budget. The item is listed in
  ``signoff/pending`` as a limit that misstates the requirements.
- ``goals``: cell area 21,120 um2 against release 1.2's 19,500 um2, which the repairs' 3,689 registers put out of
  reach, and clock power 14.13 mW against 13.92 mW. Both are release 1.2 targets, not the specification's, and are
  listed in ``signoff/pending``; the cell area row was added after this run, so the run reads FAIL on it.

The run wrote ``runs/signoff.csv``. Power fell to 71.47 mW (goal 72.5) and clock power to 14.13 mW, against
72.30 and 15.55 mW in signoff-15, with 3,689 more registers. The clock skew is 55.3 ps against 66.5 ps.

The project's own checks on the same build (``make -k checks``):

.. code-block:: text

   sdc_longlife: PASS 3 SDC (rre_capture, rre_func, rre_shift)
   xprop: PASS RTL; xprop: PASS netlist
   slvt_share: PASS 11.6% SLVT (15668 of 135469 logic cells)
   scan_shift: PASS 32 of 32 chains shift (29147 scan flops, chains of 613 to 921)
   clock_layers: PASS 823 trunk nets, 32350 um, 0 with 0.0 um routed off M6/M7 beyond pin access; 2404 leaf nets
   clock_tree: FAIL worst clock pin slew 47.3 ps at g_engine[3].u_engine.u_stage1_gate.u_icg/CLK (SS aged, limit
     50, target 45), 0 pins over the limit and 1 over the target; core_clk spread 62.1 ps (target 78); port
     registers SS 0 of 1452 over, FF 0 of 1452 over; macro clock lead smallest +27.6 ps, 0 of 30 pins under;
     clock trunk 0 nets and 0 cells changed since 4_cts.def
   flow_gate: PASS setup WNS 21.4 ps, hold WNS 7.1 ps, 0 router DRC violations, 0 unrouted of 137242 nets
   FAIL starting utilization 65.5% (synthesized cells 14930 um2, macros 18960 um2, core 51777 um2), target 60.5%
     to 63.5%
   FAIL placed utilization 76.4% (cells and taps 20618 um2), at most 75.0%
   check_floorplan: FAIL, 2 of 114 checks
   recovery_report: PASS 53791 added cells, 4232.87 um2, 20.186 mW

The clock tree check fails on release 1.2's clock pin target alone: the clock input of engine 3's stage-1 gate is
the one load of a BUFx24 71 um away, a trunk net that the tree stage estimated under its 37 ps aim and that later
stages may not split. The floorplan check fails on its two utilization items, because the repairs' registers went
into the outline fixed at RTL freeze; every chain, pin, keep-out and layer item passed.

Packed slot fields
------------------

Commit 2c6b21b declared the slot fields as packed arrays (``runs/signoff-16-packed-slots.patch``). Synthesis of
that RTL gave the same netlist but for the names of the 2,080 slot flops, and ``signoff run signoff/rre.toml
--only rtl`` on it read 7 of 7 items passed in 818 s, with 5 of 91,125 compare points (the completion queue's
reservation sums) resting on 20,000 random cycles (run rtl-1). The flow at 8 threads built a different layout from
that netlist, and a worse one:

==============================  ====================  ====================
figure                          signoff-16            packed fields
==============================  ====================  ====================
tree stage setup WNS            +21.4 ps              -37.9 ps
core_clk spread, SS, tree       233.0 ps              319.3 ps
route stage setup WNS           +21.4 ps              -6.8 ps
ECO round 3                     +15.5 ps, 3 slew      -11.9 ps, 68 slew
==============================  ====================  ====================

The build was stopped in its ECO stage. A rename alone moved the tree; which step orders cells by name was not
traced. The commit was reverted, so that HEAD builds signoff-16's layout.

Against signoff-15
------------------

==================================  ====================  ====================
figure                              signoff-15            this run
==================================  ====================  ====================
setup WNS, SS aged, func/capture    +17.8 ps              +22.5 ps
setup WNS, SS aged, shift           +131.9 ps             +131.6 ps
hold WNS, FF                        +9.9 ps               +11.3 ps
hold WNS, SS aged                   +20.6 ps              +14.8 ps
clock skew                          66.5 ps               55.3 ps
clock latency (mean, SS aged)       358.1 ps              350.9 ps
static IR drop, worst rail          1.299% (VDD)          1.258% (VSS)
power / clock power                 72.30 / 15.55 mW      71.47 / 14.13 mW
cell area                           19,041 um2            21,120 um2
placed cells                        126,126               135,469
synthesized cells (sign-off count)  78,243                86,638
registers                           25,458                29,147
port registers over the window      0 of 1,457            0 of 1,452
DRC markers in stock rules          not recorded          71,554 in 13 rules
==================================  ====================  ====================

Not run
-------

``make release`` was not run: the run failed, and release 1.2's cell area and clock power goals are missed. ``make
handoff`` ran on the same build after the own checks and passed every read-back check (GDS, LEF pins, Liberty at
three corners, netlist and SPEF, SDC of three modes). The flow's scan enable report was not run.

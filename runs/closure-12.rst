Macro clock lead by a threshold swap on the routed wires (development runs)
===========================================================================

Run signoff-13's layout missed one target of the own clock tree check: the two clock pins of delay-line bank 1
(``u_delay_line.g_data[1].u_sram.u_macro``) led the mean ``core_clk`` register by +24.2 ps at FF, against the
25 ps bar. Every tap change in the tree stage moved the whole tree (run record closure-11). These runs leave the
tree and every wire as they are and make the macro clock buffers that drive short-lead pins faster once routed.
Each build ran in a worktree of its own with a copy of the base build folder, at 8 threads. Own figures come from
``make check_clock_tree``, flow figures from the final stage's report. No sign-off item was run on them; the
whole run signoff-15 judged the result.

The base
--------

Commit a0a93d7 was built from an empty build folder at 8 threads, in eight minutes on this machine. Its final
stage read exactly the figures of signoff-13's build (setup +11.7 ps, hold +10.2 ps, 126,126 cells, as run record
closure-11 gives them).

Cell choice
-----------

The buffer that drives each macro clock pin is a BUFx16f (LVT), placed at the pin, on a tap net that the tree
stage chose. On the base build's final database and parasitics, at FF under the fast derates (OpenROAD, as the
clock tree check reads it), the two buffers of bank 1 were replaced in turn and the early arrival at the pins
read again, the wires left as they were:

==================  ===========================  ==========================
cell                early arrival, rclk / wclk   slew at the pin, rclk
==================  ===========================  ==========================
BUFx16f LVT (base)  170.7 / 170.5 ps             19.8 ps
BUFx16f SLVT        169.4 / 169.1 ps             19.4 ps
BUFx12f SLVT        168.4 / 168.1 ps             20.3 ps
BUFx12f LVT         169.8 / 169.6 ps             20.9 ps
BUFx24 LVT          173.4 / 173.1 ps
BUFx24 SLVT         172.3 / 172.0 ps
BUFx10 SLVT         170.6 / 170.3 ps             21.9 ps
BUFx8 SLVT          172.9 / 172.6 ps             24.0 ps
==================  ===========================  ==========================

A larger buffer loads the tap net more and comes out later. BUFx12f SLVT gains most (2.4 ps), but it is
narrower than BUFx16f, so its pins move and the tap net, a trunk net, would be routed again. The SLVT BUFx16f
has the LVT cell's footprint and pins exactly (their LEF views differ only in the threshold implant layers), so
the swap changes no wire; it gains 1.3 ps.

Attempts
--------

12a
  In the ECO stage, on the extracted wires and before the first repair round, every macro clock buffer whose pin
  leads by less than 30 ps at FF takes the SLVT cell of its size. Seven buffers were swapped (bank 1, the valid
  bank and three engine macros at 28.7 to 28.9 ps). The ECO stage's reading of the leads matched the check's
  within 0.2 ps (bank 1 rclk 24.0 ps against 24.2 ps). The own check then passed the lead (+25.6 ps), the clock
  pin (44.0 ps), the spread (73.6 ps) and the port registers, but the moved arrivals changed what the repairs did:
  the ECO stage ran four rounds where the base ran three, and the last round, which nothing checks again, left six
  data pins over the 80 ps transition limit (100.2 ps at ``u_aligner.g_slice[4].byte_word[27]``, on nets that the
  router took 20 um out of their way near bank 1). Not adopted.

12b
  The same swap in the final stage, on the ECO stage's last extracted wires (``6_eco.spef``), before the fillers.
  The ECO stage is untouched: its DEF is the base's byte for byte. The same seven buffers were swapped, and the
  final report reads the base's figures but for the SLVT count (20,486, seven more). Own checks on the build:

.. code-block:: text

   clock pin slew, SS aged                                             50 ps  44.0 ps, 0 pins over                     pass
   data pin slew, SS aged                                              80 ps  75.5 ps, 0 pins over                     pass
   port registers from the mean of their clock                  5% of period  SS 0 of 1457 over, FF 0 of 1457 over     pass
   clock pin slew, SS aged, release 1.2 target                         45 ps  44.0 ps, 0 pins over                     pass
   core_clk insertion spread, SS aged, release 1.2 target              78 ps  74.6 ps                                  pass
   macro clock lead on the mean core_clk register, FF                  25 ps  smallest +25.5 ps, 0 of 30 under         pass
   clock trunk as built in the tree stage                          no change  0 nets, 0 cells changed                  pass

  ``sdc_longlife``, ``xprop`` (RTL and netlist), ``slvt_share`` (16.2%), ``scan_shift`` (32 of 32 chains) and
  ``clock_layers`` also passed on it. The seven swapped pins gained 1.4 to 1.8 ps; bank 1's read clock now leads
  by +25.5 ps, 0.5 ps over the bar. Adopted (commits 48a6711 and a43c4c3).

Result
------

The final stage's swap closes the own check's macro lead on signoff-13's layout without moving the tree. Its
margin is small: 0.5 ps at bank 1's read clock. The cause stays as closure-11 found it: bank 1 sits where no tree
net within reach arrives early enough, and a lasting fix needs a tree whose taps the macros can choose without
moving it.

12a also showed a weakness of the ECO stage: when it used its fourth and last round, the result of that round's
repairs and reroutes was not timed again in the stage, so a transition miss could reach the final database, where
only the own clock tree check and sign-off find it. From commit 3475d6b the stage reads the design a fifth time
after a fourth round of repair and stops with an error if anything still fails; the ECO rounds stay fewer than
six. Seen on a bad input: 12a's ECO stage, run again with that reading (at 8 threads on the base build), printed
``Eco: round 5, setup 10.7 ps, hold 10.2 ps, 6 slew violations`` and ``Eco: still failing after four rounds of
repair``, and make stopped at the stage. On the layout at HEAD the loop ends at its third reading as before: the
ECO stage rebuilt on the build of the base, with that change and 12b's, gave an ECO DEF and a final DEF equal byte
for byte to those of run signoff-15, and a GDS that differs only in its time stamps.

The root net in the trunk pass
------------------------------

The tree stage's trunk pass splits a trunk net that its BUFx24 cannot hold by a copy of the driver and set both
at the middles of their halves, which on the trees of closure-9c, 9f, 9o and 10k moved the root buffer away and
left the clock port driving a long wire. From commit 76fe1bb a split of a net whose driver's input is the port
net keeps the root buffer where it stands and sets the copy beside it. On HEAD's tree the pass splits no root
net: the tree stage rebuilt with the rule gave a ``4_cts.def`` and a final DEF equal byte for byte to those of
run signoff-15. To see it act, a scratch session of the layout tool read signoff-15's ``4_cts.odb`` and ran the
pass with a 0 ps aim, which splits every trunk net driven by a BUFx24: with the earlier pass the ``reg_clk``
root buffer moved from 38.6 um to 47.7 um from its port; with the rule it stayed at 38.6 um, and its copy beside
it. The ``core_clk`` root net has a single load, which the pass repeats rather than splits, so its root stayed
in place either way. No whole tree with a split root has been built with the rule.

Run signoff-14
--------------

A whole run of the signoff-13 layout with the changed ``make signoff`` (commit 22f8126, run signoff-14) was
stopped at 18:35 UTC, in its clocks check, once 12b had passed: every group that had finished passed (slack,
power, IR, electrical, DRC, LVS, equivalence and the others), and it left no verdict. Run signoff-15 replaced it.

``.ci/run`` passed on a clean clone of commit 5a53525 (with the ECO stage's fifth reading) in 793 s and on a clean
clone of commit c570b98 (with the root rule as well) in 761 s, each under ``env -i`` with an empty ``HOME`` and
only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set.

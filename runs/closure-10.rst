Power and area recovery on the layout of signoff-12 (development runs)
======================================================================

Run signoff-12 met every limit of the specification but left release 1.2's power (73.92 mW against 73.17 mW) and
clock power (14.55 mW against 13.92 mW) open, on 20,086 um2 of standard cells. Release 1.2 now asks for at most
72.5 mW of power and 19,500 um2 of cell area as well. These runs trace the cells that the flow adds after
synthesis to their cause and remove the largest classes there. Each development build ran in a worktree of its
own with a copy of the base build folder, at 8 threads unless named, so that only the stages whose inputs changed
were run again; the flow at 8 threads rebuilds a layout exactly (the placements of closure-10q, 10s and 10t are
byte for byte the same). Sign-off figures come from ``signoff run --only`` with its own ``--out``, own figures
from ``make check_clock_tree``, flow figures from the final stage's report, and cell area from the final database
(every cell but taps, fillers and macros, as sign-off counts it).

The recovery report
-------------------

``make recovery_report`` (``flow/recovery_dump.tcl`` and ``flow/recovery_report.py``) lists every standard cell
that the flow added after synthesis by the stage that added it, by the repair that named it and by what it serves,
with its area and its power at the workload from the sign-off power run. Its totals must equal the sign-off cell
area and the sign-off power less the macros, and an unread line, a missing table or an unknown cell name stops it
(``tests/test_recovery_report.py``; run by hand with a missing power table, it failed with "instance power table
... is missing or empty"). ``make signoff`` runs it after the checks. On the layout of signoff-12:

.. code-block:: text

   Added cells by stage and repair

   ==========  ===============================  ====================================  =====  ========  ========
   stage       repair                           name                                  count  area_um2  power_mw
   ==========  ===============================  ====================================  =====  ========  ========
   place       hold                             hold*                                    17      1.33     0.007
   place       port buffers                     *_port_buffer                             7      0.82     0.000
   place       setup buffering                  rebuffer*                             34547   2820.56     4.514
   place       setup logic rebuild              remap*                                 1101    115.31     0.077
   place       tie cells                        TIEHI/TIELO (named after their load)    641     28.04     0.000
   place       transition, capacitance, fanout  load_slew*                             1954    208.64     0.595
   cts         clock tree                       clkbuf_*                                607    149.10     3.357
   cts         clock tree                       clkbuf_leaf_*                          2364    362.52     7.537
   cts         clock tree                       port_leaf_*                              95     13.82     0.585
   cts         clock tree passes                *_STAGE_copy/repeater/crossing           28      6.56     0.131
   cts         clock tree passes                *_gate_buffer_N                           1      0.44     0.001
   cts         clock tree passes                *_low/high_repeater                       2      0.64     0.040
   cts         clock tree passes                *_split_N                                 7      3.06     0.030
   cts         gate copies                      clone_*                                 208     30.30     1.232
   cts         hold                             hold*                                  4278    335.17     1.675
   cts         macro clock                      *_buffer                                 30      9.62     0.856
   cts         macro clock                      *_feed                                   12      3.15     0.173
   cts         setup buffering                  rebuffer*                              3488    264.36     0.417
   cts         setup logic rebuild              remap*                                 1952    202.63     0.178
   cts         transition, capacitance, fanout  load_slew*                             2955    340.89     0.224
   route       hold                             hold*                                  1267     98.37     0.242
   route       long wires                       wire*                                     7      0.63     0.004
   route       transition, capacitance, fanout  load_slew*                              498     52.02     0.489
   eco         hold                             hold*                                  1391    101.93     0.307
   all stages                                                                         57457   5149.90    22.667
   ==========  ===============================  ====================================  =====  ========  ========

   Added cells by what they serve

   ========================  =====  ========  ========
   serves                    count  area_um2  power_mw
   ========================  =====  ========  ========
   clock network              3354    579.21    13.939
   scan_en                    3972    485.47     0.005
   scan shift paths           2164    216.69     0.209
   macro inputs               2855    230.70     1.117
   ports                       675     56.77     0.214
   high-fanout nets           7876    782.10     0.241
   long wires between units   4860    437.11     0.252
   local logic               21563   1503.99     4.240
   hold: scan input           1877    141.82     0.074
   hold: macro input            34      2.51     0.010
   hold: port register        4264    332.10     2.002
   hold: register data         778     60.36     0.145
   added logic                2544    293.04     0.220
   tie cells                   641     28.04     0.000
   all added cells           57457   5149.90    22.667
   ========================  =====  ========  ========

   Totals

   =================  ======  ========  ========
   cells              count   area_um2  power_mw
   =================  ======  ========  ========
   whole layout       431855  47335.99    42.716
   macros                 21  18960.48     1.998
   taps and fillers   301324   8289.49     0.000
   synthesized cells   73053  14936.12    18.051
   added cells         57457   5149.90    22.667
   standard cells     130510  20086.02    40.717
   =================  ======  ========  ========

Three findings set the order of the work:

- The timing-driven global placement adds most of the buffers (34,547 ``rebuffer`` cells, 2,821 um2, 4.5 mW).
  Its log puts the area into buffers and sizes for the transition, load and fanout limits, on a placement that
  reads -190 ps before repair. Without that repair (closure-10d) or without timing-driven placement (closure-10f)
  the later repairs put in about as many buffers, the ECO stage could not close the transition limits, and the
  tree came out worse, so the class stays, and its cells are made smaller once routed (below).
- The hold buffers on the ingress port registers (4,264 cells, 2.0 mW) pad in_data and in_byte_valid, whose
  minimum input delay is the specification's 0, five or six BUFx2 to a bit at FF. The flow's list of cells kept
  out barred the kit's delay cells with the other fractional sizes.
- scan_en takes 3,972 buffers (485 um2) and 7 hold buffers, which the placement left in chains up to 46
  levels deep, and no power at the workload.

Attempts
--------

===========  ==========================================================================================  ====
run          change (on the flow of signoff-12 unless named)                                             kept
===========  ==========================================================================================  ====
closure-10a  timing-driven placement with a lower price of period in area (0.6), placement alone         no
closure-10b  the same at 0.3, placement alone                                                            no
closure-10c  placement that gives slack beyond its margin to area, placement alone                       no
closure-10d  timing-driven placement without its own repair                                              no
closure-10e  timing-driven placement with its second repair pass alone, placement alone                  no
closure-10f  placement without timing                                                                    no
closure-10g  hold repair with the kit's delay cells                                                      yes
closure-10h  power recovery of the repair tool after the route stage's repair, 20 ps kept                no
closure-10i  every repair from placement on gives slack beyond its margin to area                        no
closure-10j  closure-10g and closure-10i                                                                 no
closure-10k  closure-10j with a scan_en tree by location, BUFx4f leaves                                  no
closure-10l  closure-10k with BUFx6f leaves and three delay cells at the root                            no
closure-10m  closure-10l with the tree's two lower levels held through the tree stage's repairs          yes
closure-10n  leaves of up to 24 registers, split drivers in place, tree evened out after the trunk pass  no
closure-10o  closure-10n, with macro taps only on nets with room and tapped nets kept on time            no
closure-10p  closure-10g, 10i, 10m and 10o together                                                      no
closure-10q  closure-10p without closure-10i                                                             no
closure-10r  closure-10p with closure-10i at placement alone                                             no
closure-10s  closure-10q with data buffers and inverters stepped down in size in the ECO stage           no
closure-10t  closure-10s with the tree stage of signoff-12                                               no
closure-10u  closure-10t with the rules of closure-10o but leaves of the builder's own size              no
closure-10v  closure-10t on the placement of signoff-12 (no scan_en tree)                                no
closure-10w  closure-10v with the buffers stepped down in the route stage, before detailed routing       no
closure-10x  closure-10t with the buffers stepped down in the route stage, before detailed routing       yes
===========  ==========================================================================================  ====

=====  ==========  ==========  ======  =========  ======  ======  ==========================================
run    flow setup  flow hold   ECO     cell area  power   clock   note
       (ps)        (ps)        rounds  (um2)      (mW)    (mW)
=====  ==========  ==========  ======  =========  ======  ======  ==========================================
base   +16.5       +10.8       3       20,086     73.92   14.55   signoff-12; own clock check passes
10a                                                               placement alone: its timing-driven repair
                                                                  added 3,842 um2 (base 3,848)
10b                                                               placement alone: 3,816 um2
10c                                                               placement alone: 3,853 um2
10d    +16.0       +9.2        4       20,021                     3 transition misses left by the ECO stage
10e                                                               placement alone: 96 um2 less placed area
10f    +18.2       +8.3        4       19,623                     8,127 hold buffers; a trunk pin at 82.6 ps
10g    +15.4       +9.2        4       19,914     72.74   14.54   hold buffers 0.88 mW (was 2.23)
10h    +16.6       +10.6       4       20,090                     the tool took its recovery back
10i    +12.5       +8.6        2       19,819     74.09   14.55   trunk of 718 buffers (was 607)
10j    +14.9       +10.0       4       19,590     72.58   14.53
10k    +16.0       +10.9       4       19,631                     root net split, clk port at 95 ps
10l    +15.1       +10.5       4       19,717                     1,621 buffers added to the scan_en tree
       -36.2       +11.9       4       19,645                     with the delay cells: 84 ps of skew
10m    +4.4        +11.2       3       19,524                     2,220 scan_en cells (was 3,978)
10n    +0.3        +9.0        4                                  clock pin 52.6 ps, spread 110.1 ps
10o    +7.6        +9.5        2                  70.93   11.62   clock pin 48.1 ps, spread 74.7 ps
10p    -17.8       +10.5       4       19,500                     credit path, 75 ps of skew against it
10q    +12.2       +10.1       2       19,506                     spread 103.2 ps, 3 port registers 38.1 ps
                                                                  early at SS, macro lead +14.4 ps
10r    +3.5        +10.3       3       19,349
10s    +15.1       +11.8       4       18,921     70.51   13.65   sign-off setup +17.1 ps, hold +7.5 ps
10t    +13.0       +9.7        4       19,068     72.49   15.52   sign-off setup +19.8 ps, hold +7.4 ps;
                                                                  clock pin 47.0 ps, spread 84.7 ps
10u    -16.8       +9.5        4
10v    +15.8       +9.4        4       19,289     71.73   14.54   sign-off setup +17.7 ps, hold +8.8 ps;
                                                                  clock pin 46.2 ps, spread 82.7 ps,
                                                                  macro lead +24.7 ps
10w    +15.2       +9.0        4       19,298                     trunk pin 54.1 ps, over the 50 ps limit
10x    +13.4       +10.1       2       19,046     72.33   15.54   sign-off setup +20.3 ps, hold +7.0 ps;
                                                                  clock pin 47.5 ps, spread 72.5 ps
=====  ==========  ==========  ======  =========  ======  ======  ==========================================

Blank cells were not run. Power and clock power come from ``signoff run --only power`` (closure-10s and 10t:
``--only slack,electrical,power,ir``), the rest from the final stage's report, the own clock tree check and the
final database.

Hold on the port paths (closure-10g). With the delay cells free for hold repair alone (they are barred again
after each call, so setup repair never picks them), the hold cells went from 6,953 to 5,727, their area from 537
to 375 um2 and their power at the workload from 2.23 to 0.88 mW; the ingress registers now take mostly one or
two HB1xp67. Power fell by 1.18 mW to 72.74 mW, with clock power unchanged. No other single change came close.

Slack given to area (closure-10c, 10i, 10j, 10p, 10r). The repair tool's setting that gives slack beyond the
repair margin to area took 270 to 320 um2 off, but it slowed the credit path from
``u_write_former.read_pointer`` to ``credit_room``, which runs through 28 cells against 75 to 85 ps of clock skew,
and the ECO stage could not win it back: -17.8 ps in closure-10p, +3.5 ps with the setting at placement alone
(closure-10r). The power it saved was lost in the tree's run-to-run change (closure-10i: the trunk came out with
718 buffers in place of 607, +0.41 mW). It was not adopted, and no repair spends slack on its own.

The scan_en tree (closure-10k to 10m). ``flow/scan_enable_tree.tcl`` takes the placement's buffers off scan_en
and builds a tree by location: 16 enable pins to a BUFx6f leaf within 12 um, then BUFx8, BUFx12f and BUFx16f
levels, behind three HB4xp67 that hold the whole tree back for the shift mode's hold at FF. With BUFx4f leaves
the placed leaf nets read 74 ps on average against the 80 ps limit, and the tree stage buffered them again; with
BUFx6f they read 52 ps. The tree stage's setup repair then took the leaves apart into chains of smaller buffers
(1,557 to 1,621 cells added), so the two lower levels are held until that repair is done. The scan_en cells went
from 3,978 to 2,220 and their area from 485 to about 270 um2.

Cell sizes once routed (closure-10s, 10x). ``downsize_buffers`` in ``flow/register_sizes.tcl`` steps every data
buffer and inverter with 30 ps of setup slack at its output down one size at a time, within its threshold
voltage, while that slack holds and its loads stay under 60 ps of slew. In the ECO stage (closure-10s) it made
41,256 steps on 49,341 cells and took 585 um2 off, but its rerouting of 45,803 nets also moved the trunk wires,
and on the tree of signoff-12 the routed insertion spread grew to 84.7 ps and a level-2 trunk pin to 47.0 ps
(closure-10t). In the route stage, before detailed routing (closure-10x), the steps (40,367 on 48,985 cells) are
judged on global routes, the first ECO round found 848 transition misses and repaired them in two rounds, and the
router lays each wire once: spread 72.5 ps, cell area 19,046 um2.

The tree around leaves of 24 registers (closure-10n to 10q). Measured over all 24,845 register clock pins, the
builder's own tree with leaves of 24 has 26 ps of spread, and the trunk pass took it to 78 ps: each split moved
its driver to the middle of its half, which stretched the net above it until the root left the clock port.
Keeping every split's driver in place, evening out the tree after the pass under a 37 ps clock limit, tapping
macros only on nets with room and sizing each tapped net's driver back to its delay before the tap held the tree
on the placement of signoff-12 (closure-10o: spread 74.7 ps, port registers in the window, macro lead +26.5 ps,
clock power 11.62 mW), with the clock pin target missed (48.1 ps on a leaf net of 80 um behind a BUFx24) and
flow setup at +7.6 ps. On the placement of closure-10q the same rules gave a spread of 103.2 ps, three ingress
registers 38.1 ps early at SS, outside the specification's window, and four macro pins under their lead, so the
rules were not adopted. The patch of the tree stage scripts and of the specification's clocking note is kept
as ``runs/closure-10-tree.patch``; the evening-out itself ran from a hook that called the layout tool's own
command, which is not kept. The same holds
for the tree of signoff-12, which missed the spread and clock pin targets on every new placement and routing of
these runs (closure-10t, 10v, 10w), once over the 50 ps limit (closure-10w: 54.1 ps at ``clkbuf_3_2_0_clk/A``).
The tree builder's tree does not keep its balance across placements, and that is where the clock power and the
remaining clock targets are.

Hold into the synchronisers (closure-10x). Sign-off read +7.0 ps of hold in the shift mode at FF, under the
release's +7.7 ps, on the scan path into ``u_reg_port.u_read_request_sync.stage[0]``. The layout constraints bound
the whole first-stage cell of each synchroniser, so its SI pin had no hold check in the flow. They now bound the D
pins alone, as the shift mode does; on the layout of closure-10x the flow then reads +6.7 ps there, under its 8 ps
hold margin, so hold repair will pad it. That change was not run as a development build; its first build is the
whole run signoff-13.

Not run: a whole sign-off of any of these builds (signoff-13 judges the flow of closure-10x with the constraint
change above), the clocks check on any of them (so no sign-off clock skew figure), and the own clock tree check on
closure-10a to 10p, 10r and 10s.

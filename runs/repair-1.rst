Repairs of the open path, the completion release, the west credits and the reset pins (repair-1)
================================================================================================

Three faults were found at the ports of the RTL of commit c449e7f and one in its constraints. An idle context's
open could wait behind an open that waited for a partial, because the engine kept one open and the next open of
that engine held the register port's crossing for every engine. A completion held behind ``cq_ready`` stuck once
128 fragments had retired past it, because the 8-bit stamp was compared modulo 256 at the head only. Fragments of
one to four beats missed one beat a cycle with a sender that answers within 8 cycles, because the former's
fragment queue and the engines' partial FIFOs were too shallow for the credit rule. And the reset pins, which
drive every resettable flop directly with ``scan_mode`` at 1, had the functional mode's bound and no hold check
in every mode. The repairs are commits af3729c (open slots), 11e29e8 (completion release), c2f38e0 (credit
depths), 0481ec6 and c55e648 (reset pin constraints), and the bench runs that show them are in 2de60d7.

Bench
-----

The two new runs were written from the interface and the specification and first run on the unrepaired RTL.
Each fault's test fails until its own repair is in:

=================  ======================================  ===================================================
commit             ``+test=open_delay``                    ``+test=short_fragments``
=================  ======================================  ===================================================
6fbe7d3 (before)   REFUSED_FRAGMENT reads 2, then stalls   COMPLETIONS 42 of 47; rates 74.89, 88.73, 93.71,
                                                           94.75% at answer 8 for 1 to 4 beats, 93.72% for one
                                                           beat at answer 4
af3729c (slots)    pass                                    as before
11e29e8 (release)  pass                                    completions pass; rates as before
c2f38e0 (depths)   pass                                    pass, every window 100.00%
=================  ======================================  ===================================================

The RTL of releases 1.0 and 1.1 (tags ``v1.0`` and ``v1.1``), run with the same testbench and case files, fails
both runs with the same lines as 6fbe7d3, and both releases' constraints cut the reset pins' hold check in every
mode, so the four faults stand against both releases.

A copy of the RTL with the slot replacement turned off (each open takes a free slot) fails ``open_delay`` on its
five reopens in a row, which fill the engine's slots. The ten earlier runs pass on the repaired RTL, and the
locked case files regenerate unchanged.

West credits
------------

``make credit_probe`` (``tests/credit_probe.py`` and the monitor ``tb/probes/credit_room_monitor.sv`` beside the
testbench) sends fragments of one to four beats to the engines in turn, with the sender's answer delay N (from the
cycle in which ``in_credit`` is high to the beat on the pins) at 8 and 9, and records the least free count of each
queue behind ``credit_room`` over beats 200 to 2,200. With one-beat fragments and N = 8:

=========  ============  ==============  =============  ================  ==========  ============
engines    header        former's        partial        completion        delay       rate
           queues        queue (32)      FIFOs (32)     queue             line
=========  ============  ==============  =============  ================  ==========  ============
2          15            26              28             22                59          100%
4          15            26              30             21                59          100%
6          15            26              31             19                59          100%
=========  ============  ==============  =============  ================  ==========  ============

Longer fragments leave more room (the former's queue at least 29, the completion queue at least 22). At every
size and engine count the rate was 100% and at most 14 credits were committed, against a least ``credit_room`` of
15. At 16 places the former's queue would have had 10 free and the partial FIFO 12 at two engines, both below the
N + 7 = 15 that the rule needs. At N = 9 the header queue binds and the rate falls to 93.75 to 94.10%, as the
specification's derivation says. The former's result FIFOs stay 16 deep and throttle their engines; in
``+test=queues`` every result store reached 15 entries, with the head 16, and the overflow assertion held.

Synthesis
---------

The repairs add 3,689 registers (five open slots per engine, 16 more places in each partial and outcome FIFO,
16 more records in the former, a release flag per completion entry):

====================  =============  =============  ==================
synthesis             c449e7f        repaired       repaired, 3 engines
====================  =============  =============  ==================
cells                 78,264         86,799         71,089
registers             25,458         29,147         24,022
====================  =============  =============  ==================

Four engines stay nearest the planned 80,000 cells (6,799 over, against 8,911 under at three).

Layout builds
-------------

Each build ran the flow at 8 threads in a worktree of its own. The first placement stopped in the ``scan_en``
tree pass, which met a CKINVDCx16 that timing-driven placement had put on the enable and took it for a load;
commit fc647ca lets the pass take clock inverters out like the others.

=====  ==============================================  =====================================================
build  change                                          result
=====  ==============================================  =====================================================
1a     reset pins timed as scan inputs in capture and  tree stage setup -48.3 ps (TNS -1,048.7 ps): ``rst_n``
       the layout                                      through 13 levels of the reset tree, against flops
                                                       clocked up to 79 ps before the mean; stopped
1b     capture holds the reset pins at 1 (c55e648)     tree +21.4 ps, route +12.5 / +7.6 ps; the ECO stage
                                                       stopped at its fifth reading on two leaf buffer inputs
                                                       at 54.5 and 53.5 ps behind engine 3's stage-1 gate
                                                       (ICGx8DC, 94 um of wire), estimated at 39.8 ps
1c     BUFx24 behind ICGx8DC from 39 ps (00debda)      nine gate nets buffered; tree +19.0 ps, route +21.4 /
                                                       +7.1 ps; the ECO stage stopped at its fifth reading on
                                                       one data net that the fourth round's reroute left
                                                       with 70.5 um between pins 15.6 um apart, 95.1 ps
1d     detour bound twice the span plus 30 um for      65 and 17 nets routed again in rounds 1 and 2; the
       every net                                       router left 17 violations after 64 iterations, and
                                                       extraction refused the open nets; stopped
1e     that bound only with a load over 76 ps, and     one net routed again after the fifth reading, then 0
       once more after the fifth reading (d0b3d34)     slew violations; final setup +15.5 ps, hold +11.8
                                                       ps, 135,469 cells
=====  ==============================================  =====================================================

Routed, the ICGx8DC gate nets read 2.4 to 14.7 ps over the tree stage's estimate on build 1b, so the old margin
of 6 ps let the worst through. The placed standard cells grew from 18,388 to 20,366 um2 (73% to 76% of the core
with the macros).

Mutants
-------

The sign-off mutant draw on the repaired RTL (``make verify``) caught enough to pass and left four survivors:
``open_ready`` stuck at 1 in engine 2, the aligner's step-0 group select stuck at 1, a field clock gate enable of
an engine entry stuck at 1, and the known merge bit of run record signoff-3. The testbench notes (section
Surviving mutants) give the reason each shows at no port. For the aligner, ``+test=misaligned`` passed on a copy
with the step-0 select stuck and failed on one with the step-1 select stuck.

Pipeline model
--------------

The engine pipeline model now has the open slots (three at two entries, two in the one-entry check), the
replacement, the pick order and the hold-back, with two opens of either context. ``bash model/murphi/run.sh``
passed all three checks: the message model in 120 s (7.7 million states, unchanged), the pipeline in 237 s (9.1
million) and the one-entry pipeline in 167 s (7.4 million), on 2 threads of a machine loaded by sign-off jobs. The
new checks were each seen to fail on a seeded fault in a scratch copy:

=================================================  ======================================================
seeded fault                                       check that failed
=================================================  ======================================================
headers of a slot's context not held back          header read ahead of the open it arrived behind
no replacement (one entry)                         an open waits only behind an open that can go
pick takes the lowest busy slot and writes it      open written while its context holds an entry
pick takes the lowest busy slot, goes if it can    open picked within two read slots
a slot's clear beats a same-cycle replacement      a context ends with its last open's generation
=================================================  ======================================================

The model also showed that a second slot that can go at the same time as a lower one is written four cycles after
it could go, where the specification had said three, and that the blanket hold-back of headers while any slot can
go adds nothing the model can see, since the hold-back of the open's own context covers it; the RTL keeps it, and
it costs one read slot per open.

Not checked
-----------

No bench run puts more than two open slots in use at once, so the crossing's stall with five full slots is not
exercised. The bench counts the open delay from the fall of ``reg_ack``. The credit probe runs outside CI, with
aligned fragments and N = 8 and 9 only.

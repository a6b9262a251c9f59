Slot fields read whole, and the whole run that passes the RTL comparison (signoff-18)
======================================================================================

Runs signoff-16 and signoff-17 left the ``rtl`` check open: the sign-off's RTL reader took each engine's five
open-slot field arrays, unpacked and written from five gated clocks, for memories with five write clocks and left
them unmapped. The reader treats any variable with an unpacked dimension as a memory unless some access to it
cannot be a word access. A check with the reader on a five-line module showed both sides of that rule: indexed
writes from five clocks gave one memory with five write ports, and the same module with one whole-array read gave
five plain registers.

Probe rtl-3
-----------

A scratch copy of commit c96efdc added an unused whole-array copy of each of the five field arrays. Synthesis
wrote a netlist equal byte for byte to signoff-17's, and ``signoff run --only rtl`` on signoff-17's layout with
that RTL passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 377 s
           note: not a full proof: 5 of 91125 compare points rest on 20000 random cycles
           (u_completion_queue.reservations[4], u_completion_queue.reservations[5],
           u_completion_queue.reservations[6] and 2 more)

The unused copies were only a probe. Commit 927f7c1 instead picks the fields of the slot that goes through four
small functions, each taking a field array whole, in place of the loop that indexed them. Synthesis of that RTL
again wrote signoff-17's netlist byte for byte, and the bench passed on it (design and bench, 16 of 16). Commit
69692f3 took the ``rtl`` row out of ``signoff/pending``.

Whole run
---------

``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` ran in the clone of run signoff-17, moved to commit
69692f3, from 13:25 to 14:23 UTC, the own checks after. Only synthesis ran again, and it wrote the same netlist, so every later stage
was kept and the final DEF is signoff-16's (md5 ac8600a0762a...). CI's clean build of 69692f3 ran beside it for
its first 16 minutes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 412 s
   PASS  rtl          7 of 7 items passed, 988 s
   PASS  gatesim      24 of 24 items passed, 1198 s
   PASS  mutants      2 of 2 items passed, 1959 s
           note: survivor 1 (all): rtl/rre_engine.sv:319: g_engine[2].u_engine.open_ready stuck at 1
           note: survivor 26 (all): rtl/rre_engine_merge.sv:82: bit 26 of '{32{below[index]}} & slot[index+1]'
           stuck at 0
   PASS  clocks       24 of 24 items passed, 3460 s
   OPEN  sdc          32 of 33 items passed, 3461 s
           fail input_delay/shift: rst_n: no [[timing.port]] gives input_ns [open: ...]
   OPEN  goals        7 of 9 items passed, 0 s
           fail cell_area_um2: 21120 (at most 19500) [open: ...]
           fail clock_power_mw: 14.131 (at most 13.92) [open: ...]
   SIGNOFF OPEN rre (not signed off): 26 passed; open: sdc, goals; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

============================  ==================  ==================
figure                        signoff-17          signoff-18
============================  ==================  ==================
verdict                       OPEN, 25 passed     OPEN, 26 passed
``rtl``                       open (reader)       pass, 7 of 7
mutants caught                86.7%               93.3%
survivors                     1, 10, 11, 26       1, 26
setup, hold                   +22.5, +11.3 ps     +22.5, +11.3 ps
power, clock power            71.47, 14.13 mW     71.47, 14.13 mW
============================  ==================  ==================

The mutant draw is the same, and the reader now models the design, so the check tried the survivors for
equivalence. It proved mutants 10 (the aligner's step-0 select) and 11 (an entry's field clock gate enable)
equivalent, as the testbench notes had argued, and also mutant 30 (an entry's reset condition in engine 0).
Every recorded figure equals signoff-16's, so ``runs/signoff.csv`` did not change.

The project's own checks gave signoff-17's results: all pass but the clock tree check, which misses release
1.2's 45 ps clock pin target at one pin (47.3 ps, limit 50), and the floorplan check lists its two utilization
misses.

``make handoff`` on the same build wrote every view again and read each one back. The GDS, the LEF pins, the
three Liberty views, the netlist and SPEF, and the three SDC views all passed.

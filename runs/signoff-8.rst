Release run
===========

Run signoff-8 judged the build of signoff-7 (layout of commit a4bd25f) under the release bars, with
``signoff run signoff/rre.toml -j 10 --release`` in the same clean checkout, moved on to commit d9935d7, which
adds the ``runs/signoff.csv`` that signoff-7 wrote. Nothing was rebuilt. It ran from 06:48 to 08:27 UTC.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1640 s
   PASS  slack        54 of 54 items passed, 1658 s
   PASS  clocks       24 of 24 items passed, 5972 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record item compared the run's 19 main figures with ``runs/signoff.csv``, and each equals its recorded
value. Every figure of the report equals that of signoff-7 but the RTL simulation time (3.15 s against 3.56 s),
and every check item reads the same, the record's own items aside. The README, the hand-off note and the
integration notes take their figures from this run.

Not applicable: lock (the clean checkout has no lock folder beside it; ``signoff lock`` passes in the working
checkout), frozen, antenna (the kit has no antenna rules), rebuilt, levels and faults (none listed).

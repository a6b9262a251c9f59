Surviving mutant: proof and side-by-side runs
=============================================

The mutant draw leaves one survivor, which the testbench notes (section Surviving mutant) argue cannot be seen
at the ports. Until this run the SAT proof and the side-by-side simulation behind that argument were not kept.
They are now scripts in ``tb/mutant``, run by ``make mutant_evidence``. The sign-off command's mutants report
names the change as bit 26 of ``{32{below[index]}} & slot[index+1]`` at ``rtl/rre_engine_merge.sv`` line 82,
in the logic of ``g_engine[0].u_engine.u_merge.merged_list``, without the loop index. Its mutated netlist puts
the stuck bit on ``below[7] & list[255:224]``, which is the term of slot 7, as the notes say.

The run took ``make mutant_evidence`` on commit 0141c06 with the files of this record added, with ``RRE_BUILD`` pointing at an empty build folder
outside the checkout and four simulations at a time. It passed in 13 to 16 s of wall time over three runs with
the same figures, about 5 s of it in the proof step. The times below are from the 13 s run.

Proof
-----

``merge_proof.py`` makes a copy of ``rre_engine_merge`` with the bit stuck and proves the wrapper
``merge_equivalence`` with sby (smtbmc and Yices, one step, 300 s limit per task). Every input is free. The list
invariant is assumed, and slots at or above the count stay free.

=============  =========  ========  =======  ==================================================================
task           slot       expected  result   what it shows
=============  =========  ========  =======  ==================================================================
proof          7          PASS      PASS     same count, exception and covered decision; same slots below the
                                             new count of an accepted merge; a differing list only with
                                             TOO_MANY_INTERVALS, PAST_END or ZERO_LENGTH
reach          7          PASS      PASS     3 of 3 covers: the list does differ, with each of those three
slot_zero      0          FAIL      FAIL     bad input, same bit in the term of slot 0
unordered      7          FAIL      FAIL     bad input, without the sorted-order assumption
=============  =========  ========  =======  ==================================================================

Each task took 0.8 to 1.1 s. The counterexamples of the bad inputs, as the script decodes them:

.. code-block:: text

   slot_zero  fails line 133 'assert (mutant_list[32*slot +: 32] == merged_list[32*slot +: 32]);'
       with count 8, list [0, 33792) [40960, 45056) [47104, 48128) [48640, 48896) [49024, 49088)
       [49120, 49136) [49144, 49148) [49150, 49152), message length 49152, fragment at 36864 of 4096 bytes,
       exception none, merged slots that differ 0
   unordered  fails line 133 'assert (mutant_list[32*slot +: 32] == merged_list[32*slot +: 32]);'
       with count 8, list [0, 32768) [0, 16384) [0, 16384) [2048, 16384) [512, 16384) [2048, 24576)
       [0, 1024) [0, 5120), message length 33280, fragment at 32768 of 1 bytes, exception none,
       merged slots that differ 7

Both also fail the assertion that a differing list comes only with one of the three exceptions, with an
overlap. In the first, the fragment joins slot 1 from below, so the count stays at 8, and slot 0 loses bit 10
of its end. In the second, an unsorted list lets slot 7 lie below the fragment while an earlier slot is
joined, so the merge is accepted with the changed slot 7 inside the count.

The proof found one thing that the notes had not named. A zero-length fragment above slot 7 of a full list
also activates the term, and it ends as ZERO_LENGTH, since that exception is decided first. It is still an
exception, so the argument holds, and the notes now name it.

Count, exception and covered decision do not read the mutated term, so their equality follows from the
structure. The claim that carries the weight is the one on the slots of an accepted merge.

Side-by-side simulation
-----------------------

``side_by_side.py`` makes a renamed copy of the whole RTL with the bit stuck in engine 0 only, and runs the
bench with the harness ``side_by_side`` as a second top. The copy takes the bench design's inputs, and every
output is compared at both edges of the core and register clocks. The simulator ran each bench run in four
states with seed 1, one thread per run. Both designs' assertions are held off for the first four register
cycles of the bench's reset. A first trial without this failed 40 assertions in each design at the first core
edge (0.357 ns), where the unreset synchronisers still give an unknown reset. The four-state check does the
same.

==============  ======  =======  =======  =========  ============  ============  ==========
run             bench   cycles   samples  differing  stuck writes  list reads    time (s)
==============  ======  =======  =======  =========  ============  ============  ==========
workload        PASS    13,561   30,995   0          0             0             4.2
misaligned      PASS    3,057    6,987    0          0             0             2.2
rates           PASS    5,655    12,925   0          0             0             2.5
exceptions      PASS    8,904    20,351   0          1             0             2.5
backpressure    PASS    9,772    22,335   0          0             0             2.4
core_reset      PASS    3,568    8,155    0          0             0             1.5
register_reset  PASS    3,428    7,835    0          0             0             1.4
reopen          PASS    8,890    20,319   0          0             0             2.0
queues          PASS    39,086   89,335   0          0             0             4.0
scan_mode       PASS    4,044    9,243    0          0             0             1.5
stale_slot      PASS    5,319    12,157   0          8             8             1.6
==============  ======  =======  =======  =========  ============  ============  ==========

"Stuck writes" counts the list writes of engine 0 in which the mutated term had bit 26 set, so that the
mutant wrote a different list. Each of those entries also went to the list macros with different data (9 entry
writes and 9 macro writes differ). "List reads" counts the stage 1 reads of engine 0 that got a different list
from the two designs. The 9 and 8 that the notes gave before are confirmed:

.. code-block:: text

   side_by_side stuck bit cleared in a list write at core cycle 1875: context 36, status 2, count 8 to 9,
       old slot 7 [1400, 1410)
   side_by_side stuck bit cleared in a list write at core cycle 937: context 200, status 2, count 8 to 9,
       old slot 7 [1400, 1410)
   side_by_side differing list read at core cycle 1086: context 200, accepted, count 0, from the macros:
       slot 7 [1400, 1410) against [1400, 386)

Every one of the 9 writes came with an exception (status 2 is TOO_MANY_INTERVALS, 3 is PAST_END), and every
one of the 8 reads came from the macros after a reopen, at a count of 0. No accepted merge differed below its
count, and no read differed below it. The first write is the ninth-interval case of ``exceptions``, whose
context is not reopened.

As the bad input, the same harness ran ``workload`` with bit 26 stuck in the slot 0 term of engine 0. Outputs
first differed at core cycle 808 (``cq_valid`` and ``cq_data``), and 3,438 samples differed in all. The bench
still passed there, because it checks only its own design. Run by hand as the mutant under test (``--slot
0``), both scripts fail: the proof with 3 of 4 tasks as expected, and the simulation with port differences in
``workload``, ``misaligned``, ``backpressure``, ``register_reset`` and ``scan_mode``.

What was not checked
--------------------

- The proof covers one merge step from a list that holds the invariant. That every accepted merge keeps the
  invariant, that a FAILED context refuses every header until an open, that the open clears the count, and
  that stage 2 merges the list that stage 1 compared rest on reading ``rre_engine``. The simulation shows them
  on these runs only.
- The runs used the simulator with seed 1, not the sign-off command's own runs of the bench, whose random
  filler data and flow-control draws differ.
- The mutated copy differs from the sign-off command's mutant in form. The command cuts one bit of a netlist
  cell, and the copy masks the same bit of the same term in the RTL.
- The sby time limit was not seen to end a proof, because every task took about a second.

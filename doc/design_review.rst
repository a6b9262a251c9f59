Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and worked only from the
requirements and the plan. Each finding below was shown with a concrete failing case, checked against the plan
and the kit, and fixed in the plan before the units were designed. No requirement was eased. Bench runs are named
by their plusargs. Runs of the layout flow are named by their run record.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 34 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A 64-byte fragment at offset 8 followed by an aligned one needs two delay-line writes in one cycle, and a
       stream of them loses a beat each.
     - One delay-line entry per west beat, rotated in place. The tail carry builds each host beat from entries k
       and k-1, so the extra beat costs a read cycle and an east credit.
     - ``+test=misaligned``
   * - R2
     - serious
     - In a burst of single-beat fragments to one engine a partial arrives before its fragment has an entry and is
       dropped, so the message never completes.
     - A partial FIFO per engine in arrival order, folded at the later of merge and arrival.
     - ``+test=rates``, pipeline model
   * - R3
     - serious
     - Two fragments of one context two cycles apart: the first one's fold lands while the second holds a copy, and
       the copy written back loses the fold.
     - Stage 2 is the only writer and applies merge and fold in one update, on the entry in place. An entry is
       freed only with nothing pending and no fragment of its context between read and stage 2.
     - ``+test=rates``, pipeline model
   * - R4
     - serious
     - A hundred single-beat fragments to one engine overflow its header queue, and a held ``cq_ready`` keeps every
       completion reservation.
     - A west credit needs room in every engine's header queue and partial FIFO, the former's queue, the completion
       queue and the delay line. The header queues are 16 deep, and the partial FIFOs and the former's queue 32.
     - ``+test=backpressure``
   * - R5
     - serious
     - Three or four crossing writes per open cap 1,500-byte messages at about 40% of the west rate, and the open
       had no write slot.
     - Context-addressed registers, two posted writes per open, one posted FIFO crossing, and a write slot ahead of
       write-backs. The specification gives the open rate and the smallest full-rate message.
     - ``+test=workload``
   * - R6
     - minor
     - The throughput figure counted host beats, which reads 100 while misaligned traffic runs the west at half
       rate.
     - The figure counts west beats, and the workload's offsets are stated.
     - ``+test=workload``
   * - R7
     - medium
     - A completion waited for the last beat to leave the block, while the write engine can still hold it.
     - The interface states that a completion is ordered behind every host write presented before it.
     - every run (port check)
   * - R8
     - medium
     - The checksum verdict had no reference value.
     - The sum starts at 0 at the open, the completion carries it, and good means 0xFFFF.
     - ``+test=exceptions``, ``+test=rates``
   * - R9
     - low
     - Eight intervals touching neither end leave nine holes, while nine intervals can leave eight.
     - An exception on either, and a new interval joins both neighbours.
     - ``+test=exceptions``
   * - R10
     - low
     - The latency table left out the read-slot wait, the former could read an unwritten entry after a credit
       stall, and the beat format was open.
     - The slot wait is counted, reads follow the write pointer, and payload fills lanes from 0 with only the last
       beat partial.
     - ``+test=rates``, ``+test=misaligned``
   * - R11
     - medium
     - The kit's 64x64 register file model is single-port, but its views have two clocks.
     - The project's own two-port model behind the delay-line wrapper.
     - sign-off bench on the netlist
   * - R12
     - medium
     - A late duplicate of the previous message is accepted after a reopen.
     - A generation tag in the header, set by the open. A mismatch is refused and counted.
     - ``+test=reopen``, message model
   * - R13
     - serious
     - A core reset alone leaves the sender with stale credits, loses the east credit count, and executes or
       acknowledges a register access during the sweep.
     - The credit links share ``rst_n``, each link's first usable cycle is stated, the west waits for the sweep,
       and core accesses get an error until core_ready.
     - ``+test=core_reset``
   * - R14
     - serious
     - With ``cq_ready`` low, a retransmission between the decision and the completion's emission gets a second
       completion.
     - The decision writes DONE or FAILED, later fragments are refused, and only an open leaves that state.
     - ``+test=backpressure``, ``+test=exceptions``
   * - R15
     - serious
     - A 1,000-beat overlapping fragment holds its entry while the context fails and is reopened, then clobbers the
       new message.
     - A refused or exception fragment holds no entry, its partial is dropped by sequence number, and an open waits
       until no entry holds its context.
     - ``+test=reopen``
   * - R16
     - serious
     - Engine number 4 to 7 with four engines stalls the in-order former, and offset 65,000 with length 1,000 wraps
       a 16-bit end.
     - Dispatch drops a missing engine with a token and a counter, ends are 17 bits, and past-end and zero-length
       fragments are exceptions. A register access to a missing engine is an error.
     - ``+test=exceptions``
   * - R17
     - minor
     - After a register reset an old acknowledge could be taken, and an open posted during the sweep was erased.
     - Wait for the synchronized acknowledge to settle after the reset, state the replay rule, and define
       core_ready as the end of the sweep.
     - ``+test=register_reset``
   * - R18
     - serious
     - Two bank rows take 168 of the core's 207 um, and the plan stacked 76 um of logic rows into the rest. Corner
       banks also cut the pin edges short.
     - Engine logic beside its bank, banks inset from the west and east edges, port registers along the full edges,
       and the delay line as a three-by-three block at the centre.
     - first placement, runs record placement-1, and the floorplan check
   * - R19
     - serious
     - A single row of delay-line macros gives 437 M6 tracks for 576 read bits and the results, and none for the
       clock trunk.
     - The three-by-three block and a per-layer track budget at each cut.
     - first global route, congestion at the specification's cuts
   * - R20
     - serious
     - IR drop misses 2.5%: rails without straps drop 2.3% alone, and the macro Liberty adds 110 mW.
     - Bumps on the block's M9 given as points along the straps, rails tied up every 5.4 um, and the
       specification's macro power through a power-only copy of the macro Liberty.
     - sign-off ir check
   * - R21
     - serious
     - Delaying the macro clocks for hold raises the shortfall at their inputs to about 73 ps.
     - The macros are clocked about 40 ps early, which also helps the read paths, and the rest is buffered at the
       pin edges. In releases 1.0 and 1.1 the three macros of engine 1 did not get that lead, and hold repair
       buffered their inputs instead; sign-off's hold passes (runs signoff-8 and signoff-10).
     - FF hold at the macro pins after the clock tree
   * - R22
     - serious
     - Gated data registers and ungated valid and credit registers differ by one ICG delay, 37 to 44 ps, against a
       skew window of 5% of the period (35.7 ps).
     - No port register is gated.
     - sign-off clocks check, port skew
   * - R23
     - minor
     - An LVT scan flop costs 104 ps, not 90, the clock root nets are trunk nets, and no ICG drives a macro clock
       pin within 50 ps.
     - The budget table, flops in LVT, clock pins on M7, and macro clocks ungated with the macros idled by their
       enables.
     - clock layer report, transition report

Second review
-------------

A second look at the revised plan worked six more cases through it. Each was fixed before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 15 35 35 15

   * - Case
     - Failing case
     - Outcome
     - Covered by
   * - Write-back deadlock
     - A B C D E A B C D to one engine. Four contexts hold the four write-back entries, E waits for an entry, and
       the second A to D wait behind E while their entries wait for them.
     - An entry is held only while partials are pending or a fragment of its context is between its read and stage
       2. The pipeline model found the same deadlock with one entry and A B A.
     - ``+test=backpressure``, pipeline model
   * - Past-end payload
     - A fragment that ends past the expected length carries bytes beyond the host buffer, which holds only the
       expected length.
     - The PAST_END exception drops the fragment's whole payload, the part inside the buffer too.
     - ``+test=exceptions``
   * - Opens replayed by a reset
     - Three opens have crossed the open FIFO, so both Gray pointers stand at 3. A core reset alone returns the
       read pointer to 0 while the write pointer stays at 3, and after the sweep the core would run the three old
       opens again. A register reset alone returns the write pointer to 0 under a read pointer of 3, and the
       running core would reopen live contexts and erase their coverage.
     - The register reset leaves the FIFO's write pointer and entries alone. Only the core reset clears the FIFO:
       the core side clears its read pointer, the register side holds its write pointer at 0 while it sees the
       core not ready, and the engines take no open until the sweep has ended.
     - ``+test=register_reset``, ``+test=core_reset``
   * - Reopen racing an old fragment
     - An open written while an old fragment of the context sits between its read and stage 2 would be overwritten
       by that fragment's update.
     - An open waits until no write-back entry holds its context, and every fragment in flight holds one.
     - ``+test=reopen``, pipeline model
   * - Duplicate after full coverage
     - A retransmitted fragment arrives after the message is fully covered but before its last partial is folded.
       Taken as an overlap, it would fail a good message.
     - The COVERED state refuses it without an exception, and the message completes OK.
     - ``+test=exceptions``
   * - Misaligned without an extra beat
     - A misaligned fragment whose bytes still fit in W lines, such as 1,500 bytes at offset 8. Counting W + 1
       beats for it would spend an east credit and send a write with no byte enabled.
     - The host beat count is H = ceil((offset mod 64 + length) / 64).
     - ``+test=misaligned``

Review of the repairs
---------------------

Four faults were found at the ports and in the constraints after release 1.1: an idle context's open waited
behind an open that waited for a partial, completions held behind ``cq_ready`` stuck once 128 fragments had passed
them, fragments of one to four beats missed one beat a cycle with a sender that answers within 8 cycles, and the
reset pins had no hold check in the scan modes. Their repairs (run record repair-1) change the engine's open
path, the completion release, three queue depths and the reset pin constraints, so they were reviewed in the same
way, from the requirements and the revised specification, with the RTL and the bench at hand. The review worked
deadlock chains, the result FIFO's count at both slot phases, a slot replaced in the cycle it is written, a core
reset with opens in slots, every resized counter, and 100 randomized bench runs at 2 to 6 engines, and found no
functional fault. Their findings:

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 34 20

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - moderate
     - The pipeline model still has one open, posted only when none waits, and lets headers of the waiting open's
       context issue, while the RTL has five slots, replacement and holds those headers back. The deadlock
       questions of the new open path were checked by simulation alone.
     - The pipeline model has the slots, the replacement, the pick order and the hold-back, and checks that an
       open whose context holds no entry goes within two read slots, that an open waits only behind one that can
       go, and that a context ends with its last open's generation. Each new check fails on a seeded fault.
     - pipeline model
   * - P2
     - minor
     - The partial FIFOs and outcome FIFOs are 32 deep, but in the randomized runs the partial FIFO held at most
       16 and the outcome FIFO 3, and an assertion still bounded the unretired count by 16.
     - No change in depth. The tighter bound rests on an argument about the checksum latency that is not proven,
       while 32 places follow from the credit rule's own count. The assertion now states that count's bound, 32.
     - assertion in every bench run
   * - P3
     - minor
     - The layout constraints drop the setup check of the reset pins, so the flow no longer sees the functional
       bound on their paths to the synchronizers.
     - No change. The flow's final stage and sign-off time the functional constraints, where the bound stands,
       and the path from each pin to its synchronizer is short.
     - ``func`` mode of sign-off, flow's final stage
   * - P4
     - minor
     - Holding the reset pins high through every capture leaves the reset mux and the reset gates of the flops
       untested.
     - Only at-speed capture holds them. A capture at the shift clock may move them, and the shift mode times
       those paths. The integration notes say so.
     - ``shift`` mode of sign-off
   * - P5
     - minor
     - No bench run puts more than two open slots in use at once, so the crossing's stall with five full slots, slots
       3 to 5 and the pick beyond the second slot are never exercised. The bench also counts the open delay from the
       fall of ``reg_ack``, not from its rise.
     - No change. Five full slots need four contexts of one engine waiting for partials at once, which the west's
       single stream and the register port's rate rule out (testbench notes, section Surviving mutants). The
       testbench is locked, so its open delay count stays.
     - mutant survivor listed in the testbench notes
   * - P6
     - minor
     - The documents promised one beat a cycle for every length where a misaligned fragment needs an extra host
       beat, dated the result FIFO report from the result instead of the issue, gave two cycles for a free slot
       where the worst case is three, and kept the old queue depth in finding R4.
     - Corrected in the interface, the specification and R4.
     - review of the documents

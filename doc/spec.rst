Kolkata-RRE specification
=========================

Kolkata-RRE is the receive reassembly engine of the dual-port 400G SmartNIC, and the chip carries one instance per
port. Message fragments arrive from the parser in any order. The block rotates each payload to its host byte
offset, writes it straight into the host buffer through the PCIe write engine, folds a ones'-complement checksum
over the fragments, and completes the message's receive descriptor once every byte has landed. It is one flat
block, level ``rre`` with top module ``rre``, on ASAP7 at 1.4 GHz, signed off at SS, 0.63 V and 100 C with a 7%
aging derate for a ten-year life at high junction temperature.

What is seen at the ports and registers, with every format, is in the interface document. This page explains how
the block is built and why its sizes and margins are what they are.

Data flow
---------

A fragment comes in on the west as a header on its first beat and up to 64 payload bytes on each beat. It flows
through these units.

=========================  ============================  ==============================================================
Unit                       Module                        Job
=========================  ============================  ==============================================================
Ingress                    ``rre_ingress``               west port registers, framing by length, west credits
Aligner                    ``rre_aligner``               rotates each beat to lane (offset + i) mod 64 in two stages,
                                                         with its byte valids
Checksum                   ``rre_checksum``              ones'-complement partial per fragment, byte-swapped for odd
                                                         offsets, tagged with the fragment's sequence number
Dispatch                   ``rre_dispatch``              header decode and check, per-engine sequence numbers,
                                                         fragment records to the former, drop tokens for a missing
                                                         engine
Engines                    ``rre_engine``, one per       context lookup, interval merge, checksum fold, host address,
                           engine                        completion decision
Delay line                 ``rre_delay_line``            64 entries of 576 bits in nine two-port 64x64 macros, one
                                                         entry per west beat
Former                     ``rre_write_former``,         joins each engine's address to the delayed payload, builds
                           ``rre_tail_carry``            host beats across entry boundaries, east credits
Completion queue           ``rre_completion_queue``      holds completions until their host writes have left
Register port              ``rre_reg_port``,             north port on ``reg_clk``, opens posted across the crossing
                           ``rre_open_fifo``
=========================  ============================  ==============================================================

The header goes to dispatch, which checks the engine number and hands the header to its engine's header queue.
The beats go through the aligner into the delay line, which is written exactly once per west beat. The
checksum unit sums the beats as they pass and hands the partial to the same engine's partial FIFO a few cycles
after the fragment's last beat. The engine reads the context, merges the new interval, and returns the host
line address to the former long before the partial exists, so the engine reads early and writes late. The
former takes fragments in arrival order, pairs each with its engine's result, reads the fragment's entries from
the delay line and sends host beats east.

A host beat is built from two delay-line entries, the upper lanes of entry k and the lower lanes of entry k-1,
because the aligner rotated each west beat in place. A fragment at offset 8 with 64 bytes is one west beat
rotated to lanes 8 to 63 and 0 to 7. The former sends line 0 with lanes 8 to 63, then line 64 with lanes 0 to
7 from the same entry. Such a fragment costs one more read cycle and one more east credit than it has west
beats, while the delay line is still written once per beat. The former reads an entry only after the write
pointer has passed it, so a fragment split by a west credit stall waits for its beats.

The completion queue stamps each completion with the number of fragments dispatched when it was decided, and
releases it only when the former has retired that many fragments. A completion therefore never overtakes the host
writes of its message, or of any fragment that arrived before it. The stamp and the retired count are 8 bits wide
and compared modulo 256, which reads correctly only for the first 128 retirements after the release, so every
entry is compared in every cycle and keeps its release in a flag of its own. A completion held behind a
``cq_ready`` that stays low therefore leaves as soon as it reaches the head, however many fragments pass it.

The engine
----------

Each engine owns 256 contexts in three single-port 256x128 macros, which have no write mask. Two macros hold
the interval list, eight intervals of a 16-bit start and a 16-bit exclusive end, four per macro. The third holds
the metadata word.

=========  ================================================================
Bits       Metadata field
=========  ================================================================
57:0       host base bits 63:6
73:58      expected length
89:74      running checksum
105:90     descriptor index
111:106    generation
114:112    state: 0 CLOSED, 1 OPEN, 2 COVERED, 3 DONE, 4 FAILED
118:115    interval count, 0 to 8
119        deferred end-around carry of the running checksum
127:120    0
=========  ================================================================

The pending-partial count is not stored. A word is written back only when nothing is pending, so the stored
count would always read 0, and the count lives in the write-back entry instead.

A free-running phase alternates read and write slots on all three macros. In a read slot the head of the header
queue reads its context from all three macros. In a write slot the engine writes an open (metadata only), or else
writes back one write-back entry. One header every two cycles per engine gives the requirements' rate of
engines/2 headers a cycle, capped at one by the input, and one fragment every two cycles for a single context.

**Stages.** Stage 1, in the cycle after the read, takes the context's filled write-back entry if there is one
and the macro read data otherwise, and compares the new interval with all eight slots at once. On a miss it also
copies the macro words into the entry reserved at issue, which stays unfilled. Stage 2 builds the merged list
by one-hot selects, decides exceptions and refusals, adds base and offset for the former, and updates the entry
in place. Stage 2 is the only writer of the write-back buffer. It takes only the interval comparison from stage
1, and reads the checksum, pending count and state from the entry in the cycle it writes it.

**Write-back buffer.** The buffer has four entries. A header is issued only if its context already holds an entry
or one is free, and the entry is reserved at issue. An entry is written back and freed when its pending count is 0
and no fragment of its context is between its read and the end of stage 2. Headers still waiting in the queue do
not keep an entry, because if they did, the pattern A B C D E A B C D to one engine would deadlock. Four contexts
would hold the four entries, E would wait for one, and the second A to D would wait behind E. A refused fragment
holds no entry after stage 2.

**Folding.** Partials are paired with fragments by arrival order, which the sequence numbers carry. A partial is
folded at the later of its fragment's merge and its own arrival. When the partial due is for the context in stage
2, the merge (pending plus one) and the fold (pending minus one) happen in one update. Otherwise the fold is an
update of its own in a cycle without a header in stage 2, which is every write-slot cycle. The partial of a
refused or exception fragment is discarded. A FAILED context keeps folding its pending partials, so that its
entry can be freed, and emits nothing more. Each fold adds partial, sum and the deferred carry, and keeps the
carry-out for the next fold, which keeps the carry off the one-cycle fold path. The completion adds the last
carry back.

**Decisions.** A refusal by state or generation is decided first. Then the exceptions are checked in the order
ZERO_LENGTH, PAST_END, OVERLAP, TOO_MANY_INTERVALS, and the first that applies is reported. TOO_MANY_INTERVALS
applies when the merge would leave more than eight intervals, or exactly eight with the first starting above 0 and
the last ending below the expected length, which is nine holes. The OK completion is decided when the context is
COVERED and its pending count reaches 0, in either a merge or a fold update.

**Opens.** An open from the register port goes into one of five open slots of its engine, one for each write-back
entry and one more. A slot is written in the next write slot in which no write-back entry holds its context, ahead
of any write-back. While a slot waits for such a write slot the engine issues no header, which costs one read slot.
An open never needs to test for fragments in flight, because every fragment between its read and the end of stage
2 holds an entry. A slot whose context holds an entry waits until the entry is freed, and the other slots go ahead
of it. The engine holds back every header of a context that has an open in a slot, so the entry is freed once
the partials already merged are folded, and the fragments that arrive meanwhile are judged by the new context. A
header held back also holds the headers behind it in the header queue, for the few cycles until the partial
arrives. Only contexts that hold an entry can wait, so at most four slots wait. The lowest slot that can go is
picked in the next read slot and written in the write slot after it, so it is free again within three cycles,
and a second slot that could go at the same time within five. An open of a context that already has a slot replaces that slot's open, which
therefore never takes effect, so an open of another context always finds a free slot within three cycles. Opens
therefore never wait behind one another in the register port's crossing.

**Reset sweep.** After a core reset each engine writes CLOSED into all 256 metadata words, one a cycle, and then
raises ``sweep_done``. The interval macros are not swept, since slots at or above the interval count are ignored.

Latency, queues and rates
-------------------------

**Latency.** The header beat is sampled at the west pins at the end of cycle 0.

=====  ====================================================================================
Cycle  Step
=====  ====================================================================================
1      ingress registers hold the header beat, dispatch decodes and checks it, the aligner's
       first rotation stage and the checksum's first adder stage run
2      header queue write, second rotation stage
3      delay-line write, queue head to the macro address
4      macro read data and stage 1
5      stage 2 and the host address add, result registered
6      the former sees the engine's result
7      the former issues the delay-line read
8      delay-line data registered
9      tail carry into the ``hw_*`` port registers
10     ``hw_valid`` high
=====  ====================================================================================

When cycle 3 falls on a write slot the header waits one cycle for its read, and every later step moves one cycle
later, so ``hw_valid`` rises in cycle 11. The requirement allows 12 cycles from header to first host beat, so the
worst slot phase leaves one cycle for a wire stage if the floorplan needs one. With contention the former or an
engine queue adds waiting, which the requirement does not count.

**Queues.** Depths follow from the west credit loop and from the engine rate.

========================================  =========  =====================================================
Queue                                     Depth      Reason
========================================  =========  =====================================================
west credits outstanding                  16         full rate with a sender that answers within 8 cycles
header queue, per engine                  16         holds every credited fragment for one engine
partial FIFO, per engine                  32         a place from header to fold, for the credit rule
write-back buffer, per engine             4          contexts with partials pending, a header waits when full
former fragment queue                     32         one record from dispatch until its host beats have left
former result FIFO, per engine            16         an engine issues a header only while its FIFO has room
delay line                                64 beats   credited beats and beats held by east back-pressure
completion queue                          32         a reservation for every fragment inside the block
open slots, per engine                    5          one per write-back entry that an open can wait for, and one
open FIFO                                 4          opens crossing to their engines, ``reg_ack`` waits when full
========================================  =========  =====================================================

**West credit rule.** A credit is given in a cycle when the engines have finished their sweep, fewer than 16
credits are outstanding, and the least free place count over the queues in the table (``credit_room``) exceeds
R. The queues counted are the delay line, every engine's header queue and partial FIFO, the former's fragment
queue and the completion queue's free places. R counts the credits outstanding plus every beat during the five
cycles from the ingress registers until its queue entries show in ``credit_room``, which reaches the ingress
through two register stages. Every queue counts a place from the moment its item can be created, because the
engine of the beat a credit pays for is not known, so at one fragment a cycle each of these queues needs R free
places beyond those its own fragments hold.

The sender's answer time N counts from the cycle in which ``in_credit`` is high to the cycle in which the beat is
on the pins, so a beat in the next cycle answers in one cycle. At one beat a cycle R settles at L + 5, where L = N
+ 2 is the number of cycles from the credit decision to the beat in the ingress registers. The header queue, which
holds at most one header at full rate, then needs L + 5 < 16, so the sender must answer a credit within 8 cycles.
The other queues hold more at one fragment a cycle. The former keeps a record from dispatch until the fragment's
host beats have left, about eight cycles, and a partial FIFO place lasts from the header to the fold. Both are
therefore 32 deep, twice the header queue. With one-beat fragments to the engines in turn and N = 8, the least free
counts over a steady stretch are 15 in the header queues, 26 in the former's queue, 28 to 31 in the partial FIFOs,
19 to 22 in the completion queue and 59 in the delay line, at 2, 4 and 6 engines, and every fragment size from one
to four beats runs at one beat a cycle (``make credit_probe``, run record repair-1). At N = 9 the header queue
binds and the rate falls to about 94%. A slow engine or a held ``cq_ready`` fills its queues, ``credit_room`` drops
and the west stops, and no queue overflows.

The former's result FIFOs are not counted in ``credit_room``, because a result exists only once its engine has
issued the header. An engine issues a header only while its result FIFO holds 13 or fewer results, as the
former last reported it. A result reaches the FIFO three cycles after its issue and shows in the report two
cycles later, so the report leaves room for the issue and the two before it in the engine's earlier read slots,
and a full FIFO holds back the engine's header queue, which is counted.

**Rates.** The input caps headers at one a cycle and each engine takes one every two cycles, so four engines
are limited by the input. One context takes one fragment every two cycles. The bench's workload figure counts
west beats accepted over the cycles of its steady window, and the specification's goal is at least 99.5%.

**Open rate and the smallest full-rate message.** A posted register write takes four ``reg_clk`` cycles of
handshake (20 ns) with a host that lowers ``reg_req`` in the cycle in which ``reg_ack`` rises, and six (30 ns)
with a host that registers ``reg_ack`` first. An open is two writes, 56 or 84 core cycles, and the port is shared
by all engines, so the block opens one context every 56 or 84 core cycles at best. At one beat a cycle a message
therefore needs at least 56 beats (3,584 bytes) or 84 beats (5,376 bytes) for opens to keep up. A stream of
1,500-byte messages (24 beats each) is limited to 24/56, about 43% of the west rate, or 24/84, about 29%.
Software can post opens ahead of their messages, so a burst of shorter messages is absorbed when longer ones
follow.

**Misaligned fragments.** A fragment of W west beats leaves as H = ceil((off mod 64 + length) / 64) host beats,
which is W or W + 1. H = W + 1 exactly when the offset within the line plus the bytes of the last west beat
exceed 64. Such a fragment occupies the east port for W + 1 cycles, so a stream of them runs at W/(W + 1) of the
west rate. For example, 64-byte fragments at offset 8 run at 1/2, and 1,536-byte fragments at offset 8 (W = 24,
H = 25) at 24/25. A 1,500-byte fragment at offset 8 needs no extra beat (H = ceil(1,508/64) = 24 = W) and runs at
full rate. Aligned offsets always give H = W.

Timing budget
-------------

Every stage closes at 714 ps at SS with the aging derate. The budget of a flop-to-flop stage is derived here.

===================================================  ======
Item                                                 ps
===================================================  ======
period                                               714
setup uncertainty                                    21
LVT scan flop clock-to-Q (69 aged to 78) and setup   104
local skew                                           15
left for logic and wire, aged                        574
the same as plain SS delay (574 / 1.1235)            511
===================================================  ======

The late derate on cells is 1.05 x 1.07 = 1.1235, so about 510 ps of plain SS logic and wire fit a stage. That is
roughly 8 to 10 levels of simple gates, a 16-bit add with a little more, or one level of a 64-way one-hot
multiplexer. The 512-bit rotation is therefore split into two stages (8-byte groups, then bytes), and each
512-bit multiplexer in the former is one level of 4:1 or 8:1 per stage. Flops stay in LVT, because SLVT flops
alone would exceed the 25% SLVT cap.

**Update loop.** Stage 1 starts at the macro's read data. The macro's typical-only view gives 218 ps clock-to-Q,
which the 10% typical-view derate and the 7% aging derate make 257 ps. After setup (26), uncertainty (21) and
skew (15), 395 ps remain for the forwarding multiplexer and the eight-slot compare. The macros are clocked about
40 ps before their input registers, which raises this to about 435 ps aged (about 387 ps plain SS). Stage 2,
from flop to flop, has the full stage budget.

**Macro inputs.** A path into a macro starts at an LVT flop and ends at the macro's 50 ps setup (59 ps with the
typical-view derate), 40 ps early. It keeps 714 - 40 - 21 - 59 - 78 - 15 = 501 ps aged, which is ample for an
address or write-data path.

**Macro hold.** Every macro input needs 50 ps of hold plus 8 ps of uncertainty at FF, against about 35 ps of flop
clock-to-Q. With the macro clock 40 ps early the data arrives 75 ps after the macro edge, 17 ps clear of the 58 ps
needed, and the remaining shortfall on short paths is buffered at the pin edges. Delaying the macro clock would
have made the shortfall worse. About 2,900 macro inputs are affected.

**Port budgets.** Inputs arrive 320 ps into the cycle on the west and are registered at the pins, outputs leave
from flops with a 360 ps budget on the east, and the register port has 2.5 ns in and out on ``reg_clk``. A port
path is a pin, a short wire and one flop, so the budgets leave the whole cycle to the first internal stage.

Clocks, resets and test
-----------------------

``core_clk`` (714 ps, port ``clk``) and ``reg_clk`` (5 ns, port ``reg_clk``) are asynchronous. Both enter at the
north centre on M7. The ``core_clk`` trunk, from the root down to the last buffer level, runs on M6 and M7, and
the leaf nets use the lower layers. The macro clock pins are fed about 40 ps ahead of the flops, and their
clocks are not gated, because no ICG drives a macro's 25 fF clock pin within 50 ps. The macros are idled by their
enable pins. The registers that take or drive the data ports are not gated either. They hang on leaf buffers of
their own, which the tree builder balances against the rest of the tree, so they stay within the port skew window
around the mean arrival. The scan ports are timed too, so the first and last flop of every scan chain is a port
register: the chains begin and end on ungated flops, which take port leaves like the rest. A gated register on a
port path would follow its gate; the registers loaded under ``cq_ready`` or ``hw_credit`` have a load enable but
no clock gate, and hang on port leaves too. Every group of 16 or more flops with a common load enable is clocked
through an ``rre_clock_gate`` (ICGx2), with ``scan_en`` as the test enable.

**Clock trunk.** The ``core_clk`` root buffer (BUFx24) stands beside the ``clk`` pin at the north centre. The
farthest registers lie in the south corners, about 125 um across and 205 um down from it, so 330 um of wire. The
tree builder keeps every wire of the tree under 75 um from a cell to each of its loads, which puts at least five
trunk levels on that path, and the fan-out of two to four over 24,845 sinks adds levels near the leaves. On the
layout of run signoff-15 the trunk comes out 11 buffer levels deep from the pin to the last net that feeds only
buffers (12 on that of run signoff-12). A leaf buffer follows, and
for gated registers the clock gate and its own subtree, which the builder balances to the same arrival.

A level is a BUFx12f or BUFx16f (LVT) that drives up to 75 um of M6 or M7 and two to four buffer inputs of
2.26 fF. With 12 ohm/um and about 0.16 fF/um, 75 um is 0.9 kohm and 12 fF, and three loads add 6.8 fF, so the
Elmore delay to the far load is 0.9 kohm x (6 + 6.8) fF = 11.5 ps. A BUFx12f driving 19 fF from a 40 ps edge
gives a 30 ps edge and 34 ps of delay at SS, 38 ps with the late derate of 1.1235. The far load then sees about
sqrt(30² + (2.2 x 11.5)²) = 39 ps. Routed trunk nets detour on M6 and M7 and came out up to
12 ps slower than this estimate (run record closure-8), so the tree stage holds every clock net to 37 ps in its
estimate, 8 ps under the 45 ps that the clock pins are held to. Most trunk nets are shorter than 75 um, and a
level adds 21 to 44 ps. On the layout of run signoff-15, eleven levels give 374 ps to the last trunk net, and the
leaf buffer and wire bring the registers to about 400 ps at SS aged, with a spread that the release holds under
78 ps.

The table gives the trunk of run signoff-15 (the tree of run signoff-13, which the release 1.2 flow builds) by
level: the tree stage's estimate against the routed layout, at SS aged (``cts_trunk_levels.rpt`` and
``final_trunk_levels.rpt`` in the build's reports).

=====  ====  =====================================  ==========  ===========  ===========  ===========
Level  Nets  Drivers                                Mean net,   Longest      Worst        Arrival,
                                                    um          net, um      slew, ps     ps
=====  ====  =====================================  ==========  ===========  ===========  ===========
0      1     port                                   39 / 40     39 / 40      32.5 / 31.8  14 / 14
1      1     BUFx24                                 56 / 56     56 / 56      21.3 / 21.3  55 / 54
2      1     BUFx24                                 120 / 155   120 / 155    36.4 / 40.6  98 / 98
3      4     BUFx12f BUFx4f BUFx6f BUFx8            51 / 52     65 / 65      27.3 / 25.8  135 / 135
4      5     BUFx12f BUFx6f BUFx8                   64 / 66     137 / 144    36.1 / 35.0  173 / 173
5      10    BUFx12f BUFx16f BUFx24 BUFx4f BUFx6f   56 / 58     94 / 99      36.1 / 35.9  210 / 209
             BUFx8
6      18    BUFx12f BUFx16f BUFx24 BUFx6f BUFx8    53 / 58     99 / 104     36.6 / 39.4  246 / 246
7      36    BUFx12f BUFx16f BUFx6f BUFx8           27 / 30     65 / 72      36.9 / 37.3  279 / 279
8      73    BUFx12f BUFx16f BUFx4f BUFx6f BUFx8    10 / 11     37 / 37      22.5 / 24.6  306 / 306
9      82    BUFx12f BUFx4f BUFx6f BUFx8            7 / 8       33 / 40      28.3 / 29.4  330 / 330
10     142   BUFx4f BUFx6f BUFx8                    2 / 2       19 / 19      19.9 / 19.7  351 / 351
11     158   BUFx4f BUFx6f BUFx8                    2 / 2       18 / 19      19.6 / 20.8  373 / 374
=====  ====  =====================================  ==========  ===========  ===========  ===========

Each pair is the tree stage's estimate and the routed layout. A net's length is its routed wire, or in the tree
stage the half perimeter of its pins, over all its loads, and the arrival is the mean at the level's loads.
Level 0 is the wire from the pin to the root buffer. The worst routed slew of the main trunk is 40.6 ps, at
level 2, whose 155 um of routed wire is 29% over the estimate.

**Trunk depth.** Two needs set the depth. The floorplan's, 330 um from the root to the farthest registers at
75 um a level, is five levels. The leaf clusters' depends on the fan-out of a level: 2,615 leaf buffers (run
signoff-13's recovery report) take log4(2,615) = 5.7 levels at a fan-out of four and log2(2,615) = 11.4 at two.
The levels that carry distance can fan out as they go, so a tree that branches by four needs about six levels
below the root buffer, seven with it. The routed trunk has 11 buffer levels. Its nets per level double from
level 4 to level 8 (5, 10, 18, 36, 73): the builder branches by two. Levels 1 to 7 carry the distance, on nets
of 27 to 155 um on average; levels 8 to 11, 455 of the main trunk's 530 nets, carry branching alone, on nets of
2 to 11 um, at 22 to 27 ps a level. Those four levels are the difference between the depth that the floorplan
and the clusters need and the routed depth. They hold most of the trunk's 851 buffers (4.50 mW at the workload
in run signoff-13) and about 95 ps of the registers' insertion delay, on which the late and early derates cost
skew and hold buffers. Leaves of 24 registers, about 1,040 clusters, would take 10 levels of two-way branching
(run record closure-10); a builder that branched by four near the leaves would take seven. Neither is built:
the trees of closure-10 that changed the leaves lost the insertion spread and the port register window once
routed, so the depth stays open in release 1.2 with clock power.

Every change to the trunk happens in the tree stage, before the macro clocks are tapped: drivers are sized to the
37 ps aim, a net that the largest buffer cannot hold is split by a copy of its driver, so that every load keeps its
depth (a root net's split keeps the root buffer and its copy beside the clock port), and the first net behind a clock gate at its largest size gets a BUFx24 beside the gate. A leaf net runs
on M4 and M5 and cannot cross a macro, so registers, gates and buffers cut off from their leaf driver by a macro
move to a near leaf of the same clock source, or get a copy of their driver, whose input net is a trunk net and
crosses on M6 and M7. After the tree stage no cell is added to, moved on or removed from a trunk net: the route
and ECO stages hold every trunk cell in place and may only size a driver where its larger size fits, and the
project's clock tree check compares the routed trunk with the tree stage's. On the routed wires the ECO stage
sizes up, in place, the driver of every clock net with a pin over 43 ps at SS aged, 2 ps under the release's
45 ps clock pin target, and goes on for another round while such a net is left, because its rerouting moves
neighbouring clock wires too (run record closure-9).

Each macro clock pin has a BUFx16f of its own, on a tap net that brings it about 40 ps ahead of the mean register
arrival at FF. A pin with no tap within 40 um that gives that lead to 6 ps, such as those of engine 1's banks in
the north-east corner, gets a BUFx12f feed halfway to an earlier trunk tap up to 90 um away. A tap net takes at
most two macro buffers. BUFx16f and BUFx24 clock buffers are kept 6 um in from every row end, where the rails
have not yet reached a strap of each net. The project's clock tree check holds every macro clock pin 25 ps ahead
once routed. On the ECO stage's last extracted wires, the final stage gives every macro clock buffer whose pin
leads by less than 30 ps the SLVT cell of its size, which has the same footprint and pins, so no wire moves; on
the layout of run signoff-13 that swapped seven buffers and brought delay-line bank 1's pins from +24.2 ps to
+25.5 ps (run record closure-12).

Every crossing between the two domains is a two-flop synchronizer (``rre_sync``), data held stable under a
synchronized request or toggle, or the Gray-pointer open FIFO. Each crossing is bounded by one core period with
clock latency ignored, and its hold check is cut. The crossings are: the open FIFO's pointers and entries, the
counter-read toggle and its held data, and ``core_ready``.

**Resets.** Each domain synchronizes its own reset through two flops and applies it synchronously, because no
ASAP7 scan flop has an asynchronous reset. The outputs that start a transfer are low from the fourth cycle after a
reset pin falls until the first usable cycle, which the interface document gives for every link in its section
Resets. No port takes a transfer while the logic behind it is in reset.

A core reset alone clears the core and its credit links. The parser and the write engine share ``rst_n`` at the
NIC top, so their credit counts restart with the block's. The engines then sweep their contexts to CLOSED for
256 cycles, and the west returns its first credit only when every engine has finished. ``core_ready`` is the end
of the sweep, crossed to the register side, where core accesses get access_error until it rises. The open FIFO's
pointers are cleared by the core reset, and the register side holds its write pointer at 0 while ``core_ready``
is low, so opens queued before the reset are lost rather than applied to swept contexts.

A register reset alone leaves the core running. The open FIFO's write pointer and storage are not reset by it,
so opens already queued are executed once. After the reset the register side waits until the synchronized
acknowledge of any counter read in flight equals its request before it takes a new request. An access caught by
the reset is lost, and a request still high afterwards is taken as a new access. The staging register is cleared,
so a repeated CTX_COMMIT is dropped rather than opening a context twice.

**Test.** Flops are swapped to SDFH scan flops after the floorplan and stitched by location after global
placement into 32 chains. Chains 0 to 30 are on ``core_clk`` and chain 31 on ``reg_clk``, so no chain crosses a
domain. Every chain begins and ends on an ungated flop, and no synchronizer's first stage opens or ends one. The modes hold ``scan_mode`` by case analysis at 0 in
``func`` and 1 in ``shift`` and ``capture``. ``scan_en`` is held at 0 in ``func`` and ``capture`` (at speed) and is
free in ``shift`` (both clocks 10 ns), where its tree to every SE pin is timed against the 30% scan port budget,
because the tester switches it at the shift clock.

With ``scan_mode`` at 0 the reset pins reach only their two-flop synchronizers, so ``func`` bounds them to one core
period with clock latency ignored and cuts their hold check. With ``scan_mode`` at 1 each pin drives the
synchronous reset of every resettable flop of its domain, so that the test pattern controls it. ``shift`` therefore
times ``rst_n`` on ``core_clk`` and ``reg_rst_n`` on ``reg_clk`` as the scan inputs are timed, arriving at most 30%
of the clock after the reference edge and at the earliest with it, with hold checked. ``capture`` holds both pins
at 1 by case analysis, so the tester must keep the resets inactive through at-speed capture cycles, while a capture
at the shift clock, which ``shift`` times, may move them. Timing them at speed would need the whole reset tree
within 30% of the core period, and on the first layout of the repaired RTL the tree missed that by up to 48.3 ps at
the tree stage (run record repair-1). The layout constraints give the pins the scan inputs' budget for hold and
drop their setup check, as for ``scan_en``, so that hold repair covers their paths to every resettable flop.

The ``scan_en`` tree is built by location after placement, in place of the buffers that timing-driven placement
strings along it for the transition limit (3,972 in chains up to 46 levels deep on the layout of signoff-12).
A BUFx6f leaf drives up to 16 enable pins within 12 um, about 52 ps at SS aged on the placed wires, and BUFx8,
BUFx12f and BUFx16f levels above take up to eight and then six buffers each. Three HB4xp67 beside the port buffer
hold the whole tree back by about 110 ps at FF: the enable has a minimum input delay of 0 against the mean clock
arrival, and without them hold repair would pad the late registers' enable pins one by one. The two lower levels
are kept from the tree stage's setup repair, which otherwise takes them apart into chains again. The layout
constraints bound the synchronisers' D pins alone, as the shift mode does, so that hold repair also covers the
scan paths into their first stages.

Long-life set-up
----------------

A project script derives the long-life constraints from the installed kit at build time and may only tighten
them. It reads the kit's SS, TT and FF Liberty, checks that SS is 0.63 V and 100 C, and writes the derates for the
corner being timed.

===========================  =======================  ======================
Item                         Setup, SS aged           Hold, FF unaged
===========================  =======================  ======================
standard cells, late/early   1.05 x 1.07 / 0.95       1.05 / 0.95
typical-only macros          1.10 x 1.07 / 0.90       1.10 / 0.90
nets                         1.05 / 0.95              1.05 / 0.95
uncertainty                  21 ps                    8 ps
max transition               80 ps data, 50 ps clock  80 ps data, 50 ps clock
===========================  =======================  ======================

Where the kit's own limit is tighter the script keeps it, and an attempt to loosen any value fails.

Floorplan
---------

**Outline.** The estimate of about 13,000 um\ :sup:`2` of cells plus the macros, 12 x 16.72 x 84 + 9 x 8.36 x 28 =
18,960 um\ :sup:`2`, fills 62% of a core of 51,550 um\ :sup:`2`. At 1.2 wide to 1 tall that is 248.7 by 207.3 um.
On the row and site grid the core is 249.696 by 207.360 um, inset 2.16 um on each side in a die of 254.016 by
211.680 um, which is 1.2 to 1. The outline is fixed at RTL freeze.

The first synthesis (run record synth-1) gave 13,453 um\ :sup:`2` of cells, so cells and macros fill 62.6% of
this core at the first placement.

The repaired RTL (run record repair-1) adds 3,689 registers inside the same outline. Its synthesized cells,
14,930 um\ :sup:`2`, fill 65.5% of the core with the macros, and cells and taps fill 76.4% once placed (run
signoff-19). That placement routed with no overflow and met timing at every corner. The floorplan check holds the
start to 60.5 to 63.5% and the placement to 75%, and lists both items as misses at these figures, so a further
rise fails it.

**RTL freeze.** The RTL is frozen at commit 0b16a5a with this outline: a die of 254.016 by 211.680 um, which the
floorplan stage now sets as fixed numbers. The first placements confirmed it (run records place-1 and
route-2). From here on an RTL change needs a reason from a report, a review or a failing test, and a change
asked for as an ECO is made on the routed database, with the frozen RTL and scripts left as they are.

**Macros.** The engine banks fill the north and south bands, each bank three 256x128 macros (84 um tall) side by
side: engine 0 north-west, 1 north-east, 2 south-west, 3 south-east. Each metadata macro faces its engine's logic
near the die edge, and the two interval macros face each other across an 18 um channel. The delay line is a
block of three by three 64x64 macros at the centre of the die. Its west column faces east into the first channel
and the other two face west, so every pin edge looks into a channel and the outer edges carry no pins. Macros
are placed in R0 or MY only, because a flipped row would put their M4 pins off the track grid. An 18 um channel
leaves 14 um rows inside the 2 um keep-outs, the least that still gets taps, and room for the hold buffers.

::

                    north: clk, reg_clk, rst_n, reg_rst_n, reg_*, scan_*
   +-------+--------------------+----------------+--------------------+-------+
   |  E0   | E0 bank            | register port, |            E1 bank |  E1   |
   | logic | meta int | ch | int| clock root     |int | ch | int meta | logic |
   |       |                    +----------------+                    |       |
   +-------+--------------------+ delay line     +--------------------+-------+
 W | aligner, checksum,         | 3 x 3 macros,  |    former, completion      | E
   | dispatch                   | two channels   |    queue                   |
   +-------+--------------------+                +--------------------+-------+
   |  E2   | E2 bank            +----------------+            E3 bank |  E3   |
   | logic | meta int | ch | int|                |int | ch | int meta | logic |
   +-------+--------------------+----------------+--------------------+-------+

The port registers line the west and east edges over their full height, and each engine's logic sits beside its
own bank. Dispatch fans out north and south from the west centre, and the engine results fan back in to the
former at the east centre.

**Regions.** Widths follow from the core width: two banks of 3 x 16.74 + 18 = 68.22 um, the delay line of
3 x 8.37 + 2 x 18 = 61.11 um, and 4 um gaps beside it leave 22.07 um of engine logic beside each bank. The bands
are 84 um tall, which leaves a middle row of 39.36 um, and the delay line stands 84.10 um tall at the centre.

.. list-table::
   :header-rows: 1

   * - Region
     - Size, um
     - Area, um2
     - Planned contents
     - Density
   * - engine logic beside its bank (four)
     - 22.07 x 84
     - 1,854
     - one engine, about 2,170 um2 of cells
     - 64%
   * - bank channel (four)
     - 18 x 84
     - 1,512
     - part of the engine above, hold buffers
     -
   * - middle row, west
     - 90.29 x 39.36
     - 3,554
     - ingress, aligner, checksum and dispatch, about 2,300
     - 65%
   * - middle row, east
     - 90.29 x 39.36
     - 3,554
     - former, tail carry and completion queue, about 1,700
     - 48%
   * - delay line block with its two channels
     - 61.11 x 84.10
     - 5,139
     - hold buffers, read and write registers
     -
   * - north centre, above the delay line
     - 69.11 x 61.63
     - 4,259
     - register port and clock root, about 300
     -
   * - south centre, below the delay line
     - 69.11 x 61.63
     - 4,259
     - spare
     -

The engine density counts its column and its bank channel together. These are the estimates before scan
insertion and repair, which add about 40% at placement. The north and south centres are left mostly free to
take that growth and the clock tree.

**Placed area.** The placement that the first clock tree started from (run record cts-1) holds 18,402
um\ :sup:`2` of cells without taps, against the estimate of about 13,000 um\ :sup:`2`, because scan, repair and
the ``scan_en`` tree add about 40%. Cells are counted by their centre in the regions above, whose edges are taken
from the placed macros, and the routed layout of run record route-1 is given beside it.

.. list-table::
   :header-rows: 1

   * - Region
     - Size, um
     - Placed cells, um2
     - Density
     - Routed cells, um2
     - Density
   * - engine logic beside its bank (four)
     - 21.87 to 22.00 x 84
     - 1,049 to 1,102
     - 57 to 60%
     - 1,185 to 1,295
     - 64 to 70%
   * - bank channel (four)
     - 18.07 x 84
     - 763 to 786
     - 50 to 52%
     - 817 to 866
     - 54 to 57%
   * - middle row, west
     - 90.18 x 39.36
     - 2,112
     - 60%
     - 2,545
     - 72%
   * - middle row, east
     - 90.31 x 39.36
     - 2,144
     - 60%
     - 2,461
     - 69%
   * - delay line block with its two channels
     - 61.10 x 84.16
     - 1,500
     - 29%
     - 1,785
     - 35%
   * - gaps beside the delay line (two)
     - 4.01 to 4.11 x 84.16
     - 51 to 58
     - 15 to 17%
     - 59 to 65
     - 18 to 19%
   * - north centre, above the delay line
     - 69.21 x 61.66
     - 2,563
     - 60%
     - 3,010
     - 71%
   * - south centre, below the delay line
     - 69.21 x 61.54
     - 2,600
     - 61%
     - 3,080
     - 72%

The regions take their share of the area, but not their planned units. Registers keep their unit's name, so we
counted them. The former has 3,979 of its 6,634 flops in the south centre, which was planned as spare, and most
of the rest in the logic columns of engines 1 and 3 and in the middle row on the east. The completion queue
(2,113 of its 2,170 flops) and the register port sit in the north centre. Each engine fills its own bank channel
and part of its column, and spreads into the middle row, the delay-line channels and the centres. For example,
engine 0 has 1,268 of its 3,330 flops in the north centre, and engine 1 has 817 in the delay-line channels. This
spread is why the cuts between the middle row and the bands carry far more wires than planned (below).

**Pins.** The west edge carries 706 signal pins (``in_*``) on M4 and M6, which offer 4,320 and 3,240 tracks over
207.36 um, so pins use 9% of them. The east edge carries 772 (``hw_*``, ``cq_*``), 10%. The north edge carries
about 155 pins within 30 um of the centre on M5 and M7, with ``clk`` and ``reg_clk`` on M7.

**Track budget at each cut.** Pitches from the technology LEF are M2 and M3 36 nm, M4 and M5 48 nm, M6 and M7
64 nm. M2 and M3 are left to local wiring. Over a macro M1 to M4 are blocked, so a bus crossing a macro uses M6
(east-west) or M5 and M7 (north-south). The grid's via stacks from the M5 straps to the M8 straps block the M6
tracks under each M8 strap (0.8 um every 5.4 um, 16%) and about 4% of M5 and M7.

.. list-table::
   :header-rows: 1

   * - Cut
     - Length, um
     - Crossing signals
     - M4
     - M5
     - M6
     - M7
     - Use
   * - across the delay line's west column
     - 84.1
     - write data and valids 576, control 8
     -
     -
     - 1,100
     -
     - 53% of M6
   * - across its middle column
     - 84.1
     - write data to the east column 192, read data 384, control 16
     -
     -
     - 1,100
     -
     - 54% of M6
   * - across its east column
     - 84.1
     - read data 576, control 8
     -
     -
     - 1,100
     -
     - 53% of M6
   * - east-west through the north and south centres
     - 2 x 61.6
     - records, results, completions, headers and partials, about 400
     - 2,567
     -
     - 1,617
     -
     - 16% of M4
   * - middle row to a bank band, per half of the die
     - 94.3
     - one engine's header, partial, result, completion and free counts, about 210
     -
     - 1,890
     -
     - 1,415
     - 11% of M5
   * - north centre down past the delay line
     - 61.1
     - opens to engines 2 and 3, about 120
     -
     - 1,230
     -
     - 920
     - 10% of M5

The supply figures are after the grid's share. The busiest cuts are the three across the delay line, at about
half of M6, which leaves the clock trunk's east-west legs room on M6 in the centres above and below the block.
The first global route is judged against this table.

**Use at the cuts.** The global route reports its use per layer over the whole die and the gcell edges that
overflow, but not the use at a cut. We therefore counted the routed wires that cross each cut line in the
detailed routes of run record route-1, per layer. The lines run north to south through the middle of each
delay-line column and through the die centre above and below the delay line, east to west along the edge of each
bank band in each half, and east to west across the middle of the delay line.

.. list-table::
   :header-rows: 1

   * - Cut
     - Layer
     - Wires
     - Supply
     - Use
     - Planned
   * - across the delay line's west column
     - M6
     - 880
     - 1,100
     - 80%
     - 53%
   * - across its middle column
     - M6
     - 719
     - 1,100
     - 65%
     - 54%
   * - across its east column
     - M6
     - 861
     - 1,100
     - 78%
     - 53%
   * - east-west through the north and south centres
     - M4
     - 670
     - 2,567
     - 26%
     - 16%
   * -
     - M6
     - 183
     - 1,617
     - 11%
     -
   * - middle row to a bank band, per half
     - M5
     - 528 to 729
     - 1,890
     - 28 to 39%
     - 11%
   * -
     - M7
     - 197 to 238
     - 1,415
     - 14 to 17%
     -
   * - north centre down past the delay line
     - M5
     - 314
     - 1,230
     - 26%
     - 10%
   * -
     - M7
     - 132
     - 920
     - 14%
     -

The three cuts across the delay line are still the busiest, at 65% to 80% of M6 rather than about half, and the
global route's overflow is there. Of the 145 gcell edges still over the 15%-reduced capacity after repair, 125 lie
in the delay line block, all of them horizontal, and the tightest gcell, at 111% of what detailed routing can
fill, is over the west column. Detailed routing still closed without a violation. The cuts between the middle row
and the bands carry 1,100 to 1,500 wires per half against about 210 planned signals, and the cut across the delay
line carries about 700 against 120, because the engines' registers spread over the middle row and the centres.
M2 and M3, which the plan left to local wiring, carry part of these. The counts include clock wires and local
wires that happen to cross a line. Not measured are the global route's demand at each cut, which the router does
not report, and the real blockage of the grid at each cut, so the supply column is still the estimate above.

Power and IR drop
-----------------

The NIC top's bumps land on the block's own M9, 16 um pads at a 50 um pitch per rail, so the block's drop from
the bumps is the whole on-die drop and the 2.5% per rail is its own. The sign-off analysis gets each pad as
points along the straps beneath it. Cells are estimated at about 60 mW at TT and the macros count exactly the
specification's 2.0 mW per 256x128 and 0.8 mW per 64x64, 31.2 mW in all, so the block draws about 91 mW, near
1.7 W/mm\ :sup:`2` of die. The kit's macro Liberty charges 1.345 pJ on every clock edge, about 110 mW more, so the
power analysis reads a run-time copy of the macro Liberty without its power groups, while timing keeps the kit's
views.

The M1 and M2 rails alone drop about 2.3% over 50 um at this density, and the drop of a uniformly loaded rail
grows with the square of its length. The rails are therefore tied to M5 straps every 5.4 um, which brings their
share to about (5.4 / 50)\ :sup:`2` x 2.3%, or 0.03%, and the M5 straps reach the M8 and M9 mesh at the same
pitch. M5 straps also run over the macros to their M4 supply pins.

Between the bump columns, 50 um apart per rail, the current runs east and west on the M8 straps. The assumed
bump map puts the westmost VSS column 30 um in from the west core edge, where the ingress port registers draw
the most current, so the VSS straps on M8 are 1.6 um wide, like the M9 straps, and the VDD straps 0.8 um; that
took the worst drop from 1.716% on VSS to 1.36% on VDD at the east edge (run record closure-9). Both nets at 1.6 um
gained 0.01 points more and cost 3.6 ps of setup in the flow, from the capacitance they add to the M7 wires
beneath them.

The static IR drop per rail is measured by the sign-off run and recorded in the README's table of targets.

**Power and area recovery.** About 43% of the standard cells are added by the flow after synthesis, and the
project's recovery report (``make recovery_report``) lists them by stage, repair and what they serve, with their
power at the workload from the sign-off power run. Three classes were changed at their cause (run record
closure-10). Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which the list of cells kept out bars
with the other fractional sizes, so an ingress port path with its minimum input delay of 0 takes one or two delay
cells at FF in place of five or six BUFx2; the hold cells' power fell from 2.23 to 0.88 mW. The ``scan_en`` tree
is built by location (section Clocks, resets and test). In the route stage, before detailed routing, every data
buffer and inverter with 30 ps of setup slack at its output steps down in size, within its threshold voltage,
while that slack holds and its loads stay under 60 ps of slew. On the layout of run signoff-13 the flow added 53,079 cells of 4,161 um2 (signoff-12: 57,457 and
5,150 um2), the cell area was 19,041 um2 and the power at the workload 72.28 mW, against 20,086 um2 and 73.92 mW.
Clock power rose to 15.53 mW, because the tree builder made a trunk of 851 buffers on the new placement where it
had made 607.

Size
----

The requirements plan about 80,000 cells, with the engines about two thirds of them, so one engine is about
13,000 cells. Trial synthesis counts the cells and ``NUM_ENGINES`` is set within 2 to 6 to come nearest 80,000.
The macro count is three per engine plus nine.

The first synthesis (run record synth-1) gave 80,049 cells at four engines, with 9.9% of them SLVT. One engine
alone is about 13,150 cells, so three engines would give about 66,900 and five about 93,200. ``NUM_ENGINES``
therefore stays at 4, with 21 macros. The open slots and the deeper queues of run record repair-1 add 3,689
registers. Synthesis of that RTL gave 86,799 cells at four engines and 71,089 at three (run record repair-1), and
synthesis at HEAD gives 86,659 at four (run signoff-19), so four is still nearest.

Verification plan
-----------------

The self-checking testbench drives the ports as the parser, the write engine and the host would, checks every host
write and completion against the reference model, and checks the port rules with assertions: no ``hw_valid``
without a credit, ``cq_data`` stable while not ready, no ``in_credit`` during reset, and never more than 16 west
credits outstanding. A watchdog ends a stuck run.

===========================  =========================================================================================
Bench run                    Covers
===========================  =========================================================================================
``+test=workload``           sustained traffic at 64-byte aligned offsets with any length, contexts over all engines,
                             reopens at the register port's rate, and the throughput figure and activity for power
``+test=misaligned``         back-to-back fragments at every offset 0 to 63, single and multi-beat, fragments that
                             need no extra beat, fragments split by a west credit stall, random east credits
``+test=rates``              latency at both slot phases on the farthest engine, engines/2 headers a cycle, one
                             engine and one context at one fragment every two cycles with mixed partial timing
``+test=exceptions``         every exception and refusal on each engine in turn, a nine-fragment message in order,
                             the ninth interval and the nine holes, a duplicate while COVERED, past-end payload not
                             written, bad engine numbers, register errors
``+test=backpressure``       east credits withheld for 1,000 cycles, ``cq_ready`` low for 1,000 cycles, a
                             retransmission after completion while ``cq_ready`` is low, all traffic to one engine,
                             the write-back pattern A B C D E A B C D
``+test=core_reset``         a core reset in mid-traffic with register traffic running, an open lost with the
                             reset, a commit while the core is not ready, and a transfer on each link in its first
                             usable cycle
``+test=register_reset``     a register reset in mid-handshake, a commit acknowledged before the reset executed
                             once, and an access in the first cycle after it
``+test=reopen``             a duplicate after a reopen, an old fragment racing the reopen, a long overlapping
                             fragment then an immediate reopen, and on each engine an open waiting for a long
                             fragment's partial with further opens to that engine queued behind it
``+test=queues``             on each engine, completions held in its buffer while the completion queue serves the
                             others, its results filling the former's FIFO at every store position while east
                             credits are withheld, and folds that complete a message in every write-back entry
``+test=scan_mode``          ``scan_mode`` high and ``scan_en`` low, in which the reset pins drive the resets
                             directly, with traffic after the reset and a register reset and a core reset in
                             mid-traffic
``+test=open_delay``         opens of idle contexts, on the same engine and on others, posted while an open of
                             that engine waits for the partial of a 950-beat fragment (whole or with a stall),
                             five reopens in a row of the waiting context, and the first fragments of every
                             opened message right behind the long one
``+test=short_fragments``    fragments of 1, 2, 3, 4 and 8 beats to the engines in turn with the sender answering
                             a credit 8 and 4 cycles late, a rate window for each, and seven completions held by
                             ``cq_ready`` while 140, 300 and 600 refused fragments pass them
===========================  =========================================================================================

Outside the bench, the sign-off command runs the testbench on the RTL and the netlists, coverage and mutants,
equivalence, crossings, timing in every mode at both corners, the electrical and layout checks and IR drop. The
project's own scripts add a scan shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, and the targets the command does not measure: the clock layer report,
the transition report at SS aged, and the floorplan and scan check on the placed design.

Protocol models
---------------

The context protocol and the engine pipeline were model-checked with Murphi before the engine RTL was final.
``model/murphi/run.sh`` builds both models and runs three checks, each under the five-minute limit. Each model
was also seen to fail on seeded faults. The times are those of the run on the open slots (run record repair-1),
on a machine loaded by other jobs, where the unchanged message model took 120 s against 80 s before.

================================  ============================================  ===========  =====
Check                             Size                                          States       Time
================================  ============================================  ===========  =====
message protocol                  one context, 3 units, 3 fragments, 2 opens    7.7 million  120 s
engine pipeline                   2 contexts, 2 entries, 3 open slots,          9.1 million  237 s
                                  3 headers, 2 opens
engine pipeline, one entry        2 contexts, 1 entry, 2 open slots, 3          7.4 million  167 s
                                  headers, 2 opens
================================  ============================================  ===========  =====

**Message model.** One context takes fragments of any interval (zero length, past the end, overlapping and
duplicated) with either generation, in any order, while the host posts opens. Partials arrive at any time after
their fragment, the former retires fragments in order and the completion queue releases by stamp. Every state
handles every message explicitly, and a message a state does not expect is an error. It checks that at most one
completion leaves per open, that an OK completion follows every host write of its message and finds every byte
written once and summed once, that nothing past the expected length is written, that only fragments of the open's
generation merge, that the pending count matches the merged fragments whose partials are still out, and that the
model never stops short of its quiet end. It leaves out the engine pipeline, payload values (bytes are counted,
not summed), the register port and its crossing, resets, several contexts, and the real interval limit, which
is scaled to one interval for three units so that both the ninth-interval and the nine-holes cases stay
reachable.

**Pipeline model.** One engine runs cycle by cycle with its header queue, partial FIFO, read and write slots,
stages 1 and 2, the write-back buffer with forwarding, folds, the completion decision and the open slots (one per
entry and one more), into which the host posts opens of either context whenever a slot is free. The metadata and
a reference copy, updated atomically in program order, are compared at every state. It checks data (stage 2 works
on the current entry, stage 1's list still holds in stage 2, the architecture matches the reference), ownership
(one entry per context, a pending partial keeps its entry, no open is written while its context holds an entry),
order (results in header order, no header read ahead of an open it arrived behind), the open path (an open whose
context holds no entry is picked within two read slots whatever the other slots hold, an open waits only behind
one that can go, a context ends with the generation of its last open) and deadlock (a watch counter fails the run
when the engine has work it could finish alone and takes no step for three cycles). It leaves out addresses and
the former, the real interval list (two units and one interval), the ninth interval and nine holes, zero-length
fragments and zero-length opens, queue depths (the sender is bounded instead), the completion buffer's and the
result FIFO's back-pressure, the register crossing and its open rate, and the reset sweep. The contexts start
open. The model's stage 1 runs one cycle later than the RTL's, so stage 2 never allocates in the read slot in
which an open is picked; the RTL's rule that an entry being allocated in stage 2 blocks the open covers that case
by reading. With the fixed pick order, a context reopened every two cycles in a lower slot could keep another
open waiting; the register port's rate of one open in 56 core cycles or more rules that out, and the model keeps
two opens to stay inside it.

**What the models found.** The plan's first rule for freeing an entry, which also waited for queued headers of
its context, deadlocks with one entry and the pattern A B A, which is A B C D E A B C D at four entries. The rule
is now the one above. A fold-only update in the cycle when the context's next fragment is in stage 1 was lost
when stage 2 wrote back stage 1's copy, so stage 2 updates the entry in place. Stage 1 must take the filled entry
rather than the macro, an entry must not be written back while a fragment of its context is between its read and
stage 2, an open must wait for pending partials, a completion must wait for its stamp, and the generation check
must stay, because each of these removed gave a counterexample. An open's test for fragments in flight turned out
to add nothing to "no entry holds the context". The exception order and the refusal-first rule were decided while
writing the message model.

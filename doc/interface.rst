Kolkata-RRE interface
=====================

Kolkata-RRE takes message fragments from the parser on its west edge, writes each payload byte to its place in
the host buffer through the PCIe write engine on its east edge, and emits one completion per message once every
byte has been written. Software opens a context for each message through the register port on the north edge.
This page gives what is seen at the ports and registers. How the block is built is in the specification.

The core runs on ``clk`` (``core_clk``, 1.4 GHz) and the register port on ``reg_clk`` (200 MHz). The two are
asynchronous. Every port is registered at the pins with an ungated flop, and every output comes straight from a
flop. The sizing parameter ``NUM_ENGINES`` (4, accepted range 2 to 6) sets the number of context engines. Each
engine owns 256 contexts, so a context is named by an engine number and an 8-bit index.

Ports
-----

==================  =====  =====  =========  ===================================================
Port                Dir    Width  Clock      Use
==================  =====  =====  =========  ===================================================
``clk``             in     1      source     core clock, ``core_clk``
``rst_n``           in     1      async      core reset, active low
``in_valid``        in     1      core       west beat valid
``in_data``         in     512    core       west payload, lane l in bits 8l+7:8l
``in_byte_valid``   in     64     core       west lane valids, bit l for lane l
``in_header``       in     128    core       fragment header, read on a fragment's first beat
``in_credit``       out    1      core       one-cycle pulse, one credit for one west beat
``hw_valid``        out    1      core       host write beat valid
``hw_data``         out    512    core       host write data, lane l in bits 8l+7:8l
``hw_addr``         out    64     core       host byte address of lane 0, bits 5:0 always 0
``hw_byte_en``      out    64     core       host write byte enables, bit l for lane l
``hw_credit``       in     1      core       one-cycle pulse, one credit for one host beat
``cq_valid``        out    1      core       completion valid
``cq_data``         out    128    core       completion record
``cq_ready``        in     1      core       completion ready
``reg_clk``         in     1      source     register clock, ``reg_clk``
``reg_rst_n``       in     1      async      register-side reset, active low
``reg_req``         in     1      reg        access request
``reg_write``       in     1      reg        1 for a write
``reg_addr``        in     16     reg        byte address
``reg_wdata``       in     32     reg        write data
``reg_ack``         out    1      reg        access acknowledge
``reg_rdata``       out    32     reg        read data, valid while ``reg_ack`` is high
``scan_mode``       in     1      static     0 in function, 1 in both scan modes
``scan_en``         in     1      static     scan shift enable, also the clock gates' test enable
``scan_in``         in     32     scan       chain inputs, chain 31 on ``reg_clk``
``scan_out``        out    32     scan       chain outputs
==================  =====  =====  =========  ===================================================

The west ports are on the west edge, ``hw_*`` and ``cq_*`` on the east edge, and the register, scan, clock and
reset ports on the north edge.

West ingress
------------

A fragment is one header beat followed by its further beats. Its beat count is W = max(1, ceil(length / 64)).
The header rides on ``in_header`` with the first beat and is ignored on the others. Payload fills lanes from 0
upward in arrival order, and only the last beat may be partial. Lane i of beat b is valid exactly when
64b + i < length, and ``in_byte_valid`` must say so. The block takes framing, coverage and the host beat count
from the length, and takes the bytes it writes and sums from ``in_byte_valid``, so the two must agree. A
fragment of length 0 is one beat with no valid lane.

Beats of one fragment come in order and are never interleaved with another fragment's beats, but ``in_valid``
may drop between them at any time.

======  =========================================================================
Bits    Header field
======  =========================================================================
7:0     context index, 0 to 255
10:8    engine number, 0 to 7
15:11   reserved, ignored
21:16   generation, which must match the one the context was opened with
31:22   reserved, ignored
47:32   offset of the first byte within the message, 0 to 65,535
63:48   length in bytes, 0 to 65,535
127:64  reserved, ignored
======  =========================================================================

The end of a fragment is offset + length on 17 bits, so a message holds at most 65,535 bytes and no end wraps.

**Credits.** Each ``in_credit`` pulse lets the sender send one beat. After ``rst_n`` the sender holds no credit,
and the block never has more than 16 credits outstanding. A credit is returned only when every queue that the
beat might need (the delay line, every engine's header queue and partial FIFO, the former's fragment queue and
the completion queue's free places) has room beyond the beats and credits already in flight, because the
engine that a beat will need is not known when the credit is given. The block never drops a credited beat. A
sender that puts each beat on the pins at most 8 cycles after the cycle in which its ``in_credit`` was high gets
one beat a cycle for fragments of every length, as long as the east side keeps up (a fragment that needs one more
host beat than west beats, section Host writes, takes that beat from the east port).

Host writes
-----------

Payload byte i of a fragment with offset ``off`` belongs at host address host_base + off + i, and it travels in
lane (off + i) mod 64. The host base is 64-byte aligned. A fragment leaves as H host beats, with
H = ceil((off mod 64 + length) / 64). Beat j of the fragment carries ``hw_addr`` = host_base + (off with bits
5:0 cleared) + 64j. ``hw_byte_en`` is set on exactly the lanes that hold a byte of this fragment, and
``hw_data`` is undefined on the other lanes.

For example, a fragment of 100 bytes at offset 70 arrives as two beats. It leaves as two host beats, at line
64 with lanes 6 to 63 enabled and at line 128 with lanes 0 to 41 enabled. At offset 40 the same fragment leaves
as three host beats, the last carrying lanes 0 to 11.

Host beats leave in the arrival order of their fragments, and the beats of one fragment leave in order. A
fragment that is refused, that raises an exception or that names a missing engine produces no host beat.

**Credits.** Each ``hw_credit`` pulse is one credit for one host beat. After ``rst_n`` the block holds no credit,
and the write engine returns its pool, up to 63 credits, from the fourth core cycle after ``rst_n`` rises.
``hw_valid`` is asserted only with a credit in hand. Withheld credits back traffic up through the block to the
west credits, and no beat is lost.

Completions
-----------

``cq_valid`` and ``cq_ready`` form a valid/ready pair. A completion is taken at a rising edge where both are
high. ``cq_valid`` and ``cq_data`` are both held until the completion is taken.

=======  ======================================================================================
Bits     Completion field
=======  ======================================================================================
15:0     descriptor index given by the open
31:16    folded checksum
32       checksum good, 1 when the folded checksum is 0xFFFF and the status is OK
35:33    status: 0 OK, 1 OVERLAP, 2 TOO_MANY_INTERVALS, 3 PAST_END, 4 ZERO_LENGTH
39:36    0
47:40    context index
50:48    engine number
55:51    0
61:56    generation
127:62   0
=======  ======================================================================================

The folded checksum starts at 0 when the context is opened, and each accepted fragment adds its partial with
ones'-complement addition (end-around carry). A fragment's partial is the ones'-complement sum of its bytes
taken as big-endian 16-bit words at their message offsets, so a byte at an even offset is the high byte of its
word. The folded checksum reads 0x0000 only when every partial was 0. For an OK completion it covers every byte
of the message. For an exception it is the sum of the partials of some leading part, in arrival order, of the
fragments merged before the exception, which depends on when their partials arrived, so it has no single
expected value.

A completion leaves only after every host beat of every fragment that arrived before its decision has been
presented on ``hw_*``, never earlier. The write engine must keep the order of a completion behind the host writes
it received before it, or in the same cycle. A context gives at most one completion per open.

Context states and fragment outcomes
------------------------------------

A context is opened by software for each message. Its state decides what happens to each fragment.

===========  ===================================================================================
State        Meaning
===========  ===================================================================================
CLOSED       after the reset sweep, or opened with length 0
OPEN         taking fragments
COVERED      every byte from 0 to the expected length is covered, partials still pending
DONE         completed with status OK
FAILED       completed with an exception
===========  ===================================================================================

Only an open leaves a state, and an open is accepted in every state. A fragment for an OPEN context whose
generation matches is checked for these exceptions, in this order, and the first that applies is reported:

=====================  ============================================================================
Status                 Fragment
=====================  ============================================================================
ZERO_LENGTH            length is 0
PAST_END               offset + length is above the expected length
OVERLAP                covers a byte already covered
TOO_MANY_INTERVALS     would leave nine intervals, or eight intervals touching neither end of the
                       message (nine holes)
=====================  ============================================================================

An exception sets the context FAILED and queues its completion at once. The fragment's payload is dropped and
its partial is discarded. Fragments merged before it have already been written and stay written.

Otherwise the fragment is merged. Its interval joins with both neighbours where they touch, so [0, 64) and
[64, 128) become [0, 128). The merge that makes the list exactly [0, expected length) sets COVERED. Once the
context is COVERED and every merged fragment's partial has been folded in, the context becomes DONE and the OK
completion is queued.

A fragment is refused when its context is CLOSED, COVERED, DONE or FAILED, or when its generation differs from
the context's. A refused fragment writes nothing, changes nothing, and its partial is discarded. Each one counts
in REFUSED_FRAGMENT. A header with an engine number at or above ``NUM_ENGINES`` is dropped at dispatch and
counted in REFUSED_ENGINE. It never reaches an engine and affects no context.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with ``reg_write``, ``reg_addr``
and ``reg_wdata`` stable, and the block raises ``reg_ack``, with ``reg_rdata`` valid for a read. The host then
lowers ``reg_req``, the block lowers ``reg_ack``, and only then may the host raise the next request. A posted
write takes four ``reg_clk`` cycles (20 ns) with a host that lowers ``reg_req`` in the cycle in which ``reg_ack``
rises, and six (30 ns) with a host that registers ``reg_ack`` first. An open is two such writes, 8 or 12
``reg_clk`` cycles (56 or 84 core cycles). Registers are 32 bits wide at byte addresses, and ``reg_addr`` bits
1:0 must be 0.

==============================  ================  ==========  ========================================================
Address                         Name              Access      Meaning
==============================  ================  ==========  ========================================================
0x0000                          ID                RO          0x5252_4500 + ``NUM_ENGINES``
0x0004                          STATUS            RO, W1C     bit 0 core_ready (RO), bit 1 access_error (W1C), bit 2
                                                              commit_mismatch (W1C), bit 3 open_fifo_full (RO)
0x0008                          BASE_HI           RW          host base bits 63:32 for the following commits
0x0010                          REFUSED_ENGINE    RO, core    headers dropped for a missing engine
0x0014                          REFUSED_FRAGMENT  RO, core    fragments refused by state or generation
0x0018                          EXCEPTIONS        RO, core    exception completions taken at ``cq_*``
0x001C                          COMPLETIONS       RO, core    every completion taken at ``cq_*``
0x8000 + e * 0x800 + c * 8      CTX_BASE_LO       WO, posted  bits 31:6 host base bits 31:6, bits 5:0 generation
0x8000 + e * 0x800 + c * 8 + 4  CTX_COMMIT        WO, posted  bits 15:0 expected length, bits 31:16 descriptor index,
                                                              commits the open
==============================  ================  ==========  ========================================================

In the context addresses, e is the engine number (address bits 14:11) and c the context index (bits 10:3).

**Opening a context.** Software writes CTX_BASE_LO and then CTX_COMMIT of the same context, two posted writes.
CTX_BASE_LO is held in one staging register together with its engine and context. CTX_COMMIT pushes the open
(engine, context, base, generation, length, descriptor) into a four-entry FIFO that crosses to the core, and is
acknowledged once the open is queued. A commit may reuse the staged base, and each commit is one open. A
CTX_COMMIT whose engine and context differ from the staged ones is dropped and sets commit_mismatch. A
CTX_COMMIT that gets access_error is not compared with the staging register and never sets commit_mismatch. An
open with length 0 leaves the context CLOSED.

Each engine holds five opens, one for each of its four write-back entries and one more. An open that waits for a
partial of its context (section Where requests meet) waits there, and opens of other contexts pass it. A later
open of a context whose earlier open still waits replaces that open, which then never takes effect. At most four
opens of an engine can wait for partials, so the FIFO hands an open to its engine within three core cycles, and an
open never waits behind another context's open. The FIFO is therefore empty whenever software posts the next
open while the core runs, and open_fifo_full reads 1 and ``reg_ack`` waits only if four opens are queued, which
the core's answer time rules out at the fastest handshake.

Software gives every open of a context a generation different from the previous one's. A fragment that arrives
64 or more opens late can therefore match by accident, which the sender must rule out.

**Errors.** An access to an unmapped address or to a context of an engine at or above ``NUM_ENGINES``, and an
access to a core register (0x0010 to 0x001C), or a write to CTX_COMMIT, while core_ready is 0, is acknowledged
and sets access_error. Such a write is dropped and such a read returns 0. Reads of write-only registers return 0, and
writes to read-only registers are ignored, neither setting access_error.

**Counters.** The four counters are 32 bits wide, wrap, and are cleared by ``rst_n``. A read crosses to the core
and returns the count at some cycle between the request and the acknowledge. A read that meets a core reset
returns such a count (0 once the reset has cleared it), or 0 with access_error.

Where requests meet
-------------------

===========================================  ===========================================================
Case                                         Outcome
===========================================  ===========================================================
A header and an open for one context         The order is free at the ports and is settled in the engine.
                                             A fragment read before the open is written is judged by the
                                             old context, and one read after it by the new one. An
                                             old-generation fragment is refused either way. A
                                             new-generation fragment that reaches the engine first is
                                             refused, so the sender must let the open take effect before
                                             sending the message (see the open delay below).
A fold and a merge on one context            The order is free. Both take effect, in one update where they
                                             meet in the same cycle, and the checksum does not depend on
                                             the order. The completion is decided by whichever of the two
                                             makes the context COVERED with nothing pending.
An open and a merged fragment whose partial  The open waits until that partial has been folded, so an old
has not arrived                              partial never reaches the new message. The wait can be as long
                                             as the longest fragment of the old message in flight. The open
                                             reaches its engine within the open delay, as any other, and
                                             from then on the engine holds back every header of its context
                                             (and the headers behind them in the engine's header queue). The
                                             open therefore takes effect once the partials already merged
                                             are folded, and fragments that arrive after it reached the
                                             engine wait for it and are judged by the new context, so an
                                             old-generation one is refused.
A completion and the host writes before it   The completion is presented no earlier than the last host
                                             beat of every fragment that arrived before its decision.
A duplicate after a reopen                   Refused by its generation and counted in REFUSED_FRAGMENT.
A duplicate after full coverage              Refused while the context is COVERED or DONE, and counted.
                                             It raises no exception, and the message completes OK.
A fragment past the expected length          PAST_END exception. Its payload is not written, even the part
                                             inside the buffer.
A retransmission after a completion          Refused, also while the completion is held by ``cq_ready``.
Two opens of one context back to back        The second one stands. If the first still waits for a
                                             partial when the second reaches the engine, the second
                                             replaces it and the first never takes effect.
A header for a missing engine                Dropped and counted. The former keeps the fragment's place, so
within other traffic                         the order of the other fragments is kept.
A register access caught by ``reg_rst_n``    Lost if not yet acknowledged. If ``reg_req`` is still high when
                                             the reset ends, it is taken as a new access. Repeating any
                                             write is harmless except CTX_COMMIT, and a repeated CTX_COMMIT
                                             is dropped with commit_mismatch because the reset cleared the
                                             staging register. No open is executed twice, and an open
                                             whose CTX_COMMIT was not acknowledged must be posted again.
A register access caught by ``rst_n``        Register-side registers answer normally. The register side
                                             learns of the reset only when core_ready has crossed, so a
                                             CTX_COMMIT acknowledged in the first four ``reg_clk`` cycles
                                             after ``rst_n`` falls can still go without access_error, and
                                             its open is lost with every context. Later, a core register access
                                             or a CTX_COMMIT write gets access_error. Opens already in the
                                             FIFO are lost, as is every context.
===========================================  ===========================================================

**Open delay.** An open of a context that no pending partial holds, and that receives no fragment meanwhile, takes
effect in the engine within 48 core cycles of the ``reg_clk`` edge at which ``reg_ack`` rises for its CTX_COMMIT.
Opens of other contexts, waiting or not, do not lengthen it. The first beat of the new message may be sampled at
the first rising ``clk`` edge that is 48 core cycles or more after that ``reg_clk`` edge, and not earlier. An open
that waits for a partial reaches its engine within the same 48 cycles.

Resets
------

Each clock domain has its own reset, synchronized inside the block and applied synchronously. Cycles after a reset
pin changes are counted by the rising edges of that domain's clock after the change. From the fourth cycle
after a reset pin falls, every output of that domain that starts a transfer (``in_credit``, ``hw_valid``,
``cq_valid``, or ``reg_ack``) is low, and it stays low until the first cycle given below. No port takes a
transfer while the logic behind it is in reset.

A core reset (``rst_n``) clears every context, queue, counter and credit of the core. The parser and the write
engine share ``rst_n`` at the NIC top, so their credits are void as well. After ``rst_n`` rises the engines sweep
all 256 contexts to CLOSED, which takes 256 cycles and a few more. The register side keeps running. It sees
core_ready fall, answers core accesses with access_error until the sweep ends, and loses the opens in its FIFO.
It clears the FIFO's write pointer only while ``reg_clk`` runs and it sees core_ready low, so ``reg_clk`` must
run from the fall of ``rst_n`` until STATUS.core_ready reads 1. Otherwise up to seven opens posted before the
reset are applied again after it, with their old base, length and generation.

A register reset (``reg_rst_n``) clears the register side only. The core keeps running and opens already in the
FIFO are executed once. BASE_HI, the staging register and the STATUS error bits are cleared.

=========================  ===========================================================================
Link                       First usable cycle after a reset
=========================  ===========================================================================
West, after ``rst_n``      The first ``in_credit`` comes when the sweep ends, 261 core cycles after
                           ``rst_n`` rises. A beat may follow in the cycle after the credit.
East host writes, after    The write engine may return credits from the fourth core cycle after
``rst_n``                  ``rst_n`` rises. ``hw_valid`` rises only with a beat and a credit.
East completions, after    ``cq_ready`` may be high at any time. No completion can come before an open.
``rst_n``
Register port, after       Register-side accesses work throughout. Core registers and CTX_COMMIT work
``rst_n``                  from the access at which STATUS.core_ready reads 1.
Register port, after       The host may raise ``reg_req`` in the first ``reg_clk`` cycle after
``reg_rst_n``              ``reg_rst_n`` rises. The block answers once its own reset has ended and any
                           counter read in flight has settled.
Any link, after            No change. The core links run on.
``reg_rst_n``
=========================  ===========================================================================

Test modes
----------

``scan_mode`` and ``scan_en`` are held at 0 in function. In scan shift both are 1 and both clocks run at 100 MHz.
In scan capture ``scan_mode`` is 1, ``scan_en`` is 0 and the clocks run at speed. Chains 0 to 30 are on
``core_clk`` and chain 31 on ``reg_clk``. Every flop of a chain inverts, because the scan flops have only an
inverted output.

Stroker interface
=================

The stroker has four interfaces: the segment intake from the path front end, the
output link to the rasterizer, the register ring and the scan ports. Every port
is registered next to its pin. The intake, the output link and the scan ports
run on ``clk``, the ring on ``ring_clk``.

Ports
-----

==================  ====  =====  =======  ===========================================
Port                Dir   Width  Edge     Function
==================  ====  =====  =======  ===========================================
``clk``             in    1      north    core clock, 140 MHz
``rst_n``           in    1      north    core reset, active low, asserted asynchronously
``seg_valid``       in    1      west     intake word valid
``seg_ready``       out   1      west     intake can take a word
``seg_data``        in    160    west     intake word
``out_valid``       out   1      east     output word valid, one cycle a word
``out_data``        out   208    east     output word
``out_credit``      in    1      east     one credit returned in each cycle it is high
``out_link_up``     out   1      east     the link can take credits
``ring_clk``        in    1      south    ring clock, 20 MHz, asynchronous to ``clk``
``ring_rst_n``      in    1      south    ring reset, active low, asserted asynchronously
``ring_in_valid``   in    1      south    ring byte valid
``ring_in_data``    in    8      south    ring byte
``ring_out_valid``  out   1      south    ring byte valid
``ring_out_data``   out   8      south    ring byte
``scan_en``         in    1      south    scan shift enable
``scan_mode``       in    1      south    scan test mode, bypasses the reset synchronizers
``scan_in``         in    8      south    scan chain inputs
``scan_out``        out   8      south    scan chain outputs
==================  ====  =====  =======  ===========================================

Timing at the ports is given in the specification's clocking section. In
functional mode ``scan_en`` and ``scan_mode`` must be low.

Segment intake
--------------

A word is transferred at a rising edge of ``clk`` at which both ``seg_valid``
and ``seg_ready`` are high. ``seg_ready`` comes from a register, so the intake
lowers it while it still has room for the words that can arrive before the
front end sees it fall. You may hold ``seg_valid`` high with new data in every
cycle in which ``seg_ready`` is high. The intake buffers 256 words.

Intake word
~~~~~~~~~~~

=========  ====================================================================
Bits       Field
=========  ====================================================================
159:157    operation: 0 quadratic segment, 1 cubic segment, 2 path parameters;
           5 to 7 and 3 and 4 are no operation, and the word is dropped
156        last segment of the path (segments only)
155:128    reserved, write 0
127:0      segment: P0.x, P0.y, P1.x, P1.y, P2.x, P2.y, P3.x, P3.y, 16 bits each
           from bit 0 upwards
31:0       path parameters: half-width in bits 15:0, tolerance in bits 31:16
=========  ====================================================================

The other bits of a path parameters word, and bit 156 of a word that is not a
segment, are ignored.

Coordinates are signed 16-bit values with 4 fraction bits (pixels from -2048 to
2047.9375). A quadratic segment leaves P3 unused. The half-width and the
tolerance are unsigned 16-bit values with 8 fraction bits (up to 255.996 px).

A path is the run of segments from the first segment after a path's last
segment, up to and including the next segment whose last flag is set. A path
parameters word sets the half-width and tolerance for every following segment,
also in the middle of a path. After a core reset both are zero until the first
path parameters word arrives, and segments taken before it are stroked with a
half-width and a tolerance of zero. Each piece carries these values into its
context, so no context keeps those of a path from before the reset.

Output link
-----------

Each word that the stroker sends is valid for exactly one cycle of ``clk``
(``out_valid`` high) and uses one credit. The stroker sends only while it holds
a credit, at most one word a cycle.

``out_link_up`` is low while the core is in reset and rises 4 cycles after the
core reset ends. ``out_valid`` is high only while ``out_link_up`` is high, and
when ``rst_n`` falls both are low from the second rising edge of ``clk`` after
it. The credit counter is zero when ``out_link_up`` rises. The
rasterizer must return no credit while ``out_link_up`` is low. After it sees
the link rise it returns one credit for each of its buffer entries that is free
at that time, and later one credit for each entry that it frees. A high
``out_credit`` while ``out_link_up`` is low is ignored. The credit counter holds
up to 255 credits, so the rasterizer's buffer must not be deeper than 255
words.

A core reset alone therefore loses no credit and overruns no buffer: words that
the rasterizer still holds are not counted as free when the link comes up, and
their credits come back as they drain.

Output word
~~~~~~~~~~~

=========  ===================================================================
Bits       Field
=========  ===================================================================
95:0       left offset quadratic: start.x, start.y, control.x, control.y,
           end.x, end.y, 16 bits each from bit 0 upwards
191:96     right offset quadratic, in the same order
196:192    context that produced the word, from 0 to one less than CONTEXTS
201:197    path tag
202        piece end: the last word of a piece
203        path end: the last word of the path
207:204    reserved, 0
=========  ===================================================================

Coordinates are signed 16-bit values with 4 fraction bits, rounded from the
loop's 8 fraction bits and saturated at the ends of the range. The left side
lies on the left of the direction of travel (``+h`` along the left unit normal)
and the right side on the right. Both sides run from the start of the sub-curve
to its end.

Order and path completion
~~~~~~~~~~~~~~~~~~~~~~~~~

Each segment is cut into one to three pieces by curve analysis. A piece is
processed by one context, and the words of a piece leave in order along the
curve, the last with the piece end flag set. Pieces are handed to contexts in
the order of the segments, but the order of words between contexts is free, so
the pieces of one path can arrive interleaved.

The path tag is a 5-bit number. The first path after reset gets tag 0 and every
later path the next tag, modulo 32. A path holds its tag until its last word has
been written into the output buffer. A new path whose tag is still held waits in
curve analysis until that word is written. The word that completes the last
outstanding piece of a path, once the path's last segment has been analysed,
carries the path end flag. Since the output buffer keeps its order, the
rasterizer always sees a path's path end word before any word of a later path
with the same tag.

The C stepping changes this contract. When a context splits a sub-curve and
the three-entry hand-off buffer has room, the right half goes to the next free
context instead of onto the context's own stack (Stroker specification, C
stepping). A piece can then arrive as several runs, from different contexts or
from one context at different times, interleaved with any other words. The
words of a run leave in order along the curve, with a gap wherever the run
handed a part off, and a context can emit a handed-off part of an older segment
after words of a newer one. The runs carry each word of the piece exactly once,
with the B stepping's quadratics, tag and piece end flag. Piece end therefore
still marks the piece's last word along the curve, but in the C stepping it is
not always the piece's last word to arrive, and the words of one context up to
a piece end are not always one piece. A rasterizer for the C stepping must take
each word on its own, as an edge of its path, and must not join words by their
arrival order or by their context. The path end flag keeps its meaning: it is
carried by the word that ends the last open run of a closed path, and every
word of the path arrives before it.

Where requests meet
~~~~~~~~~~~~~~~~~~~

===============================  =============================================
Resource                         Outcome
===============================  =============================================
subdivision stack port           At most one access a cycle: a push of the
                                 right half after a split, or a pop after an
                                 accept, both from the decide stage of one
                                 context. New pieces never use the stack.
hand-off buffer, C stepping      A write from the decide stage and a take at
                                 the issue stage can fall in one cycle. The
                                 room test counts the entries held and a
                                 hand-off decided in the cycle before, and
                                 leaves out a take in the same cycle. A free
                                 context takes the oldest entry ahead of the
                                 piece queue.
two-port FIFO addresses          The intake and output FIFOs never read an
                                 address in the cycle in which it is written.
                                 A word written in a cycle is readable from
                                 the next.
output FIFO full                 A pass whose word would find no room,
                                 counting the words already on their way,
                                 becomes a replay. Nothing is lost and order
                                 within its context is kept.
order within a context           Words of a piece leave in order along the
                                 curve, and a context's pieces in the order
                                 of the segments. In the C stepping only the
                                 words of a run are in order, and a context
                                 can take a handed-off part of an older
                                 segment after a newer piece.
order between contexts           Free. Pieces are handed to contexts in
                                 segment order, but their words interleave.
path tag count                   A piece entering the queue and a piece
                                 completing in the same cycle under one tag
                                 leave its count unchanged. In the C stepping
                                 the count is one of open runs: a piece
                                 entering and a hand-off under one tag raise
                                 it by two, a piece entering and a run ending
                                 leave it unchanged.
path completion                  The word that completes the last
                                 outstanding piece of a closed path carries
                                 path end. A new path waits for its tag. In
                                 the C stepping it is the word that ends the
                                 last open run.
context record                   A context is loaded only at its own issue
                                 slot and updated only 23 stages later, so
                                 the two writes never name one context.
CONTROL writes                   Merged while a transfer is under way, as
                                 below.
CLEAR and SNAPSHOT               No set order between their handshakes. With
                                 no CONTROL transfer under way, a CLEAR
                                 reaches the core before a snapshot requested
                                 in a later frame. A CLEAR merged behind a
                                 transfer can arrive after such a snapshot has
                                 been taken.
CLEAR and the loop               Decisions issued before the CLEAR still count
                                 in TESTS after it, while CYCLES and EMPTY
                                 restart at the next issue, so TESTS can be
                                 above 0 while CYCLES reads 0.
CLEAR and a decision or first    The CLEAR wins: that decision is not counted
issue in one cycle               and that issue does not start CYCLES.
CONTROL write during a core      Reaches the core with the word that the core
reset                            fetches after the reset.
CLEAR and a ring reset           A CLEAR not yet taken by the core is lost.
SNAPSHOT write near a core       A write whose data byte is sampled while the
reset                            core is in reset, or at the first rising edge
                                 of ``ring_clk`` after ``rst_n`` rises, is
                                 dropped at once, and SNAPSHOT reads 0. At the
                                 second edge the synchronizer decides whether
                                 it is dropped or taken, and from the third it
                                 is taken.
counter reads and a snapshot     A counter read byte by byte can mix two
                                 snapshots if one arrives between the reads.
                                 Read SNAPSHOT until bit 0 is 0 after a
                                 request, then read the counters.
reset and a port register        A port register can load at the edge at
                                 which its synchronized reset asserts and
                                 clear just after it. In gates ``seg_ready``,
                                 ``out_valid`` or ``ring_out_valid`` can then
                                 pulse for well under a nanosecond after that
                                 edge, and a receiver that samples at the
                                 clock's edges sees it low.
===============================  =============================================

Register ring
-------------

The ring carries bytes on ``ring_clk``, a byte in each cycle in which
``ring_in_valid`` is high. A frame is three bytes in consecutive cycles
(header, address, data), and frames are separated by at least one idle cycle.
Every byte leaves on ``ring_out_*`` two cycles of ``ring_clk`` after it arrived,
so the node passes the frame on to the next node of the ring.

=========  ===================================================================
Header     Meaning
=========  ===================================================================
bit 7      1 write, 0 read
bits 6:0   hop count
=========  ===================================================================

A node takes a frame whose hop count is 0 and passes every frame on with the hop
count less one (0 becomes 127), so a frame is taken by the node as many places
down the ring as its hop count says. The stroker takes a write by writing the
data byte into the addressed register, and a read by replacing the data byte
with the register's value. A frame shorter than three bytes is not taken. Its
header leaves before its length is known, so it too carries the hop count less
one, and its other byte is passed on unchanged. Bytes after the third of a
frame are passed on unchanged. A longer frame is taken by its first three bytes.

Registers
~~~~~~~~~

=======  =============  ====  =======  ================================================
Address  Name           Type  Reset    Function
=======  =============  ====  =======  ================================================
0x00     CONTEXTS       RO    --       number of contexts built
0x01     CONTROL        RW    0x01     bit 0 RUN: curve analysis takes intake words;
                                       bit 1 CLEAR: clears the statistics counters,
                                       reads 0; bit 7 reserved for the depth-overflow
                                       clear, reads 0; other bits read 0
0x02     STATUS         RO    0x00     from the last snapshot: bit 0 idle, bit 1 link up,
                                       bit 2 intake buffer empty, bit 3 output buffer
                                       empty, bits 6:4 read 0, bit 7 reserved for the
                                       depth-overflow flag, reads 0
0x03     SNAPSHOT       RW    0x00     a write of any value requests a snapshot; bit 0
                                       reads 1 until the snapshot has arrived, bits 7:1
                                       read 0
0x04     TESTS0..3      RO    0        completed tests, replays excluded, bits 7:0 at
 -0x07                                 0x04 up to bits 31:24 at 0x07
0x08     CYCLES0..3     RO    0        cycles from the first issue after reset or clear to
 -0x0B                                 the last decision
0x0C     EMPTY0..3      RO    0        issue cycles of a built context that found its
 -0x0F                                 slot empty, the piece queue empty and, in the C
                                       stepping, the hand-off buffer empty, up to the
                                       last decision
=======  =============  ====  =======  ================================================

Other addresses read 0, and writes to them or to read-only registers are
ignored. Registers 0x02 and 0x04 to 0x0F hold the last snapshot and change only
when a snapshot arrives, so they read 0 from a ring reset until the first
snapshot after it has arrived.

The counters in the core are 0 after a core reset and after a CLEAR, and stop at
their maximum value. TESTS then counts every decision that is not a replay.
CYCLES counts the cycle of the first issue and every cycle up to the last
decision, 23 for one test alone, and EMPTY counts the empty issue slots among
those cycles.
CYCLES and EMPTY start at the first issue after the reset or CLEAR, so EMPTY
leaves out the empty slots before it. A snapshot reads both as 0 until the first
decision after that issue.

A write to CONTROL is carried to the core by a handshake, and the core keeps
its own copy of the control word. When no transfer is under way, the node
raises its request at the third rising edge of ``ring_clk`` after the edge that
samples the data byte of the write. The core takes the word at the third rising
edge of ``clk`` after the request rises, or at the fourth, as it takes a
snapshot. Writes that arrive while a transfer is under way are merged: the
core then receives the latest word once more, and a CLEAR in any of the merged
writes clears the counters once. After a core reset the core asks for the word
again, and the ring node sends it. Until that word arrives the core's copy of
RUN is 0, so the intake buffer takes words while it has room but curve analysis
takes none, whatever CONTROL holds. At the functional clocks the word arrives
about 250 ns (31 to 39 cycles of ``clk``) after ``rst_n`` rises, and RUN then
takes CONTROL's value. A write to SNAPSHOT while a snapshot is under way
requests one more.

A snapshot exchange takes a fixed number of edges of each clock, except that
the synchronizer at each crossing can add one edge. When no snapshot is under
way, the node raises its request at the second rising edge of ``ring_clk``
after the edge that samples the data byte of the SNAPSHOT write. The core takes
the snapshot at the third rising edge of ``clk`` after the request rises, or at
the fourth. It holds the status and the counters as they stood just before that
edge. The core acknowledges at the next edge of ``clk``, and the snapshot
reaches the registers, with SNAPSHOT returning to 0, at the third rising edge
of ``ring_clk`` after the acknowledge rises, or at the fourth. At 140 MHz and
20 MHz the acknowledge always rises within 36 ns of the request, so the
snapshot arrives at the third edge of ``ring_clk`` after the request, which is
the fifth after the data byte. A read whose data byte is sampled at that edge
or later returns the new values. At the same clocks the node raises the next
request no earlier than the third edge of ``ring_clk`` after a snapshot
arrives, so a write made while an exchange is under way has its request rise at
that edge.

STATUS bit 0 (idle) is set when curve analysis, the piece queue and the loop
are empty and both buffers are empty, and in the C stepping the hand-off buffer
too. The port registers are not counted, so a word that the intake took at the
edge before the snapshot, or the word on ``out_data``, can stand beside idle and
the buffer-empty bits.

Resets
------

Each reset is synchronized to both clocks. Both clocks must run while a reset
is low, and each reset must be held low for at least 4 cycles of ``ring_clk``
and 8 cycles of ``clk``. The core ports and the ring ports take no transfer
while their domain is in reset: ``seg_ready``, ``out_valid``, ``out_link_up``
and ``ring_out_valid`` are low, and ``out_credit`` and ``ring_in_valid`` are
ignored.

The ports open again at fixed edges after a reset ends: ``seg_ready`` can first
be high at the third rising edge of ``clk`` after ``rst_n`` rises and
``out_link_up`` at the fourth. The ring node takes bytes from the third rising
edge of ``ring_clk`` after ``ring_rst_n`` rises. Bytes that arrive earlier are
dropped, so the node before the stroker must hold frames back for that long. A
dropped byte does not leave on ``ring_out_*``, and the node drops the rest of
its frame as well, up to the first cycle in which ``ring_in_valid`` is low. A
header at the third edge is therefore taken only if ``ring_in_valid`` was low at
the second. When ``ring_rst_n`` falls, ``ring_out_valid`` is low from the second
rising edge of ``ring_clk`` after it, so a frame in progress can leave the node
cut short.

=================  ==========================================================
Reset              Effect
=================  ==========================================================
``rst_n`` alone    Empties the intake and output buffers, the piece queue, the
                   loop and the C stepping's hand-off buffer, frees every
                   context and path tag, clears the credit counter and the
                   statistics counters, and restarts tag numbering at 0. The
                   ring keeps forwarding; its registers keep their values, and
                   a snapshot in flight is dropped with SNAPSHOT reading 0.
                   The core asks for the control word again.
``ring_rst_n``     Resets the ring registers (CONTROL to 0x01) and drops a
alone              frame in progress and a snapshot in flight, with SNAPSHOT
                   reading 0. No snapshot arrives until SNAPSHOT is written
                   again. The core goes on working and receives the reset
                   control word once the ring leaves reset.
both               Both of the above.
=================  ==========================================================

Depth-overflow flag, B stepping
-------------------------------

In the B stepping the core holds a sticky depth-overflow flag in the ``clk``
domain. It is set when the loop emits a sub-curve at the depth limit (depth 8)
that fails the tolerance test on either side. Such a word misses the
tolerance at its midpoint, and the flag tells you that at least one word of
that kind has left since the flag was last cleared. The test is the one
that decides every sub-curve, so a near-parallel sub-curve that is emitted as
a line is judged with the chord midpoint as its control point (Stroker
specification, Steppings).

Only an emitted sub-curve sets the flag. A sub-curve at the depth limit that
finds no room in the output buffer becomes a replay and sets nothing. It sets
the flag on the later turn at which it is emitted, since its test gives the
same result again. A sub-curve that passes, or that is split, never sets it.

You read the flag in STATUS bit 7 and clear it with CONTROL bit 7. Both travel
through the existing crossings, so the flag adds no handshake of its own.

=======  ========  ====  =====  ==================================================
Address  Register  Bit   Type   Function
=======  ========  ====  =====  ==================================================
0x01     CONTROL   7     RW     1 clears the depth-overflow flag, reads 0
0x02     STATUS    7     RO     depth-overflow flag, from the last snapshot
=======  ========  ====  =====  ==================================================

The other bits of both registers keep their meaning. CLEAR (bit 1) does not
touch the flag, and bit 7 does not clear the statistics counters. A write of
0x83 does both and keeps RUN at 1.

Clearing the flag
~~~~~~~~~~~~~~~~~

A write to CONTROL with bit 7 set is carried like CLEAR. The ring node holds
the request as pending, loads it into the control word with RUN and CLEAR, and
the core takes it with that word under the same synchronized request. A bit 7
in any of several writes that were merged behind a transfer clears the flag
once. With no CONTROL transfer under way, the clear reaches the core before a
snapshot requested in a later frame, so that snapshot shows the flag clear
unless a new overflow has been decided since.

Call T the rising edge of ``clk`` at which the core takes the control word.
The flag clears at edge T+1. A set wins over a clear in the same cycle, so an
overflow decided at edge T or later is kept, and only overflows decided before
T are cleared. Note that this includes an overflow decided after the snapshot
that you last read, so a clear can remove an overflow that you have not seen.
To avoid that, clear RUN and wait for STATUS bit 0 (idle) before you read the
flag and clear it.

Latency
~~~~~~~

Call D the rising edge of ``clk`` at which the decide stage registers the
decision for the sub-curve. The flag is set at edge D+1, the word of the same
sub-curve enters the output buffer at edge D+2, and it leaves on ``out_valid``
later still. A snapshot that the core takes at edge D+2 or later shows the
flag. Because the core takes a snapshot at the third or fourth edge of ``clk``
after the request rises, every snapshot whose request rises after the
overflowing word has left on ``out_valid`` shows the flag. The snapshot then
reaches STATUS at the edge of ``ring_clk`` that Registers gives for the
snapshot exchange.

Resets
~~~~~~

The flag belongs to the core and is cleared by ``rst_n`` alone. STATUS is a
ring register, so it keeps the last snapshot across a core reset and clears
only with the ring.

=================  ==========================================================
Reset              Effect on the flag
=================  ==========================================================
``rst_n`` alone    Clears the flag. STATUS keeps the value of the last
                   snapshot, which can still show bit 7 set, until the next
                   snapshot arrives.
``ring_rst_n``     Leaves the core's flag as it is. CONTROL returns to 0x01
alone              and a pending clear that the core has not yet taken is
                   lost. STATUS reads 0 until the next snapshot, which shows
                   the flag again.
both               Clears the flag, and STATUS reads 0.
=================  ==========================================================

Where requests meet
~~~~~~~~~~~~~~~~~~~

===============================  =============================================
Requests                         Outcome
===============================  =============================================
depth overflow and a flag        The set wins. An overflow decided at the
clear in one cycle               edge at which the core takes the clear, or
                                 later, stays set. One decided before that
                                 edge is cleared.
depth overflow and a replay      A replay is not an emit and sets nothing.
                                 The sub-curve sets the flag when it is
                                 emitted on a later turn.
flag clear and CLEAR             Independent. Each acts on its own state,
                                 also when both come in one write.
flag clear and merged CONTROL    A bit 7 in any merged write clears the flag
writes                           once.
flag clear written during a      Reaches the core with the word that the core
core reset                       fetches after the reset, when the flag is
                                 already clear.
flag clear and a ring reset      A clear not yet taken by the core is lost,
                                 and the flag stays set.
===============================  =============================================

Checks
~~~~~~

The numbers below are those that a testbench needs to check the flag. The
strokes are single-segment paths, each a path parameters word and one segment
word, whose counts come from the reference model's B stepping.

=========  ==============================================  ===========================
Stroke     Intake words (hex)                              Model, B stepping
=========  ==============================================  ===========================
tight      ``4000000000000000000000000000000000000200``    511 tests, 256 words, 119
           ``300000000650124006440e4006400a4006400640``    at the depth limit out of
                                                           tolerance, flag set
normal     ``4000000000000000000000000000000000100200``    511 tests, 256 words, flag
           ``300000000650124006440e4006400a4006400640``    clear
straight   ``4000000000000000000000000000000000100200``    511 tests, 256 lines, flag
           ``1000000000000000064012c006400c8006400640``    clear
=========  ==============================================  ===========================

The first two strokes are the model's near-parallel cubic with a half-width of
2 px, at a tolerance of 0 and of 1/16 px. The third is a straight quadratic
from (100, 100) through (200, 100) to (300, 100) px with the same half-width
and a tolerance of 1/16 px.

===  ==============================================  ===============================
No.  Check                                           Expected
===  ==============================================  ===============================
1    STATUS bit 7 after both resets and a snapshot   0
2    CONTROL read after a write of 0x81              0x01
3    STATUS bit 7 after the tight stroke             1
4    STATUS bit 7 after the normal or straight       0
     stroke from a clear flag
5    STATUS bit 7 after a write of 0x81 and a        0
     snapshot in a later frame
6    STATUS bit 7 after a write of 0x03 (CLEAR       1
     alone) with the flag set
7    edges of ``clk`` from the decide register to    1 (set at D+1)
     the flag
8    first snapshot take edge that shows an          D+2
     overflow decided at edge D
9    edges of ``clk`` from the core's take of the    1 (cleared at T+1)
     control word to the clear
10   overflow decided at edge T                      flag set after T+1
11   overflow decided at edge T-1 and not later      flag clear after T+1
12   STATUS bit 7 after ``ring_rst_n`` alone with    0 until a snapshot, then 1
     the flag set
13   STATUS bit 7 after ``rst_n`` alone with the     last snapshot's value until the
     flag set                                        next snapshot, then 0
===  ==============================================  ===============================

Checks 7 to 11 name the decide register (``u_loop.u_dispatch.decide_overflow``)
and the core's take of the control word, which a testbench that uses the ports
alone cannot see. Through the ports, check 8 becomes the rule of Latency: a
snapshot requested after the overflowing word has left on ``out_valid`` shows
the flag.

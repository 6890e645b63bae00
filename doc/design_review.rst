Design review
=============

The plan was reviewed against the requirements before design work began, and a
second time later by reading the plan and the requirements. Each row gives the
failing case that was shown, the fix that is now in the design, and the test or
run that covers it. The state column is updated as the tests and runs land.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, state
   * - DR-1
     - high
     - Sub-curves rounded to 4 fraction bits at every split: a 90-degree arc of
       radius 150 px takes over twice the tests and accepts quads up to 9.3 px
       out of tolerance at the depth limit.
     - The loop and the stack carry coordinates with 8 fraction bits. Only the
       output word is rounded and saturated.
     - Model tests against exact arithmetic on arcs of radius 60, 150 and
       400 px and on needles at 1/8 and 1/16 px pass (worst 0.036 px at
       1/16, none at the depth limit). Bench run ``shapes`` passes on the A
       and B RTL (run r10) and on the C RTL (run c4).
   * - DR-2
     - high
     - Curve analysis at 40 cycles a cubic starves the loop (0.375 tests a
       cycle for 15-test curves).
     - Only the square root and the quotients share one multiplier pair. The
       analysis is pipelined across curves within 16 cycles a cubic and 8 a
       quadratic, with an eight-entry piece queue.
     - Bench run ``workload``: 0.8325 tests a cycle at 24 contexts in A,
       0.971 of capacity, passes the goal (run r10). B reaches 0.620 of
       capacity and misses it, for the cause in the specification (run r10,
       open in B). C reaches 0.8400 tests a cycle, 0.980 of capacity, and
       passes (run c4). Run ``arcs``: 0.743 of capacity in A and B, 0.955 in
       C (run c4). Fixed in A and C.
   * - DR-3
     - high
     - A pass that turns into a replay has no issue source, so its quads are
       lost.
     - The return path carries the whole sub-curve with its normals and depth
       on a replay.
     - Bench run ``credit`` withholds credits for 2,000 cycles in
       mid-workload, and in C also at random. Passes on the A and B RTL
       (run r10) and the C RTL (run c4). Fixed.
   * - DR-4
     - high
     - A core reset alone with words uncredited either overruns the rasterizer
       or deadlocks.
     - ``out_link_up``, a credit counter that starts at zero, and credits
       returned only after the link rises (see also R2-1).
     - Bench run ``core_reset`` passes on the A and B RTL (run r10) and the
       C RTL (run c4). Fixed.
   * - DR-5
     - high
     - B stepping: a one-cycle overflow pulse into a two-flop synchronizer on
       the 50 ns ring clock is seldom caught.
     - Sticky flag in the ``clk`` domain, carried by the status snapshot and
       cleared by the control word. Status bit 7 and control bit 7 are
       reserved in the A stepping.
     - Bench run ``flag`` passes on the B RTL (runs b2 and r10): the
       overflowing path sets the flag, it holds until CONTROL bit 7 clears
       it, and snapshots and clears are placed at adjacent edges around one
       overflow. On the C RTL the same run also places one overflow at each
       of the 7 ``clk`` edges of a ring period, read back from the edge at
       which its word leaves, and runs two overflows 8 and 9 edges apart.
       The flag reads 1 and then 0 after each clear (runs c5 and c7). Pairs 1 to 7
       edges apart could not be made through the ports, so that part stays
       open.
   * - DR-6
     - high
     - A cusp split at t = 1/2, or a retracted handle, leaves a zero-length
       end tangent and an undefined normal.
     - Below 1/16 px the next control-point difference gives the direction.
       Each piece's normal follows its own direction, so the normals flip
       across a cusp.
     - Model tests, and bench case ``cusp`` in run ``shapes`` on the A and B
       RTL (run r10) and the C RTL (run c4); pass. Fixed.
   * - DR-7
     - high
     - ECO 1 on the raw cross product of the end tangents accepts the
       tangents (64, 0) and (64, 0.75).
     - The control point is built from the unit end normals, so its
       denominator is the sine, which ECO 1 compares against 1/64.
     - Bench case ``nearpar`` in run ``shapes`` passes in the A stepping,
       and ``b_nearpar`` in run ``shapes`` on the B RTL (run r10) and the C
       RTL (run c4). ECO 1 added 119 cells against the limit of 300 (r10).
       Fixed.
   * - DR-8
     - high
     - About two dozen multipliers and 8,100 loop flop bits give 45,000 to
       57,000 cells, not 31,000.
     - Cells counted at the first synthesis, ``CONTEXTS`` set, and the
       planned size corrected in the specification if still off.
     - First synthesis 102,734 cells at 28 contexts; reduced to 89,423
       (run s3) with results unchanged. The specification's size section
       corrects the planned size. A synthesizes to 89,591 cells and B to
       89,914 (run r10), and C to 91,350 on A's die, at a starting
       utilization of 46.77% (run c4). Fixed.
   * - DR-9
     - medium
     - A straight tick divides by a zero sine and takes 63 tests.
     - The control point is the chord midpoint where the sine is small (see
       also R2-2).
     - Model tests and bench case ``ticks``: one test and one quad each in
       A; pass (run r10). Collinear cubics with unevenly spaced control
       points take 7 to 31 tests, because the midpoint test is parametric;
       listed, not changed. In B and C, ECO 1 splits a straight tick to the
       depth limit (511 tests, 256 lines) as the requirements state it, and
       case ``b_ticks`` passes with those counts (runs r10 and c4).
   * - DR-10
     - medium
     - The locked cell ceiling of 62,000 admits a synthesis of 93,000 cells.
     - Not changed. The ceiling guards against a runaway netlist, and the size
       is tracked by the placed count and ``CONTEXTS``.
     - Size check of every full sign-off run: 86,978 logic cells in A and
       87,563 in B (run r10), 88,816 in C (run c4).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, state
   * - R2-1
     - high
     - After a core reset the rasterizer still holds 10 of its 16 words. If it
       returns 16 credits, 10 words can be lost, and the counter stays too high
       for good.
     - The rasterizer returns no credit while the link is down, then one for
       each entry that is free when the link rises, then one for each entry it
       frees.
     - Bench run ``core_reset`` with a rasterizer holding unread words;
       passes on the A and B RTL (run r10) and the C RTL (run c4). Fixed.
   * - R2-2
     - high
     - A nearly straight quadratic with a sine of 1/16384 puts the control
       point 32 px away, and the piece is accepted at the depth limit as a
       16 px spike.
     - The chord-midpoint rule applies wherever the sine is below 1/16, where
       endpoint rounding could move the midpoint by more than a quarter of the
       tolerance. The tolerance test stays.
     - Model test and bench case ``nearstraight`` pass, on the A and B RTL
       (run r10) and the C RTL (run c4). Fixed.
   * - R2-3
     - high
     - An asynchronous reset assertion changes flops that feed logic which
       keeps running in the other domain, and at the rasterizer.
     - Both edges of each reset are synchronized to the clock of the logic
       they clear. The other domain's copy clears its half of each crossing
       synchronously, and the port controls change only at clock edges.
     - Bench run ``resets`` asserts each reset at random points in a cycle
       and checks that the ports change only at their clock's edges;
       passes on the A and B RTL (run r10) and the C RTL (run c4). Fixed.
   * - R2-4
     - medium
     - With both ECOs, every straight segment longer than about 64 px sets the
       depth-overflow flag, because the start-point control point fails the
       tolerance test at the depth limit.
     - In the B stepping the tolerance test of a near-parallel piece uses the
       chord midpoint, the emitted word uses the start point, and the flag
       comes only from that test.
     - Model test of the B stepping on a 200 px straight segment passes. A
       near-parallel sub-curve keeps ``N0`` as its midpoint normal where that
       is the better estimate, and the model's sweep of straight and
       collinear segments at 0 to 90 degrees, 1 to 400 px and half-widths of
       1 to 6 px sets no flag in 458,777 cases. The cases sweep and straight
       hold the worst of them, and depth and mixed a genuine overflow. The
       ECO 1 patch carries the rule, and the flag run passes on the B RTL
       (runs b2 and r10) and the C RTL (run c4): the straight cases leave
       the flag clear and the overflowing paths set it. Fixed.
   * - R2-5
     - high
     - With 512 tags, a path can still be emitting when its tag is given to a
       new path, and the rasterizer merges the two.
     - 32 tags, each with a count of outstanding pieces. A new path waits until
       its tag's previous path has written its last word.
     - Bench case ``tagwrap`` in run ``fifos`` passes on the A and B RTL
       (run r10) and the C RTL (run c4). Fixed.

C stepping review
-----------------

The C stepping's plan (Stroker specification, C stepping, with the interface
document's order rules) was reviewed against the requirements alone, before
its RTL, by working concrete cases through it: hand-over, the room test, tag
hold and path end, stack use, replays, resets, the depth-overflow flag, the
counters and what the rasterizer sees. The buffer's mechanism held in every
case. The findings are in what the plan promised at the output and in the
option figures.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, state
   * - C-1
     - medium
     - A straight piece in context 2 hands its right half to context 3 at its
       first split. Both runs end with piece end, at t = 1/2 and at t = 1, and
       interleave from about cycle 248, so a rasterizer built for B sees two
       pieces and cannot tell which flag ends the piece.
     - A tail bit rides with every sub-curve (set on a new piece, cleared on
       a left half, kept by a right half), and piece end is set on the word of
       a tail sub-curve, so it marks the piece's last word along the curve as
       in B. The interface document states the contract change for the
       rasterizer.
     - In the C RTL (``stepping_c/handoff_rtl.patch``). The C testbench
       checks that every word equals B's word, piece end included, in every
       run, and the credit and handoff runs withhold credits at random. All
       12 runs pass on the C RTL (run c2), and on the C stepping's
       synthesized and final netlists in gate simulation (run c4, and run
       r11 with the testbench of run c5). Fixed.
   * - C-2
     - medium
     - The order rows still said that a context's pieces leave in segment
       order and that the path count moves with pieces. Context 3 emits
       segment 10's word at cycle 25 and a handed-off half of segment 9 from
       cycle 53, which a checker written from those rows fails.
     - The loop schedule, order, tag count and path completion rows state
       the C rule beside A and B's, with the +2 step of the tag count.
     - Fixed in the documents. The C testbench's handoff run requires a
       context to send a handed-off part of an older piece after a newer one,
       and passes (runs c2 and c4).
   * - C-3
     - low
     - The plan said a run holds its piece's words "onwards along the curve",
       but a handed-off run ends at the end of its own sub-curve (a 64-word
       run ending at t = 1/2), and it said all words are B's, which was not
       true of piece end and context before C-1's fix.
     - The run's extent and what equals B are restated (Stroker
       specification, Runs seen at the output).
     - Fixed in the specification. The handoff run requires a run that ends
       without piece end and a piece end word ahead of the last word of its
       piece, and passes (runs c2 and c4). It now also forces the room test
       to refuse a tick's first split, once through each of its two terms,
       and requires the right half's first word to come from the tick's own
       context. It passes on the C RTL (run c5) and on its synthesized and
       final netlists in gate simulation (run r11), and fails on copies with
       the room test always true or without its cycle-before term (run c5).
       Fixed.
   * - C-4
     - low
     - The plan called two entries the only option that reaches 0.95, while
       its own table shows four entries (0.994) and near-parallel hand-off
       (0.986) above it.
     - The reason is stated: one entry misses 0.95 on the schedule, and two
       miss it on the RTL from some slots of the loop at which the workload
       starts, which three do not (review item T-4).
     - Fixed in the specification (runs m1 and c7).
   * - C-5
     - low
     - In the one-entry row, tests plus empty issues (60,584) exceed the
       loaded slots of 70,679 cycles (60,583).
     - The model's cycle figure is the last decision's cycle less the first
       issue's, one less than the cycles in its window, and its empty count
       now stops at the last decision; the specification states the window.
       The figures are unchanged.
     - Fixed in the model and the specification. The workload and arcs runs
       check that TESTS plus EMPTY fit the slots of the CYCLES window, and
       pass (runs c2 and c4).

D derivative review
-------------------

The D derivative's plan (Stroker specification, D derivative) was reviewed
against the requirements and the specification alone, before the first
layout run, by working concrete cases through it: the outline and its
rounding, the macro positions and gaps, the tracks across each channel, the
pin positions, the longest routes against the period, the clock trunk and
H-tree taps against the keep-outs, and the IR drop at the workload's power.
The outline, macro positions, pin edges, timing budgets, clock taps and grid
held. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, state
   * - D-1
     - high
     - The plan says D's limits are A's, and the specification gives A's
       ceiling as 93,000 logic cells, but D's locked limits set ``cells`` to
       62,000, under C's 88,816.
     - None needed. The locked setting is A's own 62,000, and the sign-off
       size check allows 1.5 times the setting, 93,000 logic cells, as review
       item DR-10 states. The specification now says so.
     - The sign-off command's size check on D's synthesized netlist (C's)
       passes: 88,816 logic cells against 93,000 (run v1).
   * - D-2
     - medium
     - D starts at 60.0% utilization, while the floorplan and utilization
       checks held every outline to A's window of 44% to 48%, so the
       continuous-integration floorplan check would fail on every landing.
     - Both checks take the target from the outline's plan: 58% to 62% and a
       ceiling of 66% for D, 44% to 48% and 52% for A as before.
     - ``make d-flow-ci`` passes in continuous integration (commit 384e322),
       and the utilization check reads 60.02% within 58% to 62% (run v1).
       Fixed.
   * - D-3
     - medium
     - The channel text gave a single pin edge 41.58 um, which is 122 tracks,
       while each stack macro's 140 nets must leave its channel.
     - Each stack macro faces a channel of its own of 60.48 um (178 tracks),
       as the floorplan script already placed it. The specification states
       it.
     - Fixed in the specification. On the plan taken, global routing after
       the tree left 10 gcell edges 1 or 2 tracks over the adjusted capacity
       at the west mouth of stack macro 1's channel, each with free tracks,
       and detailed routing had no violation (run v1).
   * - D-4
     - medium
     - The free-row figure (3.51 mm2) was not derived from the keep-outs, and
       the fill after the tree and repairs (15% to 20% more area) reaches the
       planned target density of 0.62.
     - The free rows and the placed density are measured on the placed
       design (``make layout-figures``) and the target density is judged in
       the floorplan trials.
     - The trials' table in the record of run g4: 55.6% to 55.9% in the
       trials without empty regions, 57.8% on the plan taken, where 0.58
       overflowed more than 0.62. Fixed.

Three-entry hand-off buffer review
----------------------------------

The C stepping's hand-off buffer was raised from two entries to three, because
with two the workload's ratio fell below 0.95 from some start slots. The
change (Stroker specification, C stepping) was reviewed against the
requirements, the specification and the interface document alone, by working
the room test, the order of entries, the tag counter, the idle status, a core
reset with entries held, a replay, the ratio claims, the size against both
outlines and the decide reserve through concrete cases. The room test as
specified was enumerated over every count, pending hand-off, take and split,
and never overfills the buffer. The tag counter stays within 0 and 35 on six
bits. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, state
   * - T-1
     - medium
     - The D outline is derived from C's scan netlist at 60%. Derived again
       from the three-entry netlist (about 20,000 um2 more cells) it rounds
       to 5,641 sites by 551 rows, a die of 5,786,294 um2, over D's limit
       of 5,760,000 um2.
     - D keeps its outline of 5,624 sites by 549 rows, and its starting
       utilization rises. The specification says so.
     - D's utilization check reads 60.36% within 58% to 62%, and the die
       area goal passes at 5,748,411 um2 (run r13). Fixed.
   * - T-2
     - medium
     - The loop stages table listed "room" among the inputs registered at
       stage 21 and said that decide combines only stage-21 bits. A room bit
       registered a cycle early and counting held entries plus one pending
       hand-off lets four splits in four cycles write a fourth entry.
     - The table names the output buffer's room at stage 21, and the text
       names the hand-off room as the one decide input formed at stage 22,
       from the buffer's count and the hand-off decided in the cycle before.
     - Fixed in the specification. The handoff run's refusal trials fill the
       buffer and pass on the three-entry RTL, and fail with the room test
       always true or without its cycle-before term (run c7). Fixed.
   * - T-3
     - low
     - EMPTY was defined by an empty slot and an empty piece queue, which
       counts a cycle in which a free context takes a hand-off entry. The
       core reset row and the idle bit did not name the hand-off buffer.
     - EMPTY, STATUS bit 0 and the core reset row name the hand-off buffer
       (Stroker interface, Registers and Resets).
     - Fixed in the interface document. The workload run checks that TESTS
       plus EMPTY fit the loaded slots of each start's window and passes
       (runs c7 and r13). Fixed.
   * - T-4
     - low
     - The workload requirement gave one ratio without saying from which
       start slot, while the ratio moves by 0.046 with the slot for two
       entries, so a run from one slot can pass a design that fails from
       another.
     - The specification requires the ratio from every slot at which the
       stream can start, and the testbench's workload run reports the
       lowest over one slot of each group of equal slots, with all 28 in
       ``make c-workload-sweep``.
     - The workload run passes with 0.9728 at its lowest slot on the
       three-entry RTL and fails on the two-entry RTL with 0.9375 (run c7).
       Fixed.


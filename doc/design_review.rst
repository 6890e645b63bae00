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
       1/16, none at the depth limit); bench run ``shapes`` passes.
   * - DR-2
     - high
     - Curve analysis at 40 cycles a cubic starves the loop (0.375 tests a
       cycle for 15-test curves).
     - Only the square root and the quotients share one multiplier pair. The
       analysis is pipelined across curves within 16 cycles a cubic and 8 a
       quadratic, with an eight-entry piece queue.
     - Bench run ``workload``: 0.8325 tests a cycle at 24 contexts, 0.971 of
       capacity, passes the goal. Run ``arcs``: 0.637 (0.743 of capacity),
       which the model's schedule estimate reproduces exactly; 758 of its
       2,169 empty issue cycles are in the tail. Open: the rest.
   * - DR-3
     - high
     - A pass that turns into a replay has no issue source, so its quads are
       lost.
     - The return path carries the whole sub-curve with its normals and depth
       on a replay.
     - Bench run ``credit`` withholds credits for 2,000 cycles in
       mid-workload; passes.
   * - DR-4
     - high
     - A core reset alone with words uncredited either overruns the rasterizer
       or deadlocks.
     - ``out_link_up``, a credit counter that starts at zero, and credits
       returned only after the link rises (see also R2-1).
     - Bench run ``core_reset``; passes.
   * - DR-5
     - high
     - B stepping: a one-cycle overflow pulse into a two-flop synchronizer on
       the 50 ns ring clock is seldom caught.
     - Sticky flag in the ``clk`` domain, carried by the status snapshot and
       cleared by the control word. Status bit 7 and control bit 7 are
       reserved in the A stepping.
     - B stepping bench run, with overflows at each ``clk`` phase of a ring
       period. Not built yet.
   * - DR-6
     - high
     - A cusp split at t = 1/2, or a retracted handle, leaves a zero-length
       end tangent and an undefined normal.
     - Below 1/16 px the next control-point difference gives the direction.
       Each piece's normal follows its own direction, so the normals flip
       across a cusp.
     - Model tests and bench case ``cusp`` in run ``shapes``; pass.
   * - DR-7
     - high
     - ECO 1 on the raw cross product of the end tangents accepts the
       tangents (64, 0) and (64, 0.75).
     - The control point is built from the unit end normals, so its
       denominator is the sine, which ECO 1 compares against 1/64.
     - Bench case ``nearpar`` in run ``shapes`` passes in the A stepping.
       The B stepping is modelled, not built.
   * - DR-8
     - high
     - About two dozen multipliers and 8,100 loop flop bits give 45,000 to
       57,000 cells, not 31,000.
     - Cells counted at the first synthesis, ``CONTEXTS`` set, and the
       planned size corrected in the specification if still off.
     - First synthesis 102,734 cells at 28 contexts; reduced to 89,423
       (run s3) with results unchanged. The specification's size section
       corrects the planned size.
   * - DR-9
     - medium
     - A straight tick divides by a zero sine and takes 63 tests.
     - The control point is the chord midpoint where the sine is small (see
       also R2-2).
     - Model tests and bench case ``ticks``: one test and one quad each;
       pass. Collinear cubics with unevenly spaced control points take 7 to
       31 tests, because the midpoint test is parametric; listed, not
       changed.
   * - DR-10
     - medium
     - The locked cell ceiling of 62,000 admits a synthesis of 93,000 cells.
     - Not changed. The ceiling guards against a runaway netlist, and the size
       is tracked by the placed count and ``CONTEXTS``.
     - Size check of every full sign-off run.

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
       passes. Fixed.
   * - R2-2
     - high
     - A nearly straight quadratic with a sine of 1/16384 puts the control
       point 32 px away, and the piece is accepted at the depth limit as a
       16 px spike.
     - The chord-midpoint rule applies wherever the sine is below 1/16, where
       endpoint rounding could move the midpoint by more than a quarter of the
       tolerance. The tolerance test stays.
     - Model test and bench case ``nearstraight`` pass. Fixed.
   * - R2-3
     - high
     - An asynchronous reset assertion changes flops that feed logic which
       keeps running in the other domain, and at the rasterizer.
     - Both edges of each reset are synchronized to the clock of the logic
       they clear. The other domain's copy clears its half of each crossing
       synchronously, and the port controls change only at clock edges.
     - Bench run ``resets`` asserts each reset at random points in a cycle
       and checks that the ports change only at their clock's edges;
       passes. Fixed.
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
       ECO 1 patch carries the rule, and the B testbench's flag run passes on
       the B RTL (run b2): the straight cases leave the flag clear and the
       overflowing paths set it. Fixed.
   * - R2-5
     - high
     - With 512 tags, a path can still be emitting when its tag is given to a
       new path, and the rasterizer merges the two.
     - 32 tags, each with a count of outstanding pieces. A new path waits until
       its tag's previous path has written its last word.
     - Bench case ``tagwrap`` in run ``fifos`` passes. Fixed.

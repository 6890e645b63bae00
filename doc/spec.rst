Stroker specification
=====================

The stroker turns a stream of quadratic and cubic Bezier segments into the two
offset curves of a stroke. Each offset curve is approximated by quadratics that
stay within a tolerance of the true offset at the midpoint of each piece. The
block is one flat level, ``stroker``, in IHP SG13G2 at 140 MHz, with 16 SRAM
macros. Its ports, word formats and registers are given in the interface
document (Stroker interface).

Units
-----

==================  ============================================================
Unit                Function
==================  ============================================================
``seg_intake``      intake port registers, 256-word intake FIFO in five
                    two-port 256x32 macros
``curve_analysis``  word decode, path parameters and tags, inflection and cusp
                    roots of cubics, splitting at the roots, unit normals at the
                    piece ends, eight-entry piece queue
``context_table``   one record a context, path tag counters
``fit_loop``        the 28-stage fit-and-test loop, statistics counters
``subdiv_stack``    depth-first stack in four single-port 256x64 macros
``out_link``        256-word output FIFO in seven two-port 256x32 macros, credit
                    counter, output port registers
``ring_node``       ring protocol, registers, crossings to and from the core
==================  ============================================================

The wrappers ``sram_2p_256x32``, ``sram_1p_256x64``, ``clock_gate``
(``sg13g2_slgcp_1``), ``sync_2ff`` and ``reset_sync`` hold every kit cell and
macro that the RTL names. Every register bank with an enable is clock-gated by
that enable.

Formats
-------

=================  ==============  ============================================
Quantity           Format          Range
=================  ==============  ============================================
input coordinate   s16, 4 frac     -2048 to 2047.9375 px
loop coordinate    s20, 8 frac     -2048 to 2047.996 px
offset point       s21, 8 frac     -4096 to 4095.996 px
control point      s23, 8 frac     -16384 to 16383.996 px
unit normal        s16, 14 frac    -1.0 to 1.0
curve parameter    u17, 16 frac    0 to 1.0
half-width         u16, 8 frac     0 to 255.996 px
tolerance          u16, 8 frac     0 to 255.996 px
=================  ==============  ============================================

Arithmetic
----------

The arithmetic module of the reference model defines every result of
curve analysis and of the fit loop to the bit. The RTL must give the same
results. The rules below summarize it.

``rnd(v, n)`` adds half an LSB and shifts right arithmetically. A shift of a
magnitude keeps the sign (symmetric truncation), so that mirrored inputs give
mirrored normals.

Unit normal
~~~~~~~~~~~

The left unit normal of a direction ``d`` is ``(-d.y, d.x)/|d|``. The direction
is first shifted so that its larger component has exactly 15 significant bits,
giving ``v``. ``x = v.x^2 + v.y^2`` then lies in [2^28, 2^31). A 128-entry seed
table, indexed by the parity of the bit length of ``x`` and the 6 bits below its
leading one, gives ``r0`` near 2^31/sqrt(x), halved when ``x`` has 31 bits. One
Newton step gives ``r1``, and the normal is ``v`` times ``r1``, rounded to 14
fraction bits. The error is at most 1.29 LSB against the exact normal of ``v``,
and at most 1.71 LSB against that of ``d``, over every direction of up to 21
bits (run m2). A zero
direction gives the normal (0, 1).

Curve analysis
~~~~~~~~~~~~~~

Coordinates are moved to 8 fraction bits. A quadratic is raised to a cubic,
with the inner control points at two thirds towards the quadratic's control
point (a constant multiply by 21846/65536 for one third).

For a cubic, with ``a = P1-P0``, ``b = P2-P1`` and ``c = P3-P2`` in input
units, ``A = a-2b+c`` and ``B = b-a``, the inflection parameters are the roots
of ``k2 t^2 + k1 t + k0`` with ``k2 = A x B``, ``k1 = A x a`` and
``k0 = B x a``. The three coefficients are shifted right together until the
largest fits in 16 bits. With ``k2 = 0`` the single root is ``-k0/k1``.
Otherwise the discriminant gives ``r = isqrt(k1^2 - 4 k2 k0)`` and
``q = -(k1 + sign(k1) r)``, and the roots are ``q/(2 k2)`` and ``2 k0/q``. A
cusp is the case of a zero discriminant, where both roots coincide. Each root
is the exact floor of the quotient with 16 fraction bits. A root is used only
when it lies in [2^-8, 1-2^-8], and a second root within 2^-8 of the first is
dropped. The curve is split at the first root by de Casteljau's construction
with ``lerp(p, q, t) = p + rnd((q-p) t, 16)``, and the rest at
``u = floor((t2-t1)/(1-t1))``.

Tangent rule
~~~~~~~~~~~~

The start direction of a piece is ``P1-P0``. Where both of its components are
below 1/16 px in magnitude, ``P2-P0`` is taken, and then ``P3-P0``. The end
direction is ``P3-P2``, then ``P3-P1``, then ``P3-P0``. Each end normal is the
left normal of its piece's own direction just inside the piece, so at a cusp the
normals of the two pieces point to opposite sides, and the stroke shows the
cusp.

Fit loop test
~~~~~~~~~~~~~

For a sub-curve ``P0..P3`` with end normals ``N0`` and ``N3``:

1. The halves come from de Casteljau's construction at t = 1/2, each point
   rounded from the exact sum (``M = rnd(P0+3P1+3P2+P3, 3)`` and so on).
2. The midpoint normal ``NM`` is the unit normal of ``P3+P2-P1-P0``, else of
   ``P3-P0``, else ``N0``.
3. ``sin = N0 x N3`` and ``cos = N0 . N3``, rounded to 14 fraction bits.
4. Each side (sign +1 left, -1 right) has offset endpoints ``A0 = P0 +- h N0``
   and ``A3 = P3 +- h N3``.
5. Where ``|sin| < 1/16``, the control point is the midpoint of ``A0`` and
   ``A3``. Otherwise it is ``A0 + a u0``, with ``u0 = (N0.y, -N0.x)`` and
   ``a = -((P3-P0) . N3 +- h (1 - cos))/sin``, limited to +-8192 px. The
   reciprocal of ``|sin|`` comes from a 64-entry seed table and one Newton
   step.
6. The quadratic's midpoint is ``(A0 + 2C + A3)/4``, and the offset midpoint is
   ``M +- h NM``. The error is ``max(|ex|,|ey|) + min(|ex|,|ey|)/2``, which is
   never less than the Euclidean distance. A side passes when the error is at
   most the tolerance, and the sub-curve passes when both sides pass.

The threshold on the sine follows from the rounding of the endpoints. An error
of half an LSB (2^-9 px) across one end tangent moves the intersection by
2^-9/sin along the other, and the quadratic's midpoint by half of that. At
1/16 this is 1/64 px, a quarter of the workload's tolerance.

In the B stepping the midpoint normal of step 2 is replaced by ``N0`` when all of
the following hold, with ``d`` the direction that step 2 takes (the sum, else the
chord), ``n`` the bit length of ``max(|d.x|, |d.y|)`` and ``s`` the bit length of
``|sin|``:

1. ``|sin| < 256`` (1/64) and ``cos > 0``, both as rounded in step 3.
2. ``s + n`` is at most 15.
3. ``n`` is at most 6, or ``d`` points forward. Where ``N0.y >> 13`` is neither 0
   nor -1, ``d`` points forward when ``d.x < 0`` exactly when ``N0.y < 0``.
   Otherwise it points forward when ``d.y < 0`` exactly when ``N0.x > 0``.

A sub-curve without inflection whose end normals are that close to each other
has every normal within the sine of ``N0``. The computed normal carries the
rounding of the halves, which moves ``d`` by a few LSB across its direction. On
straight segments this was measured at up to 4.5 x 2^14 / 2^n in Q14, so below
the budget of rule 2 ``N0`` is the better estimate. An exactly straight segment
has a sine of 0 and keeps the end normals from curve analysis at every depth.
The middle of a loop runs backwards, so rule 3 leaves a loop its own normal
unless its direction is too short to tell. The replaced normal is used both for
the offset midpoint and as the end normal of the halves.

In the ECO 1 patch the rule takes 31 gates and 13 flops. Stage 11 registers the
bit length of ``d`` less one, saturated at 15, as a 4-bit code, and stages 12
and 13 carry it. Stage 14 forms the flag from the code, the sine magnitude, the
cosine (``1 - cos`` below 2^14), the signs of ``d`` and the top bits of ``N0``,
and registers it. The flag joins the select of the stage-15 register that
already makes the stage-16 multiplexer take ``N0`` for a zero direction, so no
data path gets longer.

Decide
~~~~~~

A sub-curve that passes, or that fails at depth 8, is accepted and its word is
emitted. A sub-curve that fails below depth 8 is split: the left half returns
to the issue stage with depth plus one, and the right half is pushed onto the
context's stack. After an accept, the context's top stack entry is popped and
issued next; with an empty stack the piece is complete.

Loop schedule
-------------

Each context owns one issue slot of the loop, which is exactly 28 stages long.
The slot counter runs from 0 to 27, and context ``c`` issues when it equals
``c``. Slots at or above ``CONTEXTS`` are never loaded, so with fewer than 28
contexts the loop completes at most ``CONTEXTS``/28 tests a cycle. A context
has at most one sub-curve in flight, and its decision is back at the issue
stage 28 cycles after it left.

At its issue slot a context takes exactly one of three sources: its own
returned sub-curve (the left half after a split, or the whole sub-curve after
a replay), the entry popped from its stack, or, when it is free, the next piece
from the piece queue. The stack therefore sees at most one access a cycle, a
push on a split or a pop on an accept, and piece loading never uses it. In the C
stepping a free context can also take a handed-off right half, ahead of the
piece queue (C stepping, Hand-off buffer).

A sub-curve that passes but whose word would find no room in the output FIFO,
counting the words already on their way to it, becomes a replay: it issues again
unchanged on its context's next turn. A replay is not a test, so the TESTS
counter and the throughput figure leave it out. Order within a context is kept.

Rates
-----

The loop completes one test a cycle while every slot holds work. A piece cut
into k quads takes 2k-1 tests. Curve analysis delivers a cubic's pieces within
16 cycles and a quadratic's within 8, so the loop stays busy while the pieces
average more than 16 tests a cubic and 8 a quadratic. A stream of straight
ticks costs one test a piece and is bound by curve analysis at one tick every
8 cycles (quadratics) or 16 cycles (cubics).

Workload
--------

The throughput figure comes from strokes of gauge artwork: 36 gauges, each
drawn face first and then its pointer, with radii of 100 to 400 px, half-widths
of 1 to 6 px and a tolerance of 1/16 px. Its words are the case ``workload``
of the testbench (902 words), offered in every cycle from idle, with a
rasterizer that frees one word a cycle. The reference model gives the tests of
each element.

=====================================  ======  ======  ==============
Element                                Curves  Tests   Tests a curve
=====================================  ======  ======  ==============
dial track, three cubic arcs              108   4,342            40.2
zone arcs                                  55   2,003            36.4
bezel rings, two of four cubics           288  12,184            42.3
needle outline, two quadratics, cubic     108     756             7.0
hub circle                                144   1,008             7.0
total                                     703  20,293            28.9
=====================================  ======  ======  ==============

The 631 cubics average 31.4 tests and the 72 quadratics 7.0, so curve analysis
needs about 0.53 of its cycles for each test and does not limit the loop. The
order matters: with every face first and every pointer last, the short needle
pieces at the end leave the loop waiting for curve analysis, and the model's
schedule estimate falls from 0.960 to 0.926 tests a cycle at 28 contexts.

A throughput ratio of ``tests_per_cycle * 28 / min(contexts, 28)`` of at least
0.95 is required on this workload, from every slot of the loop at which the
stream can start. With fewer than 28 contexts the schedule depends on that
slot. The testbench's workload run starts the stream once in each group of
slots that give the same run and reports the lowest figure, and ``make
c-workload-sweep`` starts it in all 28 slots. With 24 contexts the testbench measures
0.8325 tests a cycle, a ratio of 0.971.

Clocks and resets
-----------------

``clk`` (7.14 ns) drives every core register and the clock pins of the 16
macros. ``ring_clk`` (50 ns) drives the ring node's own half. The two clocks
are asynchronous. Two crossings join them, both qualified by a synchronized
handshake: the control word from the ring to the core, and the snapshot of the
status and counters from the core to the ring. The crossings work at any ratio
of the two clocks. Figures given in time, and the snapshot's arrival edge, hold
at 140 MHz and 20 MHz.

Both edges of each reset are synchronized to the clock of the logic it clears,
so a reset never changes a register between clock edges while logic that reads
it keeps running. Each reset is synchronized in its own domain, where it clears
that domain, and in the other domain, where it clears that domain's half of the
crossings. In ``scan_mode`` the synchronizers pass the reset ports straight
through.

A reset must be held low for at least 4 cycles of ``ring_clk`` and 8 cycles of
``clk`` (200 ns at the functional clocks), with both clocks running. This covers
two synchronizer stages and one sampling uncertainty in the slower domain, and
the two-cycle synchronizer and the deepest reset fan-out in the core. The effect
of each reset alone is given in the interface document (Stroker interface,
Resets).

Loop stages
-----------

The carried record holds the depth, both end normals and the sub-curve
(228 bits) with the valid bit. The context's tag, stack count, tolerance and
half-width are read from the context table at stage 14, and the midpoint normal
joins at stage 16. The context number comes from the slot counter and is not
carried. A 28-bit register that rotates with the slot counter mirrors each
context's busy flag for the issue stage. The table gives each stage's work, the
carried bits and the stage's own registers, as counted in the RTL.

=====  ==========================================================  =======  =====
Stage  Work                                                        Carried  Own
=====  ==========================================================  =======  =====
0      issue select, busy mirror                                   229      --
1-9    carry only                                                  229      0
10     midpoint direction, else the chord, else N0                 229      87
11     magnitude, leading one, scale to 15 bits; chord . N3        229      55
12     sum of squares; the three products of sine and cosine       229      185
13     square-root seed and its square; sine, 1 - cos              229      158
14     x times the squared seed; magnitude of the sine,            270      136
       reciprocal seed, straight flag; context record read
15     Newton step; sine times its seed; h(1 - cos)                270      123
16     midpoint normal; reciprocal of the sine; g + k and g - k    302      65
17     ``a`` of both sides; h N0, h N3, h NM                       286      155
18     computed control points, offset endpoints, chord            286      345
       midpoints, endpoint output coordinates
19     control-point select (``ctl_sel``), error base              286      306
20     midpoint errors, control-point output coordinates           286      272
21     pass; decide inputs (output room, depth limit, stack)       266      225
22     decide                                                      --       480
23     halves, stack request, output word, piece completion        --       673
24-27  stack read and capture, pop select, return to issue         --       918
=====  ==========================================================  =======  =====

Every product completes in one stage from registered operands. Work is placed
as late as the loop allows, so that intermediate values ride as few stages as
possible, and stages 1 to 9 only carry the record. The seed table also stores
the square of the seed, and the Newton terms, which always lie within about 510
LSB of one, are formed from a 10-bit difference. The sine and cosine come from
the three products of the complex product of the conjugate of N0 and N3.
Endpoints and control points carry a constant offset of half an output LSB,
which takes the place of the output rounding adders. The decide stage only
combines bits that stage 21 has registered, so that it keeps its slack reserve
for the near-parallel test of the first ECO. The C stepping's hand-off room is
the one exception. It is formed at decide from the hand-off buffer's count and
the hand-off decision of the cycle before, both registers (C stepping,
Hand-off buffer).

Size
----

The requirements plan about 31,000 standard cells, and the architecture's
recount about 47,000. The first synthesis of the whole RTL, at 7.14 ns with
registers kept, counted the following.

=================  =========  =========  ==========
Unit               28 ctx     24 ctx     Flops (28)
=================  =========  =========  ==========
seg_intake               625        626         331
curve_analysis        34,015     34,008       6,204
context_table          4,689      4,306       1,400
fit_loop              61,664     61,816      12,335
subdiv_stack             352        352         229
out_link                 810        812         456
ring_node                466        468         267
top level                113        115           8
total                102,734    102,503      21,230
=================  =========  =========  ==========

``CONTEXTS`` moves the count by only 231 cells over its range, since the loop's
registers belong to its 28 stages and not to its contexts. It is set to 24, the
value nearest the planned size. With 24 contexts the loop completes at most
24/28 tests a cycle.

That count was above the sign-off ceiling of 93,000 logic cells. Curve
analysis and the loop were then reworked with every result unchanged (run s3).

=================  =========  =========
Unit               Cells      Flops
=================  =========  =========
seg_intake               623        331
curve_analysis        28,985      4,721
context_table          4,342      1,208
fit_loop              53,788      9,834
subdiv_stack             357        229
out_link                 812        456
ring_node                468        267
top level                 48          8
total                 89,423     17,054
=================  =========  =========

The planned size is corrected to this count, about 86,600 logic cells and
2,800 buffers, with 1.530 mm2 of cells (1.777 mm2 with scan flops). The loop's
27 products, which the kit builds without a full-adder cell, and its 8,000
carried bits make up most of it.

RTL freeze
----------

The RTL was frozen at commit 34977c7, after the first full pass through
routing and sign-off. Its last change resets the core's copy of RUN to 0, so
that the intake stays held after a core reset until the control word arrives
again. A later change to the RTL needs a reason from a report, a review or a
failing test, given in its commit.

Floorplan
---------

The outline was derived at RTL freeze from the scan netlist, which is the
frozen RTL's netlist after every flop is swapped for its scan twin. Its cells
take 1,779,789 um2 and the 16 macros 1,527,922 um2, together 3,307,711 um2. At
46% starting utilization the core needs 7.191 mm2, and at 1.3 to 1 that is
3,057.4 by 2,351.8 um, rounded to 6,370 sites of 0.48 um by 622 rows of
3.78 um. The core measures 46.0% and 1.300 to 1 (``make utilization``). A
margin of 32 sites and 4 rows on each side carries the pins.

============================  ===============================
Item                          Value
============================  ===============================
``die_area_um2``              7,354,525
die                           3,088.32 x 2,381.40 um
core                          3,057.60 x 2,351.16 um
starting utilization          46.0%
============================  ===============================

Data flows from west to east, and the macros follow it.

================  ============================================================
Region            Contents
================  ============================================================
west              an 80 um strip of rows for the intake port registers, then the
                  five intake macros in a column at mid-height, curve analysis
                  above and below them
centre            the four stack macros in a column in the south half, its top
                  40 um below the die centre, with the loop placed around them
east              the seven output macros in a column 300 um north of
                  mid-height, then a strip of rows for the output link's port
                  registers
south edge        ring and scan pins, the ring node in a strip of rows 150 um
                  tall above the ring pins
north edge        ``clk`` and ``rst_n`` at the centre
================  ============================================================

Each macro has its pins on its bottom edge. The intake and output macros
alternate between MX and R0, so that pairs face each other across a shared
channel of 60 um, and a single pin edge faces a channel of 40 um. The four
stack macros are read or written as one word in every cycle, so each faces a
channel of its own. The channels carry soft placement blockages. The columns
stand about 360 um apart, and the stack column is offset in height from both
others, so that the loop's north-south wires pass each gap over a short
stretch. The cells fill about 38% of the rows beside the macros and are placed
at a target density of 0.45.

Signals route on Metal2 to Metal5. The grid has Metal1 rails, Metal5 straps
east to west over the rows and across the macros' Metal4 supply pins, 2 um wide
and 30.24 um apart for each net, and TopMetal1 straps north to south, 2.2 um
wide and 75.6 um apart, which are the block's supply pins.

Clock structure
---------------

``clk`` enters at the centre of the north edge. A trunk of ``sg13g2_buf_16``
buffers takes it 1,190 um down to the die centre, and an H-tree of the same
buffers takes it east and west and then north and south to four taps, one for
each quadrant. The H is the widest that keeps its buffers 20 um clear of the
macros, from a quarter of the die each way (712 um across and 595 um up and
down in run r5). The trunk and the H-tree are routed at double width and
spacing on Metal4 and Metal5, upright legs on Metal4 and the rest on Metal5,
since Metal5 runs east to west. Every register, clock gate and macro clock pin
that ``clk`` reaches directly hangs on the tap of its quadrant, and the tree
builder works below the taps, through the clock gates, with leaves of at most
eight sinks.

A clock gate whose registers number more than 64 or spread wider than 300 um
is split into copies, each placed at the middle of its own group of registers.
A gate of a wide bank would otherwise stand far up the tree with a deep subtree
behind it, and the builder would delay every other branch to match. The copies
share the gate's enable and test enable, so the logic is unchanged.

The builder hangs some gate copies on a leaf buffer and puts a root buffer
below them, so their registers end later than the rest. On the routed design,
the timing ECO stage moves the clock pin of the gate whose registers end latest
from its buffer's output to that buffer's input, one gate at a time, while any
register ends more than 0.55 ns after the earliest macro clock pin. Arrivals
are read on the global routes, and a move is undone unless its registers end
earlier with no other register later than before and the net above drives
fewer than eight pins, the kit's fanout limit. The trunk, the H-tree and
the ECO stages' tree are left as they are. For the C stepping and the D
derivative the stage then delays the earliest macro's clock pins, each with a
buffer 6 um in front of the pin, a macro at a time, while the latest gated
register still ends more than the budget after the earliest macro clock pin.
The budget is 0.50 ns for C, whose ungated registers at the decide island end
about 0.07 ns after the latest gated ones, and 0.55 ns for D. The timing repair
that follows mends hold at the delayed macros' inputs.

``ring_clk`` enters on the south edge, and the tree builder gives it a tree of
its own. The insertion and skew of ``clk`` are measured by ``make
clock-report`` over every register and macro clock pin at the slow corner. The
clock gates' own clock pins stand a gate and a subtree ahead of their
registers, so they are reported apart from the skew.

Steppings
---------

The A stepping ships without the two ECOs. Its decide stage and control-point
select keep 1.0 ns of setup slack, the status bit 7 and the control bit 7 are
reserved and read 0, and the rounded output coordinates of both sides' offset
start points are registered at stage 18, where the first ECO's line takes its
control point.

The B stepping adds both ECOs, as the reference model's B stepping defines
them:

1. A sub-curve whose sine (Q14) is below 256, that is 1/64, is split instead
   of accepted. At the depth limit it is emitted as a line, with the control
   point equal to the offset start point of its side. The tolerance test of
   such a sub-curve still uses the chord midpoint as its control point, and
   only the emitted word carries the start point.
2. A sticky depth-overflow flag in the ``clk`` domain is set when a
   sub-curve is accepted at the depth limit while out of tolerance by that
   test. It travels in the status snapshot (STATUS bit 7) and is cleared by
   CONTROL bit 7 through the existing handshake.

Because the line's tolerance test uses the chord midpoint, and a near-parallel
sub-curve keeps ``N0`` as its midpoint normal where the Fit loop test says so, a
straight segment that the first ECO splits to the depth limit does not set the
flag. The cost is stated here: in the B stepping an exactly straight segment
takes 511 tests and leaves as 256 lines, and the workload grows from 20,293 to
56,581 tests.

The model's sweep (``python3 -m stroker_model.sweep``) runs exactly collinear
segments at a tolerance of 1/16 px: quadratics with the control point at the
middle, cubics with evenly spaced inner points, and cubics with inner points at
1/4 and 1/2, at 1/8 and 3/4, and at 0 and 1/2. With angles of 0 to 90 degrees in
steps of 1/4 degree, 49 lengths of 1 to 400 px and half-widths of 1 to 6 px,
none of its 458,777 cases sets the flag, and the largest test error is
0.0068 px. With the computed midpoint normal throughout, 202,777 of them set it,
with test errors up to 7.5 px where the normals are more than 10 degrees off.

The reference model's B stepping and the ECO 1 patch carry this rule, and the
B testbench's flag run checks the sweep's worst cases and the straight ticks
against it.

The split also costs throughput. A straight piece's 511 tests depend on one
another, so they run one a loop round in the piece's own context and hold it
for about 14,300 cycles. The 36 needles of the workload have two straight
pieces each. A path holds its 5-bit tag until its last word has been written
into the output buffer (Stroker interface, Order and path completion), so curve
analysis cannot start the 32nd path after a needle until that needle is done,
and the loop's other slots run empty meanwhile. On the B workload a simulation
of the B RTL measured 0.5317 tests a cycle, a ratio of 0.620 against the 0.95
that the throughput target asks for, and the model's schedule gives the same
figure. With unlimited tags the schedule gives 0.883, because the last needles
still run alone at the end. Neither cause can be removed by an ECO: the tag
width is part of the output word, and the split of every near-parallel
sub-curve is the first ECO itself. The target therefore stays open for the B
stepping.

C stepping
----------

The C stepping is a full-layer respin that keeps the B stepping's function and
spreads a piece's dependent tests over free contexts, so that the loop's slots
stay busy on the B workload. Its arithmetic, its word set for every path, its
ports, ring registers, resets and reset behaviour are those of the B stepping.
Only the grouping of a piece's words into runs and their order between contexts
change.

Hand-off buffer
~~~~~~~~~~~~~~~

A three-entry hand-off buffer sits beside the decide stage. When a sub-curve is
split and the buffer has room, its right half goes into the buffer instead of
onto the context's stack, together with its depth, its end normals and the
path's half-width, tolerance and tag. The context's stack count is then left
unchanged and the stack port is not used. Otherwise the right half is pushed
as in A and B. The room is judged at decide from registers alone: the entries
held plus a hand-off decided in the cycle before, which is written one cycle
later. An entry taken at the issue stage in the same cycle is not counted, so
the test can refuse a hand-off for one cycle but never overfill the buffer.

At its issue slot a free context takes the oldest hand-off entry ahead of the
piece queue. The entry loads the context record as a new piece does, with a
stack count of 0, and issues at the entry's depth. A context that is not free
never takes an entry, so a context's own returned and popped sub-curves keep
their order.

Each hand-off opens a run, and a run ends where a piece ends in A and B: at an
accept that finds the context's stack empty. The path tag's counter counts open
runs instead of open pieces. It is raised by each piece that enters the queue
and by each hand-off, and lowered by each run that ends. A hand-off and a run
end both come from the decide stage and never fall in one cycle, so a counter
can rise by two (a piece and a hand-off under one tag) or fall by one in a
cycle. The counter is six bits wide. At most 24 runs in contexts, 3 in the
buffer and 8 in the piece queue can be open at once, 35 in all.

Every sub-curve carries a tail bit, which marks the sub-curves on the right
edge of their piece. A new piece has it set, a left half clears it, and a right
half keeps its parent's, whether it is pushed or handed off. The bit rides in
the carried record, the return path, a spare bit of the stack entry and the
hand-off entry. An emitted word carries the piece end flag when its sub-curve
has the tail bit, so the flag is set on the piece's last word along the curve,
as in A and B, whichever context emits it. A run that ends without the tail bit
ends without a flag.

The buffer is cleared by a core reset. STATUS bit 0 (idle) also needs the
buffer empty. A hand-off is a split, so it counts as a test, and a replay never
hands off.

Runs seen at the output
~~~~~~~~~~~~~~~~~~~~~~~

The first run of a piece holds its words from the start of the piece, and a
handed-off run the words of its handed-off sub-curve. Each leaves out the parts
that it hands off in turn, and its words leave in order along the curve. The
runs of a piece together carry each of the piece's words exactly once, and
every word equals the B stepping's word in its quadratics, its tag and its
piece end flag. The context field names the context that emitted it. The path
end flag is set on the word that ends the last open run of a closed path, which
can be a word without piece end. Which right halves are handed off depends on
the buffer's occupancy, and so on the traffic and the credits. The interface
document gives what the rasterizer must allow for (Stroker interface, Order and
path completion).

Options weighed
~~~~~~~~~~~~~~~

Two ways of spreading a piece's dependent tests were scheduled on the B
workload by the reference model (``PYTHONPATH=model python3 -m
stroker_model.stepping_c``, run m1), with 24 contexts and no output
back-pressure. The schedule reproduces the B stepping's measured 0.620 with the
stack alone. Cycles are the last decision's cycle less the first issue's, and
empty issues are counted up to the last decision.

==================================  ======  =========  =====  ==============
Option                              Tests   Cycles     Ratio  Empty issues
==================================  ======  =========  =====  ==============
stack only (B stepping)             56,581  106,388    0.620  34,608
hand-off buffer, 1 entry            56,581   70,679    0.934   4,003
hand-off buffer, 2 entries          56,581   67,019    0.985     863
hand-off buffer, 4 entries          56,581   66,415    0.994     347
hand-off of near-parallel only, 2   56,581   66,930    0.986     787
cut in curve analysis, 8 parts      56,231  102,469    0.640  31,599
cut in curve analysis, 32 parts     55,031  102,296    0.628  32,650
==================================  ======  =========  =====  ==============

The cut in curve analysis splits a piece whose end normals are near-parallel
into equal parts at its start, each part a piece at the matching depth. It
leaves the loop and the output order of A and B unchanged, but it catches only
50 of the workload's 72 straight needle sides: the other 22 have a sine of
about 1/49 at the piece level, fail the tolerance at depth 0 and only then turn
near-parallel, so they still run 511 tests in one context. Reproducing the
loop's first split in curve analysis would need the loop's fit test there. To
give the B stepping's words, curve analysis would also need the loop's
midpoint normal, because the rule of the Fit loop test keeps N0 only for
directions of up to 15 bits. Its estimate is about 5,000 cells: the sine and
cosine of the piece's end normals (three 16-bit products), five levels of
halving with a 1,140-bit stack of parts, and the midpoint normal.

The hand-off buffer touches the loop at stage 0 (a fourth issue source),
stages 15 to 22 (the half-width carried from stage 16 and the tolerance from
stage 20 to decide), stage 22 (the room test beside the split) and stage 23
(the buffer write), and the context table's tag counters. It adds about 960
flops (three 266-bit entries with the tail bit, 112 carried bits, the tail bit
in 28 stage registers, and the buffer's state). With two entries the all-cubic
arc stream rises from 0.745 to 0.970 in the same schedule, because an arc's
deep right halves no longer wait on its own context. Handing off only the
splits of near-parallel sub-curves reaches the same ratio on the workload but
leaves the arcs at 0.745, so every split is handed off.

The schedule starts the workload at one slot of the loop. In the RTL the ratio
also depends on the slot at which the stream starts, because slots 24 to 27
are never loaded, and the buffer's occupancy, and with it the right halves
that find room, follows the start. Over the 28 start slots the testbench's
workload run measures 0.938 to 0.984 with two entries and 0.973 to 0.993 with
three (run c7). The C stepping therefore takes three entries, about 270 flops
more than two. One entry misses 0.95 on the schedule already.

Decide reserve
~~~~~~~~~~~~~~

The room test adds one AND term, from registers, to the split select. The C
stepping keeps at least 0.5 ns of setup slack at the decide stage and the
control-point select at the slow corner, for ECOs of its own, and spare islands
as the A stepping does.

Size and results
~~~~~~~~~~~~~~~~

The C stepping is synthesized from its own RTL and laid out from the floorplan
up on the A stepping's die, with A's macros, pins, grid and clock structure.
The release 1.3 run (run r13) gave these figures with three hand-off entries.

=====================================  ==============  ===============
Figure                                 A (run r10)     C (run r13)
=====================================  ==============  ===============
cells after synthesis                  89,591          91,909
logic cells (sign-off count)           86,978          89,181
starting utilization                   46.0%           47.04%
decide and control-point slack, slow   2.516 ns        2.901 ns
clock insertion, skew, slow            2.521, 0.525    2.471, 0.439 ns
throughput ratio, workload             0.971           0.973, lowest
                                                       start slot
power at the workload, typical         210.5 mW        212.8 mW
=====================================  ==============  ===============

Against the B stepping's synthesis the buffer adds 1,995 cells. Most of them
are in ``fit_loop``, which grows from 53,788 to 56,443 cells and from 9,834 to
10,822 flops over the count of the RTL freeze. The worst decide-stage register
is ``decide_stack_address``, with 2.901 ns of setup slack against the 0.5 ns
kept for the C stepping's own ECOs. The C stepping's die and floorplan are the
A stepping's, so its starting utilization rises to 47.04%, inside the
floorplan check's limits of 44% to 48%. Every macro's clock pins are delayed
by a buffer in C (Clock structure).

D derivative
------------

The D derivative carries the C stepping's RTL, constraints and testbench
unchanged into a smaller outline. Its ports, pin edges and pin order, clocks,
modes and timing targets are those of the C stepping. Only the die, the
positions of the macros and pins, and the placement density change. Its
sign-off limits are the A stepping's, with a die area of at most
5,760,000 um2. The size setting of 62,000 cells is A's, and the sign-off size
check allows 1.5 times it, 93,000 logic cells, against C's 89,181.

Outline
~~~~~~~

The outline is derived from the C stepping's scan netlist as the Floorplan
section derives A's. Its cells take 1,834,571 um2 and the macros 1,527,922 um2
(run r11), together 3,362,493 um2. At 60% starting utilization the core needs
5.604 mm2, which at 1.3 to 1 is 2,699.1 by 2,076.3 um. Rounded to 5,624 sites
by 549 rows, the core is 60.0% full at 1.301 to 1. The margin of 32 sites and
4 rows for the pins is kept. The utilization check holds D to 58% to 62%, and
the floorplan check to a ceiling of 66% on the placed design. The outline stays
as derived for the three-entry netlist, whose cells take 1,853,571 um2 (run
r13), so D starts at 60.36%. Derived again from that netlist, the outline would
round to 5,641 sites by 551 rows and break the die area limit.

============================  ==========================  =======================
Item                          D                           A and C
============================  ==========================  =======================
core                          2,699.52 x 2,075.22 um      3,057.60 x 2,351.16 um
die                           2,730.24 x 2,105.46 um      3,088.32 x 2,381.40 um
``die_area_um2``              5,748,411                   7,354,525
starting utilization          60.36%                      46.0% (A), 47.04% (C)
============================  ==========================  =======================

Macro plan
~~~~~~~~~~

The three columns of the A floorplan take 703 + 784 + 703 = 2,190 um of width.
In a core 2,700 um wide, with the 90 um intake strip and the 70 um output
strip, that would leave two gaps of about 170 um, and a gap of 214 um beside
the stack column overflowed by 6,332 tracks in run g3. The D plan keeps each
column whole, with A's macro order, flips and channels, and puts the stack and
output columns one above the other on the east side, so that no two columns
stand side by side. The fit loop then has the whole centre of the core, with
the stack channels and the output channels opening on its east side.

============  =============  ======================  =====================  ================================
Column        Macros         x (core, um)            y (core, um)           Pins face
============  =============  ======================  =====================  ================================
intake        5 two-port     90.24 to 793.07         601.02 to 1,477.98     channels, MX and R0 in turn
stack         4 single-port  1,874.88 to 2,659.36    0 to 725.76            a channel below each macro
output        7 two-port     1,926.24 to 2,629.07    850.50 to 2,075.22     channels, MX and R0 in turn
============  =============  ======================  =====================  ================================

The intake column stands behind the 90 um strip of the west edge at
mid-height, as in A, with curve analysis above and below it. The output
column stands in front of the 70 um strip of the east edge with its top at the
north edge of the core. The stack column stands on the south edge, 40 um from
the east edge. Two regions are kept free of cells by placement blockages,
because their rows lead nowhere: the 35 um corridor between the stack column
and the east edge, which carries the address and control nets that all four
stack macros share, and the 125 um pocket between the stack column's top and
the output column's foot, which both macros face with their backs. Cells
placed there in the trials routed out through the pocket's mouth and the die
margin, and overflowed both (run g4).

==================  ============================================================
Region              Contents
==================  ============================================================
west                intake port registers in the strip, the intake column,
                    curve analysis above and below it, the context table
south-west          the ring node in a strip 40 rows tall at 20% to 35% of the
                    core's width, above the ring pins
centre              the fit loop, from the intake column to the stack and output
                    channels
east                the output column over the stack column, the output link's
                    port registers in the strip
==================  ============================================================

Channels
~~~~~~~~

A channel of 60.48 um (16 rows) lies between two pin edges that face each
other, and in front of each stack macro, and one of 41.58 um (11 rows) in
front of the last macro of the intake and output columns. Each carries a soft
placement blockage, so that only the capture registers at the read pins and
repair buffers stand in it. Its nets leave by its open ends on the horizontal
layers, since the macros block Metal1 to Metal4 above and below it. The
router's adjusted supply across a 60.48 um channel is 72 tracks on Metal3 (144
at 0.42 um, half kept) and 106 on Metal5 (144 less the straps, 85% kept), 178
in all, and 122 across a 41.58 um channel.

===================  ========  ==================================  ===============
Channel              Macros    Nets that leave it                  Supply (tracks)
===================  ========  ==================================  ===============
intake, shared (2)   2 and 2   2 x 64 data, 16 address, 6 control  178
intake, single (1)   1         64 data, 16 address, 6 control      122
stack (4)            1 each    128 data, 8 address, 4 control      178
output, shared (3)   2 and 2   2 x 64 data, 16 address, 6 control  178
output, single (1)   1         32 data, 16 address, 6 control      122
===================  ========  ==================================  ===============

Each macro also has 206 (single-port) or 254 (two-port) pins tied by cells
in its own channel: bit masks, BIST inputs and the delay selects. The busiest
channel carries 150 nets against 178 tracks. The stack channels and the write
side of the output channels are reached from the west, where the fit loop
stands. The output channels' read data leaves east to the port registers.

Spare islands
~~~~~~~~~~~~~

The spare islands are those of the A and C steppings: 32 gates and 8 scan
flops at the centroid of the decide stage, clocked from ``clk``, and 32 gates
and 4 scan flops at the centroid of the ring node, clocked from ``ring_clk``
and kept in the ring node's region.

Placement density
~~~~~~~~~~~~~~~~~

The placed design's rows hold 3.93 mm2, less 0.46 mm2 of channels and
0.13 mm2 of empty regions, so 3.34 mm2 is open to cells. The placed and
repaired cells take 1.93 mm2 of it, 57.8% (run g4, ``make layout-figures``),
against about 38% in A. The placer's target density is 0.62, which spreads the
cells over the open rows without packing any band past what Metal2 can carry.
A target of 0.58 gave more overflow in the trials, not less (run g4).

Power grid
~~~~~~~~~~

The grid keeps the A stepping's layers, widths and pitches: Metal1 rails,
Metal5 straps 2 um wide and 30.24 um apart for each net, and TopMetal1 straps
2.2 um wide and 75.6 um apart. The Metal5 pitch follows the macros' supply
pins, not the die, so it stays. The C stepping's 207 mW on the workload now
falls on 5.60 mm2 of core instead of 7.19, so the current a unit area rises by
28%. The C stepping's drop was 0.13%, so D's is expected near 0.17%, fed at
the top's TopMetal2 crossings 100 um apart as before, well under the 3% limit.

Pin positions
~~~~~~~~~~~~~

D has a pin order file of its own, with the edges, layers, order and pitches
of the C stepping. Each intake group of 32 bits faces the channel of its macro,
as in A, which moves the whole west group 136.08 um south. The output groups
move 11.34 um south with their column. The ring pins move to 731.04 um on the
south edge, below the ring node's strip. The scan pins stay at 1,697.76 um,
west of the stack column. ``clk`` and ``rst_n`` stay at the centre of the north
edge, at 1,365.12 and 1,364.16 um. The timing ECO stage keeps every logic
load of an input port behind the port's buffer, since the tree stage's repair
can join one to the port's net.

Clock structure
~~~~~~~~~~~~~~~

The clock structure is the A stepping's. The trunk from the north pin to the
die centre is 1,053 um long, against 1,190 um in A, and takes one buffer ahead
of the centre. The widest H whose buffers stand 20 um clear of the macros is
533 um across and 466 um up and down. Its west taps at x 833 um (die
coordinates) stand 24 um east of the intake column. Its east taps at x
1,898 um stand in front of the output column and over the stack column's west
end, and the south-east tap falls in the mouth of stack macro 3's channel,
between macros 2 and 3, where it routed without a violation (runs v1 and
v2). An H set
at 495 by 526 um, with every tap outside the macros' rows and channels, was
also built: its skew on the router's extraction was 0.548 ns against 0.477 ns,
so the widest H is kept. The macro clock pins reach their tap through no clock
gate, so they arrive about 0.35 ns before the registers, and the skew is
measured from the earliest of them. The late-branch step of the timing ECO
stage holds the latest registers to 0.55 ns after that pin, delaying the
earliest macros' clock pins where moving gates no longer helps.

Longest routes
~~~~~~~~~~~~~~

The decide stage's registers centre at about (1,747, 1,094) um in die
coordinates (run v2), west of the output column's foot. Its output words run
about 1,000 um north to the top output macro's channel and its pushes about
1,000 um south to the lowest stack channel, through the macros' west mouths.
Buffered on Metal4 and Metal5, 1 mm costs about 0.4 ns at the slow corner,
well inside the period after the SRAM's setup. Every SRAM read still lands in
a register at the pin.

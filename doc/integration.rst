Stroker integration notes
=========================

The stroker is hardened as one flat block of 3,088.32 by 2,381.40 um in IHP
SG13G2. It uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid, and leaves TopMetal2 to the top level over its whole area. Its ports are
described in the interface document (Stroker interface, Ports). This page gives
what the top level needs to place, feed, clock and time it.

Pins
----

Every pin lies on the die edge that the data flow gives it, at the position
that the pin order file (``flow/pin_order.tcl``) gives. The floorplan places
the pins from that file, the floorplan check holds the placed pins to it, and
the abstract of either stepping repeats it, since the A and B steppings keep
the same pins. Each bus takes one position a bit, from its lowest bit up, on a
fixed pitch. Horizontal edges carry pins on Metal2, vertical edges on Metal3.
Positions are in um from the die's south-west corner, along the edge.

=========  ====================================  =========  ======================
Edge       Pins                                  Layer      Positions (um)
=========  ====================================  =========  ======================
west       ``seg_data[159:0]``, in five          Metal3     874.86 to 1,590.54,
           groups of 32 beside the intake                   0.84 pitch in a group
           macros' pin channels
west       ``seg_valid``, ``seg_ready``          Metal3     1,628.34, 1,629.18
east       ``out_data[207:0]``, in groups of     Metal3     973.98 to 2,068.92
           64, 64, 64 and 16 beside the
           output macros' pin channels
east       ``out_valid``, ``out_link_up``,       Metal3     2,099.58 to 2,101.26
           ``out_credit``
south      ring pins                             Metal2     951.84 to 1,006.56
south      ``scan_mode``, ``scan_en``,           Metal2     1,697.76 to 1,722.24,
           ``scan_in[7:0]``, ``scan_out[7:0]``              1.44 pitch
north      ``rst_n``, ``clk``                    Metal2     1,543.20, 1,544.16
=========  ====================================  =========  ======================

The intake pins span the height of the intake macro column and the output pins
that of the output macro column, so the front end should abut the west edge
and the rasterizer's channel should meet the east edge at those heights. Every
input and output has a buffer next to its pin. Every functional port apart
from the clocks and resets is registered behind that buffer, and each
``scan_out`` bit comes from the last flop of its chain through an AND gate
with ``scan_en``.

Clocks
------

The intake and output budgets count from the block's mean clock arrival, so
the top's tree must reach the ``clk`` pin earlier than the path front end's and
the rasterizer's interface registers by the block's insertion (Clock insertion,
below). ``ring_clk`` comes from the ring's
previous node and is asynchronous to ``clk``. In scan shift both clock pins
take the shift clock in phase.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south,
2.2 um wide and 75.6 um apart for each net, VDD and VSS alternating. The top
level feeds them from TopMetal2 straps that run east to west across the block.
Each net's TopMetal2 straps are 100 um apart, VDD at 25 um above the block's
bottom edge and every 100 um after that, and VSS half a pitch above each VDD
strap. The block connects to the top only at those crossings. The sign-off
drop analysis feeds each net at exactly these crossings
(``signoff/power_sources.toml``, written by ``scripts/power_sources.py``).

The static drop inside the block is held to 3% of the supply on each rail at
the workload's power. The drop in the top's own grid down to the crossings
comes on top of it, so the top must budget its share of the chip's limit
accordingly.

Antenna and keep-outs
---------------------

The abstract gives the gate area of every input pin and the diffusion area of
every output pin, so the top's antenna check counts the block's side of each
net. The abstract blocks Metal1 to Metal5 over the whole die and TopMetal1
except between its supply straps, so the top may route on TopMetal2 anywhere
over the block.

Fill and density
----------------

The block carries no metal or active fill. Its rows are closed with the kit's
filler cells, and the kit's main and extra DRC rules pass on the GDS of each
released stepping, A, B and C, without fill (runs r11 and d3), but the density
rules were not run on it. The top must fill
Activ, GatPoly, Metal1 to Metal5 and TopMetal1 over the whole block, outside the
cells and the macros, and check density on the chip. Inside the block, the
macros' area (1.53 mm2, 21% of the die) has no fill of its own, and the
channels and the port strips are the largest areas of empty rows. TopMetal2
over the block is the top's own, so its density is met by the top's wires and
fill.

Hand-off views
--------------

Each stepping is handed to the top level as a set of views of its routed
layout. ``make handoff`` writes them for the A, B and C steppings and the D
derivative into ``build/handoff/A``, ``B``, ``C`` and ``D``. The parasitics
are taken from the sign-off run of each (``build/signoff/stroker``,
``stroker-b``, ``stroker-c`` and ``stroker-d``), and only from a run whose
inputs list its final DEF, so you must run the sign-off on a layout before its
views can be made.

==============================  ===============================================
File                            Contents
==============================  ===============================================
``stroker.gds``                 the layout, a copy of the final GDS
``stroker.lef``                 the abstract: pins, blockages, supply pins
``stroker.v``                   the final netlist
``stroker_CORNER.lib``          a timing model at each corner
``stroker_CORNER.spef``         the sign-off parasitics at each corner
``stroker_func.sdc``            the functional constraints as read
``stroker_shift.sdc``           the scan shift constraints as read
``stroker_pin_order.tcl``       the pin order that the floorplan placed
``check_views.log``             the check of the views against the layout
==============================  ===============================================

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``.

Every view is checked against the layout before ``make handoff`` ends. The
abstract's pins must equal the final DEF's, shape by shape, its size the die
and its blockages Metal1 to Metal5. At each corner the block is timed from its
database and parasitics, and the model is timed as a top times it, under the
same derates and an output load of 0.05 pF. Every input's setup and hold
requirement and every output's latest and earliest delay must then agree to
5 ps. On the A stepping of run r10, 782 arcs were compared at each corner. The
checks agreed to 0.1 ps and the output delays to 2.9 ps, which comes from the model's
interpolation between its load points. On the C stepping's layout of run r13,
with its parasitics, the same 782 arcs agreed to 0.1 ps and 3.0 ps, and on
D's to 0.1 ps and 2.9 ps (run r13).

Using the views
---------------

Abstract
~~~~~~~~

The abstract blocks Metal1 to Metal5 over the whole die. TopMetal1 carries only
the supply straps, which are the supply pins ``VDD`` and ``VSS``, so you may
route and fill on TopMetal1 between them, and use TopMetal2 anywhere over the
block.
Every input pin carries its gate area and every output pin its diffusion area,
so your antenna check counts the block's side of each net.

Timing models
~~~~~~~~~~~~~

Read each corner's model as that corner's library of the block, one corner a
session. The model holds the block's own clock tree, so its checks and delays
count from the ``clk`` and ``ring_clk`` pins.

- The setup and hold requirements of the inputs include the block's 5%
  derates. The clock-to-output delays and the clock tree delays do not: your
  timer applies your own 5% derates to them, as to any cell.
- The models hold no clock uncertainty. Add your own.
- The models were written without input drivers. Your own drivers apply.
- An output's delay is indexed by the total load of its net, which includes
  the pin's own capacitance in the model.
- ``rst_n`` and ``ring_rst_n`` reach only two-flop synchronizers. The block
  bounds them by ``set_max_delay 7.14 -ignore_clock_latency`` with no hold
  check, which the model turns into a plain setup check against each clock.
  Constrain both resets at the top in the same way and do not rely on those
  setup arcs.

Netlist, parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For flat timing of the top, read ``stroker.v`` with your netlist, and each
corner's ``stroker_CORNER.spef`` with ``read_spef -path`` for the block's
instance. The parasitics are the sign-off run's own, one extraction with the
kit's rules and capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast corner. ``stroker_func.sdc`` and ``stroker_shift.sdc`` give the block's
clocks, case analysis, exceptions and derates as the timer read them. Keep the
case analysis and the exceptions. Replace the drivers, loads and port delays,
which stand for the block's neighbours, by your own. The port delays name a
register of the block as their reference pin.

Clock insertion
---------------

The block's port budgets count from the mean clock arrival at its registers,
so your tree must reach the block's ``clk`` pin earlier than your own
interface registers by the block's insertion. Then the block's registers and
the registers of the path front end and the rasterizer see the same edge. The
insertion was measured by ``make handoff`` on the A stepping's layout of run r10
(final DEF sha256 ``27ff6f8d...``) from the clock pin, without a driver,
with the 5% derates and the sign-off parasitics. The mean leaves out the
macros and clock gates. The earliest and latest take every register and macro
clock pin.

=================  ============  ================  ==============
Corner             ``clk`` mean  ``clk`` earliest  ``clk`` latest
=================  ============  ================  ==============
slow_1p08V_125C    2.214 ns      1.753 ns          2.463 ns
typ_1p20V_25C      1.443 ns      1.141 ns          1.613 ns
fast_1p32V_m40C    1.001 ns      0.797 ns          1.128 ns
=================  ============  ================  ==============

The B stepping's views of run r10 give a mean within 1 ps of these (2.215,
1.444 and 1.002 ns) and a latest arrival of 2.464, 1.614 and 1.128 ns, since
its new flops join existing leaves.

The ring ports count from the mean arrival of ``ring_clk`` in the same way.
Its insertion is 0.789, 0.507 and 0.347 ns on average at the slow, typical and
fast corners.

A driver on ``clk`` adds to these figures. With the constraints'
``sg13g2_buf_4`` the sign-off run read a mean of 2.269 ns at the slow corner.
The models' clock tree arcs give the earliest and latest insertion without
derates (1.845 and 2.346 ns at the slow corner with a sharp edge) for a tree
builder that reads them.

B stepping at the ports
-----------------------

The B stepping has the A stepping's pins, clocks, timing budgets and power
feed. Its views differ only by the ECOs' cells. Three things change at the
ports.

- A sub-curve whose end normals are within 1/64 of parallel is split to the
  depth limit and leaves as lines, so an exactly straight segment leaves as
  256 output words (511 tests) where the A stepping sent one. A rasterizer
  sized for the A stepping's word rate must allow for this on straight
  outlines. On the gauge workload the words grow from 10,498 to 28,642 (the
  reference model's count, ``stroker_model.stats workload --stepping B``), and
  the tests from 20,293 to 56,581.
- The gauge workload takes 106,420 cycles of ``clk`` in the B stepping
  against 24,376 in the A stepping, and its words leave over 760.2 us against
  174.4 us at 140 MHz (Workload figures, below). Size the rasterizer for B's
  word count and time, not for A's.
- STATUS bit 7 reads the depth-overflow flag from the last snapshot.
- CONTROL bit 7 written as 1 clears the flag through the control handshake,
  and reads 0.

The interface document (Stroker interface, Registers) gives the flag's
behaviour at resets and where a set and a clear meet.

C stepping at the ports
-----------------------

The C stepping has the B stepping's function, pins, clocks, timing budgets,
registers and power feed, on the A stepping's die with the same macros, pin
positions and grid. It differs from B at the output port in one way. A
sub-curve's right half can be handed to another context, so a piece can arrive
as several runs, from different contexts and interleaved with other words
(Stroker interface, Order and path completion). Each word still equals the B
stepping's word, and piece end still marks the piece's last word along the
curve, but it is not always the piece's last word to arrive. Path end is
carried by the word that ends the last open run of the path, and every word of
the path arrives before it. A rasterizer for the C stepping must therefore take
each word on its own as an edge of its path, and must not join words by their
order of arrival or by their context. A rasterizer built this way also serves
the A and B steppings.

The C stepping sends B's words at A's rate. The gauge workload's 28,642 words
leave over 484.8 us from the slowest start, against 760.2 us in the B stepping
(Workload figures, below), so the rasterizer must take about 1.6 times B's
word rate on straight outlines.

Its clock tree was built by the A stepping's scripts on its own netlist, with
every macro's clock pins delayed by a buffer (Stroker specification, Clock
structure). The insertion, measured by ``make handoff`` in the same way as
above on the layout of run r13 (final DEF sha256 ``ee18f643...``), differs
from A's by at most 50 ps at the slow corner, 38 ps earlier on average.

=================  ============  ================  ==============
Corner             ``clk`` mean  ``clk`` earliest  ``clk`` latest
=================  ============  ================  ==============
slow_1p08V_125C    2.176 ns      1.786 ns          2.413 ns
typ_1p20V_25C      1.410 ns      1.149 ns          1.558 ns
fast_1p32V_m40C    0.973 ns      0.794 ns          1.079 ns
=================  ============  ================  ==============

``ring_clk`` has a mean insertion of 0.735, 0.473 and 0.324 ns at the slow,
typical and fast corners. Balance the top's tree to the C stepping's own
figures when it replaces A or B, since the port budgets count from the mean.

D derivative at the ports
-------------------------

The D derivative is the C stepping's function, clocks, timing budgets,
registers and pin order in a smaller block of 2,730.24 by 2,105.46 um
(5,748,411 um2), so everything said above of C at its ports holds for D. Its
pins keep their edges, layers, order and pitches, and move with its macro
columns (``flow/pin_order_d.tcl``, also written into the hand-off folder as
``stroker_pin_order.tcl``).

=========  ====================================  =========  ======================
Edge       Pins                                  Layer      Positions (um)
=========  ====================================  =========  ======================
west       ``seg_data[159:0]``, in five          Metal3     738.78 to 1,454.46,
           groups of 32 beside the intake                   0.84 pitch in a group
           macros' pin channels
west       ``seg_valid``, ``seg_ready``          Metal3     1,492.26, 1,493.10
east       ``out_data[207:0]``, in groups of     Metal3     962.64 to 2,057.58
           64, 64, 64 and 16 beside the
           output macros' pin channels
east       ``out_valid``, ``out_link_up``,       Metal3     2,088.24 to 2,089.92
           ``out_credit``
south      ring pins                             Metal2     731.04 to 785.76
south      ``scan_mode``, ``scan_en``,           Metal2     1,697.76 to 1,722.24,
           ``scan_in[7:0]``, ``scan_out[7:0]``              1.44 pitch
north      ``rst_n``, ``clk``                    Metal2     1,364.16, 1,365.12
=========  ====================================  =========  ======================

The abstract blocks Metal1 to Metal5 over the whole die and TopMetal1 except
between its supply straps, as for A, B and C. The supply straps keep their
width and pitch, and the top feeds them in the same way: each net's TopMetal2
straps 100 um apart across the block, VDD from 25 um above its bottom edge and
VSS half a pitch above each VDD strap (``signoff/power_sources_d.toml``,
756 VDD and 762 VSS crossings). At the workload's power the block's own static
drop is 0.14% (run r13).

The clock insertion, measured by ``make handoff`` in the same way as above on
the layout of run r13 (final DEF sha256 ``fd0267e8...``), is within 10 ps of
C's on average. Four of D's macros have their clock pins delayed by a buffer,
against all 16 in C.

=================  ============  ================  ==============
Corner             ``clk`` mean  ``clk`` earliest  ``clk`` latest
=================  ============  ================  ==============
slow_1p08V_125C    2.170 ns      1.664 ns          2.407 ns
typ_1p20V_25C      1.397 ns      1.104 ns          1.575 ns
fast_1p32V_m40C    0.960 ns      0.760 ns          1.094 ns
=================  ============  ================  ==============

``ring_clk`` has a mean insertion of 0.774, 0.495 and 0.338 ns at the slow,
typical and fast corners. The workload figures are C's, and D's sign-off run
read 195.7 mW for them at the typical corner, against C's 212.8 mW.

Workload figures
----------------

These figures were read from the workload run of each stepping's testbench
(run w1 for A and B, run c8 for C), with a rasterizer that frees one word
every cycle, and the power from each stepping's sign-off run on that run's
activity at the typical corner (runs r10 and r13). C's figures are those of the
start slot with the lowest rate. The time runs from the first intake word to
the arrival of the last output word, at 140 MHz.

=================================  ============  ============  ============
Figure                             A             B             C
=================================  ============  ============  ============
output words                       10,498        28,642        28,642
tests                              20,293        56,581        56,581
cycles, first issue to decision    24,376        106,420       67,854
time, first intake to last word    174.4 us      760.2 us      484.8 us
tests a cycle                      0.8325        0.5317        0.8339
power, typical corner              210.5 mW      147.9 mW      212.8 mW
=================================  ============  ============  ============

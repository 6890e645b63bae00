Stroker integration notes
=========================

The stroker is hardened as one flat block of 3,088.32 by 2,381.40 um in IHP
SG13G2. It uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid, and leaves TopMetal2 to the top level over its whole area. Its ports are
described in the interface document (Stroker interface, Ports). This page gives
what the top level needs to place, feed, clock and time it.

Pins
----

Every pin lies on the die edge that the data flow gives it. Horizontal edges
carry pins on Metal2, vertical edges on Metal3.

=========  =========================================================  ===========
Edge       Pins                                                       Layer
=========  =========================================================  ===========
west       ``seg_valid``, ``seg_ready``, ``seg_data[159:0]``          Metal3
east       ``out_valid``, ``out_data[207:0]``, ``out_credit``,        Metal3
           ``out_link_up``
south      ring pins, from 30% to 45% of the core's width             Metal2
south      scan pins, from 55% to 70% of the core's width             Metal2
north      ``clk``, ``rst_n``, within 20 um of the centre             Metal2
=========  =========================================================  ===========

The intake pins span the height of the intake macro column and the output pins
that of the output macro column, so the front end should abut the west edge
and the rasterizer's channel should meet the east edge at those heights. Every
input and output has a buffer next to its pin. Every functional port apart
from the clocks and resets is registered behind that buffer, and each
``scan_out`` bit comes from the last flop of its chain through an AND gate
with ``scan_en``.

Clocks
------

``clk`` must reach the north pin with the same insertion that the top gives
the path front end and the rasterizer, because the intake and output budgets
count from the block's mean clock arrival. ``ring_clk`` comes from the ring's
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

The block's abstract carries no antenna values. The top should protect its
wires into the block's inputs with a diode next to each pin, as it does for
any abstract without them. No routing blockage lies over the block apart from
the whole of Metal1 to TopMetal1, so the top may route on TopMetal2 anywhere
over it.

Fill and density
----------------

The block carries no metal or active fill. Its rows are closed with the kit's
filler cells, and the kit's main and extra DRC rules pass on its GDS without
fill (run d1), but the density rules were not run on it. The top must fill
Activ, GatPoly, Metal1 to Metal5 and TopMetal1 over the whole block, outside the
cells and the macros, and check density on the chip. Inside the block, the
macros' area (1.53 mm2, 21% of the die) has no fill of its own, and the
channels and the port strips are the largest areas of empty rows. TopMetal2
over the block is the top's own, so its density is met by the top's wires and
fill.

g4: D floorplan trials at global route
======================================

Seven placements of the C stepping's synthesized netlist in the D outline
(2,730.24 x 2,105.46 um) were routed globally without a clock tree, each
trial changing the causes seen in the one before. Every trial used the flow's
layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) and a target
density of 0.62 unless the table says otherwise. Each was built by the
flow's stages from a plan file of its own (``make d-grt GRT_FROM=3_place``
with the plan in place of ``flow/plan_d.tcl``), then measured with ``make
layout-figures`` and drawn with the gcells over capacity marked. Overflow is
the router's count of tracks over the adjusted capacity (GRT-9010), and in
every trial each such gcell edge still had free tracks.

=====  ===============================================  ==================  =========  ==========  =========
Trial  Plan                                             Over capacity       WNS (ns)   HPWL (m)    Density
=====  ===============================================  ==================  =========  ==========  =========
a      as reviewed: intake north-west, stack            714 tracks, 478     +0.261     6.444       55.9%
       south-centre, output north-east                  edges
b      a, intake at mid-height, stack column in the     804, 543            +0.441     6.100       55.8%
       south-east with a 70 um strip
c      a, intake 130 um north of mid-height, output     3,736, 1,975        +0.179     6.427       55.9%
       strip 110 um
d      b, stack column flush with the east edge         725, 278            +0.295     6.047       55.9%
e      d, a 20 um strip of rows east of the stack       1,631, 712          +0.354     6.031       55.7%
f      e, target density 0.58                           2,186, 701          +0.256     6.242       55.8%
g      d, stack 40 um from the east edge, the corridor  42, 36              +0.366     6.043       57.8%
       east of it and the pocket above it kept empty
=====  ===============================================  ==================  =========  ==========  =========

Density is the placed and repaired cell area over the rows outside the
channels and the empty regions. WNS is at the slow corner on global-route
parasitics with ideal clocks.

In a, 1,916 of the overflow was upright at the die edges: on the west beside
the two lowest intake macros, where curve analysis below the column reached
its channels through the port strip, and on the east beside the four lowest
output macros, where the fit loop placed below the output column reached
their channels' east mouths through the output strip. The rest sat at the
corner between the stack column's top and the output column's foot.

.. image:: g4_trial_a.png
   :width: 600

Trial b put the intake column at mid-height, as in A, which cleared the west
edge (41 tracks left), and moved the stack column under the output column, so
that the loop stands west of both. Its overflow moved into the 125 um gap
between the stack column's top and the output column's foot, where loop
cells placed in the gap crossed its mouth with the carried records, end
normals and returned sub-curves, and into the strip east of the stack column.
Trial c went back to a centred stack with the intake column raised to clear
it; the loop was then cut in two at both column corners and overflowed
fivefold.

Trial d moved the stack column to the east edge, which emptied its strip, but
the address and control nets shared by the four stack macros then ran
upright through the 15 um die margin (462 tracks), and the gap's mouth stayed
crowded. A 20 um strip of rows east of the stack (e) drew the output link's
capture logic into it, with 2,347 tracks over in that strip, and a lower
target density (f) relieved neither place and brought overflow back to the
west edge beside the lowest intake macros.

Trial g keeps d's arrangement with the stack column 40 um from the east edge
and puts placement blockages over the corridor east of it and over the pocket
between the two columns. The corridor then carries the shared stack nets on
free tracks, and nothing is placed where its wires could only leave by the
pocket's mouth. The overflow fell to 42 tracks, the least of all trials, with
the best slack after b and the shortest wirelength but one.

.. image:: g4_trial_g.png
   :width: 600

The flow takes g. Built through the clock tree and repair (run v1), the same
plan routed globally with 24 tracks over on 22 gcell edges, against 30 on 26
for the C stepping, at +0.347 ns of setup and +0.065 ns of hold.

Trial d's picture is kept as ``g4_trial_d.png``. Trials a and c used the pin
positions of their own intake column, the others the pin order of
``flow/pin_order_d.tcl``.

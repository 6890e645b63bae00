g3: floorplan trials at global route
====================================

Run g2 overflowed 1,285 tracks, nearly all on Metal2 in the gap between the
intake and stack columns. Five placements of the s3 netlist were routed
globally without a clock tree, each changing one or two causes found in g2.
Every trial used the same layer adjustments (0.65 on Metal2, 0.5 on Metal3,
0.15 above). The router counts gcell edges over the adjusted capacity, and in
every trial below each such edge still had free tracks.

=====  =============================================  ==============  =========
Trial  Change from g2                                 Over capacity   WNS (ns)
=====  =============================================  ==============  =========
a      placement density 0.60 to 0.45                 254 tracks      +0.208
b      a, stack column 150 um east                    6,332 tracks    -0.032
c      a, stack column in the south half              100 tracks      +0.185
d      c, output column 200 um north of centre        9 tracks        +0.130 (placed)
e      d, stack column 60 um west                     8 tracks        +0.102 (placed)
=====  =============================================  ==============  =========

The cells fill about 38% of the rows beside the macros. At a density of 0.60
the placer packed them into the middle band and left the corners empty, so
lowering the target to 0.45 alone took the overflow down by a factor of five.
Narrowing the gap between the stack and output columns to 214 um (b) made it
far worse, so the gaps stay at about 360 um.

In a the remaining overflow sat in the two gaps where columns overlap in
height. Moving the stack column into the south half (c), with its top 40 um
below the die centre, shortened the overlap with the intake column and left the
die centre free for the clock H-tree's root. The rest of c's overflow, 41 of
100 tracks, was upright on the east gap at y 500 to 700 um, where the stack and
output columns overlapped. Raising the output column by 200 um (d) removed it.
Trial e gained one track for 30 ps of slack and was not taken.

The flow takes d: density 0.45, stack column in the south half, output column
200 um north of centre.

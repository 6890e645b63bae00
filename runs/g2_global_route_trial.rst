g2: global route of the placement in the smaller outline
========================================================

With each stack macro on its own channel and the outline re-derived from s3
(3,056 x 2,351 um), global routing of p3 ended with 1,285 overflowed tracks,
more than g1's 664, and setup at -0.302 ns on global-route parasitics.

=========  ===========  ==============
Layer      Usage        Overflow
=========  ===========  ==============
Metal2     31.5%        1,005
Metal3     29.7%          102
Metal4     21.5%          178
Metal5     14.0%            0
=========  ===========  ==============

The stack channels no longer stand out. The overflow has moved to the
360 um gap between the intake column and the stack column
(x 800 to 1,200 um, y 800 to 1,400 um), nearly all on Metal2, where curve
analysis and the early loop stages are packed between two rows of macros.
The outline shrank by 150 um in width, most of it from that gap.

Next steps for the first full pass: give that gap back its width (move the stack
column east, towards the output column, since the loop's later stages and the
output word go east), place curve analysis in the rows above and below the
intake column as the floorplan plan says, and judge the result at global route
again before detailed routing. This run decided nothing for the trial netlist,
whose placement target is met.

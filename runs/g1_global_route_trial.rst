g1: global route of the first placement
=======================================

Global routing of the p1 placement, with the layer adjustments of the
placement stage (0.65 on Metal2, 0.5 on Metal3, 0.15 above), ended with 664
overflowed tracks. Setup slack on global-route parasitics was +0.046 ns.

=========  ===========  ==============
Layer      Usage        Overflow
=========  ===========  ==============
Metal2     30.0%        163
Metal3     27.9%        361
Metal4     22.0%         36
Metal5     15.2%        104
=========  ===========  ==============

Of the congested gcell edges, 155 lie in the 200 um square at (1200, 1000) and
most of the rest at the east end of the stack column. Both are the mouths of the
shared channel between the first two stack macros. The nets named there are the
stack's read and write data and the loop's nets beside them. The four stack
macros are read or written as one 256-bit word in every cycle, so two facing
macros put about 400 pins into one 60 um channel, whose horizontal tracks on
Metal3 and Metal5 cannot carry them out at its two ends.

Fix for the next placement: each stack macro faces a 60 um channel of its own
(all four in R0), which doubles the channel capacity at the stack for 60 um
more column height. The intake and output columns showed no overflow of note
and keep their facing pairs.

Not run: detailed routing, and routing after a clock tree.

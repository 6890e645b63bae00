c1 to c3: clock trunk, H-tree and the tree below it
===================================================

The flow places its own trunk from the ``clk`` pin at the centre of the north
edge to the die centre and an H-tree to four taps, all ``sg13g2_buf_16`` at
double width and spacing on Metal4 and Metal5. Every register, clock gate and
macro clock pin that ``clk`` reaches directly is hung on the tap of its
quadrant, and the tree builder works below the taps. The three runs started
from the placement of floorplan trial d (run g3). Figures are at the slow
corner on placement estimates, after the stage's own repair.

===  ===========================================  ===========  ==========  ===========
Run  Tree below the taps                          Insertion    Skew        Setup (ns)
===  ===========================================  ===========  ==========  ===========
c1   one tree for each tap and each gated net     --           2.59 ns     -0.572
c2   one tree through the gates, balanced         3.34 ns      0.30 ns     +0.020
c3   c2 after splitting the wide clock gates      2.51 ns      0.45 ns     +0.210
===  ===========================================  ===========  ==========  ===========

c1 built a tree on each listed net apart. Each was balanced inside itself
(the gated trees ended between 0.40 and 1.28 ns), but nothing balanced them
against each other, so the registers spread over 2.59 ns.

c2 let the builder trace through the 240 clock gates and balance every
register against every other. Skew fell to 0.30 ns, but the tree took 8,789
buffers, mostly driving one to three loads, and the latest register was
clocked at 3.34 ns, over the 3.0 ns limit. The latest path ran through ten
levels below the north-west tap to a clock gate of curve analysis and three
more behind it. The cause was the gates of wide banks. A gate such as a loop
stage's drives up to 630 registers spread across half the die, so its own
subtree is deep, and the builder pads every other branch to match. Weaker
changes did not help: leaving ``sg13g2_buf_4`` out of the buffer list gave
2.79 to 3.18 ns, and a longer distance between buffers with wider leaf
clusters gave 4.17 to 4.58 ns.

c3 splits every gate that drives more than 64 registers, or registers spread
wider than 300 um, into copies by recursive bisection of its registers'
places, and puts each copy at the middle of its group. 101 of the 240 gates
became 1,055 more copies, and each quadrant tap now feeds 212 to 729 sinks.
The tree's depth fell from 16 to 20 levels to 11 to 15, and the insertion
met the limit with room.

From ``scripts/clock_report.tcl`` on c3's database:

.. code-block:: text

   clk at the slow corner, late clock arrival in ns
     sinks               count      min      max     mean     skew
     registers           16908    2.299    2.513    2.437    0.214
     clock gates          1288    1.668    2.316    1.916    0.648
     macro clock pins       28    2.068    2.161    2.103    0.093
   PASS clk insertion 2.513 ns at the slow corner, limit 3.000
   PASS clk skew 0.445 ns over 16936 register and macro clock pins at the slow corner, limit 0.600
   PASS 0 port register arrivals beyond their limit of the mean

The macro clock pins are clocked about 0.33 ns before the mean register,
which the SRAMs' hold repair absorbs and their read paths gain from. The flow
takes c3.

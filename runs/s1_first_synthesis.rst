s1, s2: first synthesis of the whole RTL
========================================

The first synthesis read the complete RTL at 7.14 ns with registers kept under
their names and polarity. It met the clock by its own layout estimate with
0.007 ns to spare. The count by unit came out far above the plan:

=================  =======  =======  ======================
Unit               Cells    Flops    Architecture estimate
=================  =======  =======  ======================
seg_intake             625      331
curve_analysis      34,015    6,204   9,000
context_table        4,689    1,400   3,500 (with muxes)
fit_loop            61,664   12,335  28,100
subdiv_stack           352      229
out_link               810      456   3,000 (FIFOs, ports)
ring_node              466      267   1,500 (with gates)
top                    113        8
total              102,734   21,230  about 47,000
=================  =======  =======  ======================

The loop's 27 products (no full-adder cell in the kit), each split over two
stages with its half products registered, and the 8,000 carried bits make up
most of fit_loop. curve_analysis holds nine multipliers, a six-entry segment
buffer and the eight-entry piece queue.

``CONTEXTS`` moves the count very little, because the loop's registers belong
to its stages, not to its contexts. At 24 contexts (run s2) the block has
102,503 cells, 231 fewer than at 28. The parameter is set to 24, the value
nearest the planned 31,000.

The count is over the sign-off ceiling of 93,000 logic cells (1.5 times the
locked 62,000), so the size check would fail. The next step reduces the area
of curve_analysis and fit_loop without changing any result.

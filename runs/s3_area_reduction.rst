s3: area of curve analysis and the loop
=======================================

Run s2 was 102,503 cells, above the sign-off ceiling of 93,000 logic cells.
Both large units were reworked with every result kept bit for bit (unit tests
against the model, and the sign-off bench check on the whole block).

==============  ========  ========  ================================================
Unit            s2        s3        Main change
==============  ========  ========  ================================================
curve_analysis  34,008    28,985    coefficients formed at the intake head, one
                                    reciprocal start, normalizer on a squarer and
                                    two multipliers, segment buffer of 3
fit_loop        61,816    53,788    every product in one stage (1,350 fewer half
                                    product registers), work scheduled late,
                                    sine and cosine in three products, record read
                                    at stage 14
total           102,503   89,423    1.530 mm2, 17,054 flops
==============  ========  ========  ================================================

Synthesis still meets 7.14 ns by its own estimate (+0.01 ns). Without the
2,777 buffers the netlist holds about 86,600 logic cells, under the ceiling
with little margin: seeds of the same RTL move the loop by about 300 cells.
curve_analysis did not reach the 18,000 that was aimed at. Its multipliers and
the eight-entry piece queue alone take about 14,500 cells at the rates of 16
cycles a cubic and 8 a quadratic.

The new netlist placed in the old outline (p2) with +0.224 ns, and in the
outline re-derived from it (p3, 3,056 x 2,351 um) with +0.117 ns and 2.65 ns at
the decide stage and the control-point select. The placed netlist of p3 is
proved equal to the RTL.

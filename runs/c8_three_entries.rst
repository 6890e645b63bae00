c8: the C stepping with three hand-off entries, laid out and signed off
=======================================================================

``make c-gds`` synthesized the three-entry RTL (commit 08db0cf) and laid it out
from the floorplan up on A's die in ``build/c``, with the project's flow, in
about 6 minutes at eight threads. Synthesis gave 91,863 cells against 91,350
with two entries, and ``fit_loop`` 56,179 cells and 10,822 flops against
55,743 and 10,553. Detailed routing ended with 0 violations, global routing
after the tree and its repair left 35 tracks over the adjusted capacity on 31
gcell edges, each with free tracks, and the router read +0.270 ns of setup and
+0.066 ns of hold after the timing ECO stage.

Bench and clock skew
--------------------

The first sign-off run (``make c-signoff SIGNOFF_FLAGS=--record``) failed the
bench's flag run, whose overflow pair had been tuned to the two-entry schedule,
and then the handoff run in gate simulation from three of four starts, where
the refusal trial's last tick landed after the unbuilt slots. Both were mended
in the bench (run c7 and commit 0ac3985). Every layout check of that run
passed, with +0.108 ns of setup and +0.037 ns of hold.

Its clock report failed:

.. code-block:: text

    clock_report: registers           17899    2.247    2.621    2.434    0.374
    clock_report: macro clock pins       28    2.002    2.231    2.114    0.229
    clock_report: FAIL clk skew 0.619 ns over 17927 register and macro clock pins at the slow corner, limit 0.600

The latest sinks were eight spare flops and two ungated registers of the decide
island on the south-east tap's leaves (2.613 to 2.621 ns), and the earliest
three output macros (2.002 ns). The timing ECO stage's gate moves see only
registers below clock gates, and had stopped at 0.550 ns on the routes'
estimate. A budget of 0.50 ns alone changed nothing, since the next gate move
did not help. The stage now also delays the earliest macro's clock pins with a
buffer in front of each pin while the latest gated register ends more than the
budget after them (commit 158d90c). It delayed four output macros, and the
estimate fell to 0.491 ns.

=============================  ===============  ===============  ===============
Figure                         two entries      three, first     three, final
                               (run r11)        layout           layout
=============================  ===============  ===============  ===============
cells after synthesis          91,350           91,863           91,863
router's setup slack           +0.294 ns        +0.270 ns        +0.270 ns
router's hold slack            +0.058 ns        +0.066 ns        +0.058 ns
clock skew, slow, sign-off     0.587 ns         0.619 ns         0.518 ns
clock insertion, slow          2.599 ns         2.621 ns         2.621 ns
=============================  ===============  ===============  ===============

Sign-off
--------

``make c-signoff SIGNOFF_FLAGS=--record`` then judged the final layout
(final DEF sha256 2366b96a...) in 2,933 s at six sign-off cores, beside D's run,
and wrote C's figures into ``runs/signoff.csv``.

.. code-block:: text

    PASS  bench        16 of 16 items passed, 315 s
    PASS  coverage     3 of 3 items passed, 528 s
    PASS  lvs          11 of 11 items passed, 1602 s
    PASS  drc          3 of 3 items passed, 1692 s
    PASS  slack        39 of 39 items passed, 1765 s
    PASS  gatesim      24 of 24 items passed, 2407 s
    PASS  mutants      2 of 2 items passed, 2593 s
    PASS  ir           2 of 2 items passed, 2933 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stroker-c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    clock_report: PASS clk skew 0.518 ns over 17927 register and macro clock pins at the slow corner, limit 0.600
    reserve_report: PASS 2.742 ns, at least the 0.50 ns asked
    utilization: PASS starting utilization 47.02%, +1.02 points from the 46% target, limits 44% to 48%
    workload: lowest ratio 0.9728 from slot 7 (start edge 92) over 28 slots

=================================  ==============  ==============
Figure                             C, two entries  C, three
                                   (run r11)       entries (c8)
=================================  ==============  ==============
setup slack, func, slow            +0.162 ns       +0.129 ns
hold slack, fast                   +0.057 ns       +0.037 ns
clock insertion, skew, slow        2.599, 0.587    2.621, 0.518
decide-stage slack                 3.072 ns        2.742 ns
static IR drop, worst rail         0.13%           0.22%
power at the workload, typical     207.2 mW        207.8 mW
throughput ratio                   0.980 (one      0.973 (lowest
                                   start)          start)
arcs, ratio                        0.955           0.980
logic cells (sign-off count)       88,816          89,266
placed cells                       122,053         124,032
cell area                          2.197 mm2       2.231 mm2
starting utilization               46.77%          47.02%
=================================  ==============  ==============

Every own check passed on this layout: the clock report, the decide reserve,
utilization, the floorplan and scan checks, the scan shift, the reset
simulation and the workload sweep. The macros and grid equal A's
(``check-frozen`` against A's final DEF of the release checkout, since the
development build holds no A layout). The power figure is taken over the
workload run's eleven starts and the resets between them. Not run here: the
kit's extra DRC rules.

This layout is not the released one. The proof of D's placed netlist against
the RTL then ran out of its budget, because the buffer's read of entry 3 was
undefined in the RTL. Commit 1c2d3bd keeps that read in range, and the release
run r13 laid C out again from synthesis with the same flow.

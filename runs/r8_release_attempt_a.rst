r8: release attempt of the A stepping with the pin order
========================================================

The floorplan now places every signal pin from the pin order file
(``flow/pin_order.tcl``, commit bcd38c3) instead of the pin placer's choice
within regions, so the A stepping was laid out again. ``make a-signoff
SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit c0a2a22, beside the
project so that the lock was judged. Make rebuilt the A stepping from synthesis
to GDS in about 12 minutes, and its final DEF equals, byte for byte, that of a
development build of the same files. The whole run took 77 minutes at six
sign-off cores.

.. code-block:: text

    PASS  slack        39 of 39 items passed, 1086 s
    PASS  drc          3 of 3 items passed, 3175 s
    PASS  mutants      2 of 2 items passed, 3479 s
    PASS  ir           2 of 2 items passed, 3999 s
    FAIL  record       22 of 23 items passed, 0 s
            fail excepted_endpoints: 2504, recorded as 2514 (within 0.02)
    SIGNOFF FAIL stroker (not signed off): 29 passed; failed: record
    clock_report: PASS clk insertion 2.600 ns at the slow corner, limit 3.000
    clock_report: FAIL clk skew 0.605 ns over 16936 register and macro clock pins at the slow corner, limit 0.600
    reserve_report: PASS 2.580 ns, at least the 1.00 ns asked
    utilization: PASS starting utilization 46.01%, +0.01 points from the 46% target, limits 44% to 48%
    SCAN PASS: 8 chains shifted 2334 cycles
    RESET X PASS

Every sign-off check of the layout passed. The ``record`` check failed because
``runs/signoff.csv`` still held the figures of r7, and the new layout times ten
fewer endpoints under exceptions. The file now holds the figures of this run.

The clock skew over registers and macro clock pins is 5 ps over its limit. The
six latest registers (2.599 to 2.600 ns) are bits of the stage-21 output word
behind the gate copy ``u_loop.gen_stage_gate[21].u_gate.u_cell_clone_51``.
That copy hangs from a leaf buffer of the south-east tap, and the tree builder
put a ``sg13g2_buf_16`` root between it and its two leaf buffers, so its
registers sit two buffers and a gate below a leaf (gate 0.274 ns, root 0.165 ns,
leaf 0.137 ns). The next registers arrive at 2.555 ns and 2.528 ns. The macro
clock pins arrive from 1.995 ns, and the registers alone spread by 0.351 ns.
The builder puts such a root behind 1,163 of the gates, so taking it out
everywhere would move most of the tree. A fix that takes it out only where a
branch ends beyond the skew budget, ahead of the hold repair after the tree,
has not been tried. The miss stands in ``signoff/pending``.

====================================  ===============  ===============
Figure                                r7               r8
====================================  ===============  ===============
pins                                  placer's         pin order file
setup slack, func, slow               +0.238 ns        +0.175 ns
hold slack, func, fast                +0.078 ns        +0.063 ns
hold slack, shift, fast               +0.049 ns        +0.063 ns
clock insertion, slow                 2.511 ns         2.600 ns
clock skew, slow                      0.508 ns         0.605 ns
decide-stage reserve                  2.641 ns         2.580 ns
power at the workload                 210 mW           210 mW
static IR drop                        0.13%            0.15%
cell area                             2.157 mm2        2.171 mm2
DRC (main rules), LVS                 0, clean         0, clean
mutants (all, control)                100%, 90%        100%, 95%
====================================  ===============  ===============

The worst setup paths now run from ``u_analysis.u_split.step[2]`` to the
enables of the piece queue's clock gates (+0.175 ns to +0.186 ns), where the
pin order moved the intake bits and curve analysis with them.

The B stepping was not judged in this run. Its ECOs were being changed at the
time (the midpoint-normal rule of ECO 1), and it follows from the same A
layout.

k1 to k3: late gated clock branches
===================================

Run r8 measured 0.605 ns of ``clk`` skew at the slow corner against the
specification's 0.6 ns. The six latest registers, bits of the stage-21 output
word, sit behind the gate copy
``u_loop.gen_stage_gate[21].u_gate.u_cell_clone_51``. The tree builder hung
that copy on a leaf buffer and put a ``sg13g2_buf_16`` root buffer below it, so
its registers end a gate and two buffers below a leaf (2.600 ns), while the
earliest macro clock pin sees the clock at 1.995 ns. The three runs below were
made on a development build of commit 8521727's A layout, each judged by
``signoff run --only slack,electrical`` and then ``make clock-report`` on that
run's extraction.

The router's own extraction gave the clock nets no wire parasitics, so the
timing ECO stage saw the latest register at 1.60 ns. Clock arrivals on
``estimate_parasitics -global_routing`` came within 10 ps of sign-off's at that
register and at the earliest macro pin (2.606 and 1.990 ns), so every run
below reads them there, ahead of extraction.

k1 took the root buffer out of every gated branch that ended more than 0.55 ns
after the earliest macro clock pin (nine branches), so that the gate drove its
leaf buffers. The ``sg13g2_slgcp_1`` gate then drove long leaf wires itself,
and eight of the nine branches ended later. The stack capture registers
reached 2.984 ns.

k2 moved the clock pin of each late gate from its buffer's output to that
buffer's input, 27 gates at once, and then 25 more in a second pass. Each move
loaded the buffer above it, and other branches that had ended in time became
as late. The latest register stayed at 2.608 ns on the global routes, so the
run was not taken to sign-off.

k3 makes the same move one gate at a time, always on the gate whose registers
end latest, and keeps a move only where that gate's registers end earlier, no
other register ends later than before, and none comes before the earliest
macro clock pin. Nine moves were kept, and the tenth was undone because a
neighbour's registers would have ended 2 ps later. The step is
``flow/late_branches.tcl``, which the A stepping's timing ECO stage runs; the
ECO stages keep the tree.

.. code-block:: text

    timing_eco: earliest macro clock pin 1.990 ns, latest register 2.612 ns below u_loop.gen_stage_gate\[21\].u_gate.u_cell_clone_51
    timing_eco: 9 clock pins moved up, latest register 2.559 ns, 0.569 ns after the earliest macro clock pin
    PASS  slack        39 of 39 items passed, 328 s
    clock_report: PASS clk insertion 2.521 ns at the slow corner, limit 3.000
    clock_report: PASS clk skew 0.525 ns over 16936 register and macro clock pins at the slow corner, limit 0.600

====================================  ===========  ===========  ===========
Figure                                r8           k1           k3
====================================  ===========  ===========  ===========
latest register, slow                 2.600 ns     2.984 ns     2.521 ns
earliest macro clock pin, slow        1.995 ns     1.995 ns     1.995 ns
skew, slow                            0.605 ns     0.988 ns     0.525 ns
mean register arrival, slow           2.382 ns     2.384 ns     2.383 ns
setup slack, func, slow               +0.175 ns    +0.139 ns    +0.134 ns
hold slack, fast                      +0.063 ns    +0.063 ns    +0.063 ns
====================================  ===========  ===========  ===========

Setup slack fell by 41 ps, and the worst path still runs from curve analysis
to the piece queue's clock-gate enables. The port registers stay within their
limits of the mean arrival (``seg_data`` +0.086 ns against 0.5 ns). On the B
layout built from k3, the clock report gives 0.526 ns of skew and the
decide-stage report 0.784 ns of slack. ``runs/signoff.csv`` was recorded again
from both layouts (``--only slack,placement,routing,power,exceptions,constrained
--record``).

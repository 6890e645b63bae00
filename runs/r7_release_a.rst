r7: release run of the A stepping
=================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
19e6afe, placed beside the project so that the sign-off command found the
locked limits and judged the lock. Make rebuilt the A stepping from synthesis
to GDS. The final DEF is byte for byte that of runs r5 and r6.

The first attempt ended in the sign-off command's ``mutants`` step, when the
kernel stopped it for lack of memory while other jobs shared the machine
(``Killed`` in the make log, after 13 checks had passed). It was run again
with ``SIGNOFF_FLAGS="--release -j 6"`` in the same checkout. Make found every
stage up to date and ran the command and the project's own checks.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 745 s
    PASS  lvs          11 of 11 items passed, 2516 s
    PASS  mutants      2 of 2 items passed, 3158 s
    PASS  drc          3 of 3 items passed, 3483 s
    PASS  ir           2 of 2 items passed, 3500 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS stroker: 30 passed; not applicable: frozen, rebuilt, levels, faults
    clock_report: PASS clk insertion 2.511 ns at the slow corner, limit 3.000
    clock_report: PASS clk skew 0.508 ns over 16936 register and macro clock pins at the slow corner, limit 0.600
    reserve_report: PASS 2.641 ns, at least the 1.00 ns kept for the near-parallel ECO
    utilization: PASS starting utilization 46.01%, +0.01 points from the 46% target, limits 44% to 48%
    SCAN PASS: 8 chains shifted 2334 cycles
    RESET X PASS

====================================  ===============  ===============
Figure                                r5               r7 (release)
====================================  ===============  ===============
lock                                  N/A              pass
die area (goal at most 7,355,000)     7,354,525 um2    7,354,525 um2
setup slack, func, slow               +0.238 ns        +0.238 ns
hold slack, func, fast                +0.078 ns        +0.078 ns
hold slack, shift, fast               +0.049 ns        +0.049 ns
power at the workload                 210 mW           210 mW
static IR drop                        0.13%            0.13%
DRC (main rules), LVS                 0, clean         0, clean
mutants (all, control)                100%, 90%        100%, 90%
====================================  ===============  ===============

Worst paths
-----------

The sign-off reports list five paths a group, so the ten worst setup paths of
``func`` at the slow corner and the five worst hold paths of each mode at the
fast corner were reported again in the router's timer from the same netlist,
constraints and sign-off parasitics (``report_checks -group_path_count``). Its
worst slacks were within 1 ps of the sign-off figures for setup and for
``func`` hold. In ``shift`` it gave +0.060 ns where sign-off gave +0.049 ns,
because sign-off times ``scan_in`` against its own port budget.

Setup, ``func``, slow corner, group ``clk``:

.. code-block:: text

    u_loop.u_control.along_right[17]/D      0.237
    u_loop.u_control.along_right[6]/D       0.256
    u_loop.u_control.along_right[7]/D       0.262
    u_loop.u_control.along_right[5]/D       0.266
    u_loop.u_control.along_right[4]/D       0.271
    u_loop.u_control.along_right[18]/D      0.279
    u_loop.u_control.along_right[9]/D       0.280
    u_loop.u_control.computed_left_y[19]/D  0.300
    u_loop.u_control.computed_left_y[22]/D  0.316
    u_loop.u_control.computed_left_y[14]/D  0.328

The first seven start at ``u_loop.u_sine.reciprocal[2]`` and ``[3]`` and end
in ``a`` of the right side at stage 17, a 22 by 21 bit product with its
rounding and its limit to 2^21 in one stage. Each low reciprocal bit drives a
row of partial products across both sides' multipliers, so the path starts with
a high fanout. The last three end in the computed control point at stage 18,
``a`` times the start normal plus the offset start point. The most margin would
come from moving the limit of ``a`` to stage 18, where only the sign and the top
bits of ``a`` are needed, and from a copy of the reciprocal register for each
side, which halves its load.

Hold, ``func``, fast corner:

.. code-block:: text

    u_loop.gen_carry[1].u_record.q[121]/SCD   0.078
    u_loop.gen_carry[6].u_record.q[131]/SCD   0.086
    u_loop.u_control.end_quads[21]/SCD        0.087
    u_loop.u_control.end_quads_18[119]/SCD    0.088
    u_loop.u_control.end_quads_18[112]/SCD    0.088
    u_ring.u_ring_side.in_data[0]/D           0.088 (ring_clk)

Hold, ``shift``, fast corner:

.. code-block:: text

    u_analysis.u_queue.g_entry[3].body_q[60]/SCD  0.049 (from scan_in[1], sign-off)
    u_analysis.u_queue.g_entry[3].body_q[45]/SCD  0.060 (from scan_in[0], sign-off)
    u_loop.gen_carry[1].u_record.q[121]/SCD       0.078
    u_loop.gen_carry[6].u_record.q[131]/SCD       0.086
    u_loop.u_control.end_quads[21]/SCD            0.087

The ``func`` hold minimum lies on scan data pins between chain neighbours,
which the timer still checks with ``scan_en`` held low: the flops abut and the
wire from Q to the next SCD is a few microns long. The ring input
``in_data`` takes ``ring_in_data`` with no input delay at the fast corner
behind a short ``ring_clk`` tree. The ``shift`` minimum is the path from a
``scan_in`` port, through its buffer at the pin, into the first flop of its
chain, whose clock arrives late at the centre of the die. A delay cell after
each ``scan_in`` buffer would give the most margin there, and a hold-margin
round on the shortest chain links would lift the ``func`` minimum. Both
minimums stay above the 50 ps hold uncertainty and the flow's margins, so no
change was made to the frozen layout.

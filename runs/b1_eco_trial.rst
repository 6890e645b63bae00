b1: both ECOs on the A stepping's routed database
=================================================

ECO 1 and then ECO 2 were run as stages on the routed A database of run r7
(``flow/eco.tcl`` with ``eco/eco1.tcl`` and ``eco/eco2.tcl``, each followed
by ``flow/timing_eco.tcl`` and ``flow/final.tcl``), by hand with the
Makefile's environment and 8 threads, in a scratch folder. The B stepping's
sign-off configuration then judged the result.

First trial
-----------

The first ECO stage stopped in detailed placement (DPL-0036), because the
fillers were locked before they were removed, and then on a tie cell that the
patch had deleted. Both were fixed in the stage. The first whole sign-off run
of the B trial then failed three items besides the bench:

.. code-block:: text

    fail hold/shift/slow_1p08V_125C: -0.84856 ns (at least 0), spare_ring_flop_1/Q to u_ring.u_core_side.overflow_clear$_DFF_PN0_/D
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst spare_decide_flop_6/Q 322.2 fF (at most 300)
    fail clock_tree: 2 changes: u_ring.u_core_side.overflow$_DFF_PN0_ (added), u_ring.u_core_side.overflow_clear$_DFF_PN0_ (added)
    fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_ring_flop_1 (ring_clk) to u_ring.u_core_side.overflow_clear (clk)

In ``shift`` both clock ports carry one clock, so the new path from the ring
side's clear register to the core's capture is timed there, and the ECO's
timing stage had repaired ``func`` alone. The timing stage now runs in
``func`` and then in ``shift``. The spare flop that holds ECO 2's decision
drove the whole wire to the core side, so ``eco/eco2.tcl`` now puts a
``sg13g2_buf_4`` beside it. The two new core flops join existing leaves of the
tree, as the ECO rules allow, and are listed under the frozen table's except.
The new ring-side clear register is listed with the other qualified
control-word bits.

Second trial
------------

.. code-block:: text

    6_1_eco1: 69 cells to legalize, 213 nets changed
    eco1: 11 spares used, 69 cells added, 8 tie cells removed, 145 instances and 213 nets changed
    6_3_eco2: 3 cells to legalize, 43 nets changed
    eco2: scan chains of 2135 2133 2133 2134 2133 2133 2133 2134 flops
    PASS  crossings    5 of 5 items passed, 257 s
    PASS  frozen       7 of 7 items passed, 481 s
    PASS  equiv        6 of 6 items passed, 520 s
    PASS  electrical   19 of 19 items passed, 809 s
    PASS  slack        39 of 39 items passed, 812 s

========================================  =============  ============  ============
Figure                                    A (r7)         after ECO 1   B
========================================  =============  ============  ============
cells added against the stage before      --             78            15
cells removed, moved                      --             8, 1          6, 0
nets rerouted                             --             294           77
setup slack, func, slow (sign-off)        +0.238 ns      --            +0.140 ns
hold slack, func, fast (sign-off)         +0.078 ns      --            +0.078 ns
hold slack, shift, fast (sign-off)        +0.049 ns      --            +0.061 ns
routing and antenna violations (router)   0              0             0
decide reserve (own script)               2.641 ns       --            0.813 ns
clk insertion, skew (own script)          2.511, 0.508   --            2.513, 0.508
scan chains                               2,133-2,134    as A          2,133-2,135
========================================  =============  ============  ============

The ECO 1 column comes from ``signoff run signoff/stroker_b.toml -D
variant=b1`` with ``--only frozen,equiv`` on the first trial, in which one
spare mux was legalized by a site; the stage now locks every frozen cell
again after the patch. The B column's sign-off figures come from ``--only
slack,electrical,frozen,crossings,equiv`` on the second trial. The
equivalence check of sign-off proved both ECOs' netlists equal to the
resynthesized patched RTL, register by register (17,061 and 17,066
registers). The equivalence checker in make did not decide the routed netlists
within its hour, also on the unchanged A database, where the clock gate clones
leave 1,355 registers without a partner. It proved each ECO script's change
equal to its patched RTL on the placed A database.

The worst setup path of B runs from ``u_loop.valid[21]`` to the enable of a
stage-22 clock gate clone, which ECO 2's decide gates now load. The decide
reserve, 1.0 ns in the A stepping for these gates, is down to 0.813 ns after
ECO 1, as the ECO was meant to use it.

The own checks passed on the B layout: the frozen macro and grid check (16
macros, 64,961 VDD and 65,639 VSS shapes alike), the clock report, scan shift
through all 8 chains of the B netlist (2,335 cycles) and the four-state reset
simulation of the B RTL. The first trial's whole sign-off run also passed DRC (the
kit's main rules), LVS, rtl, routing, macros, grid and antenna on its layout.
Power and IR drop could not run, because their activity comes from the bench's
workload run, which fails on the B RTL without the B testbench.

Not done: a whole sign-off run of the second trial (DRC, IR, power), and the
B testbench, whose absence fails bench, coverage, mutants and gate simulation
(listed in ``signoff/pending``). The ECO stages were run by hand, not through
``make eco1 eco2``, because a change to the floorplan script in the working
tree would have rebuilt the A stepping.

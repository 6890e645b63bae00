r13: release 1.3, the C stepping and the D derivative with three hand-off entries
==================================================================================

Release 1.3 rebuilt and judged the four levels in clean checkouts with
``build/`` a link to an empty cache folder, beside the project so that the
lock was judged. The C stepping's RTL changed twice during the run, so the
levels ran at three commits, each of which leaves the inputs of the levels
before it as they were:

=========  ==========  ==============================================================
Level      Commit      Checkout and command
=========  ==========  ==============================================================
A, B       158d90c     built from empty at f2613d0 (release 1.2), then taken to
                       158d90c, whose placement and timing ECO scripts gave A's
                       placement and timing ECO database byte for byte; ``make
                       a-signoff`` and ``b-signoff`` with ``--release``
C          0b809f2     the same checkout, ``make c-gds`` from synthesis at
                       2c5ff15 and ``make c-signoff`` with ``--release``
D          0b809f2     a second clean checkout, ``make d-gds`` from synthesis at
                       f39c0b5, the same layout at 2c5ff15, and ``make d-signoff``
                       with ``--release``
=========  ==========  ==============================================================

Commits 2c5ff15 and 0b809f2 change no input of A or B: A's timing ECO stage gave
the same database with the scripts of 2c5ff15 (final DEF 27ff6f8d), and B's
stages start from it. Commit 0b809f2 adds the release layouts' figures to
``runs/signoff.csv``, after the first release runs of C and D had failed only
``record``.

Commit 1c2d3bd keeps the hand-off buffer's read in range, after the proof of
D's placed netlist against the RTL had run out of its budget on the layouts of
runs c8 and v2 (``entry[head]`` with a head of 3 read past the last entry, and
the reference gave x there). Commit f39c0b5 followed a failure of D's first
release layout at 1c2d3bd, whose tree stage had joined the ring reset
synchronizer's first stage to ``ring_rst_n`` beside the port's buffer:

.. code-block:: text

    FAIL  electrical   18 of 19 items passed, 517 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

On D the timing ECO stage now moves such a load behind the port's buffer
(``timing_eco: u_ring_reset.stage1$_DFF_P_/D moved behind the buffer of
ring_rst_n``). A's and B's layouts and C's do not take that step. C's first
release layout at 1c2d3bd failed the fanout limit on one clock leaf:

.. code-block:: text

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_45_clknet_tap_north_east/X 9 (at most 8)

A kept gate move of the timing ECO stage had hung a gate on a leaf that already
drove eight pins. Commit 2c5ff15 keeps no such move. On C the gate moves then
stopped after one, and the stage delayed all 16 macros' clock pins, which gave
a skew of 0.439 ns at sign-off. D's layout came out the same.

Results
-------

.. code-block:: text

    SIGNOFF PASS stroker: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL stroker-b (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS stroker-c: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stroker-d: 30 passed; not applicable: frozen, rebuilt, levels, faults
    clock_report: PASS clk skew 0.439 ns over 17927 register and macro clock pins at the slow corner, limit 0.600   (C)
    clock_report: PASS clk skew 0.567 ns over 17927 register and macro clock pins at the slow corner, limit 0.600   (D)
    reserve_report: PASS 2.901 ns, at least the 0.50 ns asked                                                       (C)
    reserve_report: PASS 3.033 ns, at least the 0.50 ns asked                                                       (D)
    workload: lowest ratio 0.9728 from slot 7 (start edge 92) over 28 slots                                         (C)
    [eqcheck] Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...                             (D placed)
    [eqcheck] Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...                             (D routed)

A is signed off again, and B stands as before: 30 checks pass, the throughput
goal fails and stays in ``signoff/pending``, and every own check on B passes.
C and D are signed off: SIGNOFF PASS with ``--release`` and every own check
passing, the workload sweep over all 28 start slots on C and both proofs on D
among them. The final DEFs:

=========  ===============  =======================================
Level      final DEF        sha256, first 16 digits
=========  ===============  =======================================
A          as r10 to r12    27ff6f8d0ebaf64e
B          as r10 to r12    a3a0cfc815d73f4f
C          new              ee18f643ae49b60b
D          new              fd0267e8b3dcca23
=========  ===============  =======================================

=================================  ==============  ==============  ==============  ==============
Figure                             A               B               C               D
=================================  ==============  ==============  ==============  ==============
setup slack, func, slow            +0.134 ns       +0.134 ns       +0.112 ns       +0.170 ns
hold slack, fast, func             +0.063 ns       +0.063 ns       +0.078 ns       +0.018 ns
hold slack, fast, shift            +0.063 ns       +0.063 ns       +0.083 ns       +0.018 ns
clock insertion, skew, slow        2.521, 0.525    2.522, 0.526    2.471, 0.439    2.465, 0.567
decide-stage slack                 2.516 ns        0.784 ns        2.901 ns        3.033 ns
static IR drop, worst rail         0.15%           0.12%           0.14%           0.14%
power at the workload, typical     210.5 mW        147.9 mW        212.8 mW        195.7 mW
throughput ratio                   0.971           0.620, open     0.973           0.973
logic cells (sign-off count)       86,978          87,563          89,181          89,181
placed cells                       121,391         121,509         123,030         119,333
starting utilization               46.0%           46.0%           47.04%          60.36%
=================================  ==============  ==============  ==============  ==============

C's and D's throughput ratio is the lowest over the workload run's eleven
starts, and the sweep of all 28 start slots gave the same lowest figure.
``make handoff-views`` built C's and D's views in their release checkouts, and
each passed its check, with 782 arcs at each corner within 3.0 ps (C) and
2.9 ps (D) of the block. The layout pictures are ``r13_c_final.png`` and
``r13_d_final.png``.

Not run: A's and B's views, which their unchanged DEFs leave as in release
1.2; the kit's extra DRC rules on C's and D's GDS; the routed proofs of A and
of the ECOs. Continuous integration passed on commit 2c5ff15 from a fresh
clone with an empty home folder in 709 s, with the workload sweep of the C
bench among its steps.

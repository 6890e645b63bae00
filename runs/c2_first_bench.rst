c2: the C testbench on the C RTL
================================

The C testbench (``stepping_c/handoff_tb.patch``) was written from the
specification and first run on the B RTL with ``+handoff=0``, where all 12 runs
passed (tests a cycle 0.5317, ratio 0.620, as in r10). On the C RTL of run c1
all 12 runs failed within the first 1,600 cycles. Words of a handed-off tick
arrived twice from two contexts, words that are no B word appeared, the arcs
run repeated a zero-length word in every context, and path end came after 7
of a path's 8 words.

The cause was in the decide stage. The buffer was written from a register that
followed the hand-off decision by one cycle, so the entry took the data of the
next sub-curve in decide, and the room test missed the hand-off in flight. The
write now takes the decision itself, at the edge at which the stack request
would have loaded. With that fix all 12 runs pass on the C RTL, built by
Verilator with the sign-off command's options (the bench's initial process at
-O0).

.. code-block:: text

    test=workload   BENCH PASS   FIGURE tests_per_cycle 0.8400  empty_issue_cycles 1153  multi_run_pieces 590  cycles 68586
    test=arcs       BENCH PASS   FIGURE arcs_tests_per_cycle 0.8184  cycles 8886
    test=handoff    BENCH PASS
    total 44.4 s for the 12 runs

==============================  ==========  ==========  ============
Figure, RTL simulation          B           C           C, model
==============================  ==========  ==========  ============
workload tests a cycle          0.5317      0.8400      0.845
throughput ratio (24 contexts)  0.620       0.980       0.985
workload cycles                 107,646     68,586      67,019
arcs tests a cycle, ratio       0.637,      0.818,      0.831, 0.970
                                0.743       0.955
pieces in more than one run     0           590         --
==============================  ==========  ==========  ============

The measured workload of C takes 68,586 cycles, 490 us at 140 MHz. The 12 runs
took 44 s together, above the 40 s that the design description gives, and the B
runs already took about 59 s of processor time on this machine.

Not run: the sign-off command's bench, coverage and mutants on C, gate
simulation, equivalence, and the layout of the fixed RTL, so run c1's layout
holds the faulty write and is not C's layout.

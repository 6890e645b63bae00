w1: gauge workload figures of the three steppings, read from the testbench
==========================================================================

The integration notes gave the workload's cycles and time for the A and B
steppings as the model's test count over the measured tests a cycle. They are
now read from the workload run of each stepping's own testbench, built and run
by the sign-off command's bench check (``signoff run CONFIG --only design,bench``
with its own ``--out``) on the sources of commit ec6a481: the frozen RTL for A,
the two ECO patches for B and the hand-off patch on top of them for C.

.. code-block:: text

    A  case workload: 902 intake words, 10498 expected words, 703 pieces, 235 paths, 20293 tests
       workload: TESTS 20293, CYCLES 24376, EMPTY 599, 0.8325 tests a cycle, 0.971 of 24 slots
    B  case workload: 902 intake words, 28642 expected words, 703 pieces, 235 paths, 56581 tests
       workload: TESTS 56581, CYCLES 106420, EMPTY 34635, 0.5317 tests a cycle, 0.620 of 24 slots
    C  case workload: 902 intake words, 28642 expected words, 703 pieces, 235 paths, 56581 tests
       workload: TESTS 56581, CYCLES 67358, EMPTY 1153, 0.8400 tests a cycle, 0.980 of 24 slots

CYCLES is the loop's window from the first issue to the last decision. The
traffic window runs from the first intake word (``FIGURE traffic_start_ns``)
to the arrival of the last output word (``FIGURE traffic_end_ns``), with a
rasterizer that frees one word every cycle.

==================================  ============  ============  ============
Figure                              A             B             C
==================================  ============  ============  ============
output words, all arrived           10,498        28,642        28,642
tests                               20,293        56,581        56,581
CYCLES (first issue to decision)    24,376        106,420       67,358
traffic window                      174.4 us      760.2 us      481.3 us
traffic window in ``clk`` cycles    24,425        106,468       67,408
earlier figure (derived)            24,400        106,400       --
==================================  ============  ============  ============

The derived figures, given as about 24,400 and 106,400 cycles, were within
0.1% of the measured ones. The B bench's 11
runs took 44 s together while three extra DRC runs and the C sign-off shared
the machine, and the command noted that as over 40 s. The C bench's runs took 30.7 s in the command's build, run
one after another on a loaded machine (resets 6.8 s, shapes 4.6 s, fifos 4.5 s,
flag 4.1 s, workload 2.6 s, credit 2.5 s, the other six 0.5 to 1.3 s each).

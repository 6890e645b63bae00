m1: the C stepping's schedule on the reference model
====================================================

The B stepping misses the throughput goal on the B workload (0.620 against
0.95, run r10), because a straight needle side runs 511 dependent tests in one
context and the path tags of the paths behind it stay held. Before any RTL,
the reference model's schedule (``PYTHONPATH=model python3 -m
stroker_model.stepping_c`` and ``... stepping_c arcs``) was run for two ways of
spreading those tests over free contexts. The module builds each piece's
decision tree from the B stepping's arithmetic, checks that its leaves are the
piece's words and that its nodes are the piece's tests, and schedules the trees
through the 28-slot loop with curve analysis at its budgets.

.. code-block:: text

    case workload, B rules, 24 contexts, 56581 tests, 28642 words, 703 pieces
    option                               tests   cycles   ratio   empty  peak
    stack only (B)                       56581   106388   0.620   34608     0
    hand-off buffer, 1 entries           56581    70679   0.934    4003     1
    hand-off buffer, 2 entries           56581    67019   0.985     863     2
    hand-off buffer, 4 entries           56581    66415   0.994     347     4
    hand-off of near-parallel, 2         56581    66930   0.986     787     2
    cut in analysis, 8 parts             56231   102469   0.640   31599     0
    cut in analysis, 32 parts            55031   102296   0.628   32650     0

=================================  ==============  ==============
Option                             Gauge workload  All-cubic arcs
=================================  ==============  ==============
stack only (A and B)               0.620           0.745
hand-off buffer, 2 entries         0.985           0.970
hand-off of near-parallel only     0.986           0.745
cut in curve analysis              0.628 to 0.640  0.745
=================================  ==============  ==============

The cut in curve analysis fails because 22 of the 72 straight needle sides are
not near-parallel at the piece level: their sine is about 1/49, they fail the
tolerance at depth 0, and only their halves turn near-parallel. Cut by an
oracle that knew the loop's decisions, the same cut would have given 0.989 to
0.995, which shows that the cause is the piece-level test and not the number
of parts. The hand-off buffer with two entries was chosen (Stroker
specification, C stepping), and went to review before RTL.

The schedule leaves out output back-pressure and the replays that it causes,
so the figures are estimates until the testbench's workload run measures the
C RTL. That run had not been made when this record was written.

c6: the C stepping's figures recorded
=====================================

The record check compares a run's main figures with ``runs/signoff.csv``,
which had no row for the C stepping after run c4. The C layout was rebuilt by
``make c-gds`` from commit 0cbe45c in an empty build folder; its final DEF
equals that of runs c3 and c4 (sha256 0fd4ecc6...). The checks that give the
recorded figures then ran with ``--record``::

    signoff run signoff/stroker_c.toml --record -j 6 --out build/signoff/stroker-c.record \
        --only design,bench,size,placement,routing,sdc,constrained,exceptions,slack,power,goals,record

A run with ``--only`` cannot carry ``--release``, and the release bars were
judged in run c4. The bench ran the testbench of run c5.

.. code-block:: text

    PASS  routing      6 of 6 items passed, 710 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row stroker-c:record: remove the row
            note: 22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL stroker-c (not signed off): 11 passed; failed: record; not run: lock, coverage, ...

Eleven checks passed. The record check wrote 22 figures for ``stroker-c`` and
failed only because the pending row for the missing figures still stood, so
that row was removed with the figures committed. The recorded figures equal
run c4's: setup slack +0.162 ns, hold +0.057 ns, power 207.2 mW, 91,350
synthesized cells, throughput ratio 0.980. The bench gave 68,586 cycles over
its runs and 0.840 tests a cycle.

c3: layout of the fixed C RTL and its sign-off timing
=============================

``make c-gds`` laid out the C RTL of run c2, with the hand-off buffer's write
fixed, from synthesis to GDS in ``build/c`` with the project's flow scripts
and no setting of its own, in about 7 minutes at 8 threads.

=============================  ===============  ===============
Figure                         c1 (faulty)      c3
=============================  ===============  ===============
synthesized cells              91,248           91,350
registers                      17,779           17,778
router's setup slack, func     +0.295 ns        +0.294 ns
router's hold slack            +0.060 ns        +0.058 ns
antenna violations             0                0
=============================  ===============  ===============

The figures are the router's own, after the timing ECO stage. The fix removed
one register and its gate, and moved the count by the synthesis's own spread.

The sign-off command then judged timing and electrical rules alone on this
layout, in both modes at every corner with its own extraction:

.. code-block:: text

    signoff run signoff/stroker_c.toml --only slack,electrical -j 6 --out build/signoff/stroker-c.slack
    PASS  electrical   19 of 19 items passed, 450 s
    PASS  slack        39 of 39 items passed, 452 s
    figures: period_ns=7.14 setup_slack_ns=0.16211 hold_slack_ns=0.056808

The setup slack at sign-off is +0.162 ns (A at r10: +0.134 ns) and the hold
slack +0.057 ns (A: +0.063 ns). Not run: every other check of the command and
the project's own checks, so the decide reserve, the clock skew and insertion,
DRC, LVS, IR drop and the bench, coverage and mutants under the command are
unknown for C.

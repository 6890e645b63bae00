c5: overflow sweep and refusal trials in the C testbench
========================================================

Two review items were open on the C stepping: DR-5's overflows at each ``clk``
phase of a ring period and in pairs 1 to 7 cycles apart, and C-3's refusal of
a hand-off at depth 0, which no test forced. The C testbench patch now covers
both inside existing runs, so the bench keeps its 12 runs
(``stepping_c/README.rst``, Overflow sweep and Refusal at depth 0). The RTL is
unchanged. The bench was run by the command's bench check alone
(``signoff run signoff/stroker_c.toml --only design,bench`` with its own
``--out``) on the C sources of this commit.

.. code-block:: text

    PASS  bench        16 of 16 items passed, 135 s
    flag: sweep trial 0: aimed at 0, overflow 0 edges into a ring period
    ...
    flag: sweep trial 6: aimed at 6, overflow 6 edges into a ring period
    flag: pair trial 0: copy sent 11 cycles later, overflows at R+477 and R+491, 14 edges apart
    flag: pair trial 1: copy sent 13 cycles later, overflows at R+477 and R+492, 15 edges apart
    handoff: refusal: ticks taken by contexts 6, 7 and 8, word 128 sent by contexts 9, 10 and 8
    handoff: refusal: ticks taken by contexts 7, 8 and 0, word 128 sent by contexts 11, 12 and 0

In each sweep trial the flag read 1 after the overflow and 0 after CONTROL
bit 7. Every phase was reached at the first aim. In both refusal trials the
third tick's word 128 came from its own context, while the first two ticks'
right halves went to other contexts.

Each new check was seen to fail on a copy of the RTL with one fault: the flag
as a one-cycle pulse, the clear ignored, the room test always true and the room
test without its cycle-before term. The lines are in the table of
``stepping_c/README.rst``. Those copies were built outside the project.

=====================================  ================  ================
Figure                                 bench of c2, c4   bench of c5
=====================================  ================  ================
runs, all passing                      12                12
bench runs, command's time             31.9 s            32.5 s
flag run, simulated                    611 us            713 us
handoff run, simulated                 53 us             197 us
workload tests a cycle, cycles         0.8400, 68,586    0.8400, 68,586
arcs tests a cycle                     0.8184            0.8184
=====================================  ================  ================

Still open: pairs of overflows 1 to 7 edges apart. The copy of a path reaches
curve analysis at least 8 cycles after the first and meets busier contexts, so
a sweep of its delay from 0 to 360 cycles gave no pair closer than 14 edges,
and the bench cannot name a second, different overflowing word through the
ports.

Coverage and mutants were then run with this bench
(``signoff run signoff/stroker_c.toml --only coverage,mutants`` with its own
``--out``): lines 99.86%, branches 99.64%, all mutants 30 of 30 caught and
control mutants 19 of 20, the same as in run c4, with the same survivor (the
returned-valid register of ``fit_return`` is never reset). Gate simulation has
not been run with this bench, and will be at C's next whole sign-off.

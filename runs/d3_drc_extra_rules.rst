d3: the kit's extra DRC rules on the A, B and C layouts
=======================================================

``make drc-extra-a``, ``make drc-extra-b`` and ``make drc-extra-c`` ran on the
GDS of each stepping, rebuilt by make from commit 0cbe45c in an empty build
folder. The three final DEFs equal those that release 1.1 signed (run r11):
A and B as released in 1.0 (sha256 27ff6f8d... and a3a0cfc8...), C as in runs
c3 to c6 (0fd4ecc6...). Each target writes a copy of its committed sign-off
configuration with ``[decks] extra_rules`` turned on under ``build/drc_extra``
and runs the DRC check alone from it, at four cores, into an output folder of
its own.

Patience
--------

The command's time-out for a deck is 60 minutes, multiplied by the patience
(run d2 ran at 3 and stopped at 180 minutes). Run d1 took 9,540 s for the whole
deck on one layout, at four cores with nothing beside it. The targets set a
patience of 6, which allows 21,600 s, 2.3 times d1's time, so that a run keeps
room when it shares the machine with another extra-rules run and a sign-off
run. No run came near it: the longest took 7,823 s.

Memory and order
----------------

Each run holds the layout in the command's own process (4.3 GB) and runs up
to four KLayout decks at once, of 2 to 6 GB each, so it reached 19 GB. C
started first (20:31). A's first start (20:34) was ended at 20:42 by a
watch script, started beside the runs, that read the free memory every 10 s
and ended the run's process group when less than its floor was left. That
happened when 1 GB of the machine's 47 GB was left with C's run and C's
record run (run c6) beside it. A started again at 21:38, once C's short decks
had ended, and B at 22:57, once the release run r11 had ended. While the
release run ran beside them, a 40 GB swap file was added to the machine for
these runs, and a second watch script stopped a run
whose decks would have taken the last memory and let it go on once memory was
free again: C for 37 minutes in three stops, A for 22.5
minutes in one. B ran without a stop, beside the continuous-integration run
of run r11 for its first 15 minutes. The times below include the stops.

Results
-------

.. code-block:: text

    PASS  drc          3 of 3 items passed, 7823 s     (C stepping)
    PASS  drc          3 of 3 items passed, 6574 s     (A stepping)
    PASS  drc          3 of 3 items passed, 5251 s     (B stepping)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

=====================  ==============  ==============  ==============
Item                   A stepping      B stepping      C stepping
=====================  ==============  ==============  ==============
GDS against database   0 missing,      0 missing,      0 missing,
                       0 differ        0 differ        0 differ
KLayout rules          862             862             862
markers                0               0               0
front, back, wells     656, 672,       673, 662,       771, 698,
(s)                    634             669             776
extra0 to extra5 (s)   6,253, 903,     4,918, 854,     6,174, 944,
                       1,516, 2,899,   1,436, 1,520,   1,463, 1,463,
                       4,847, 2,330    3,471, 987      3,530, 912
whole run (s)          6,574           5,251           7,823
=====================  ==============  ==============  ==============

No marker was found on any stepping, so nothing needed a fix before release
1.1 and nothing is listed for a later release of A or B. The extra0 group,
which runs on one core, set each run's length. Metal density was not checked,
because the block carries no metal fill: the top fills the die, as the
integration notes state. The SRAM macros were checked at their boundary only,
as the kit's black boxes.

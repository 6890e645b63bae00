d2: the kit's extra DRC rules on both release 1.0 layouts
=========================================================

``make drc-extra-a`` and ``make drc-extra-b`` ran side by side on the GDS of
both steppings, rebuilt by make from commit 609de93 in an empty build folder.
Both final DEFs equal those of run r10 (sha256 27ff6f8d... and a3a0cfc8...).
Each target writes a copy of its committed sign-off configuration with
``[decks] extra_rules`` turned on under ``build/drc_extra`` and runs the DRC
check alone from it. A configuration without that line stops the target,
which was seen once on the limits file.

Neither run finished. The front-end, back-end and well rule groups completed
with no marker on either layout, but the extra rule groups were still running
when the command's time-out of 180 minutes ended them, so the check failed.

.. code-block:: text

    ERROR drc          2 of 3 items passed, 11402 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
    ERROR drc          2 of 3 items passed, 11454 s     (B stepping)

=====================  ====================  ====================
Item                   A stepping            B stepping
=====================  ====================  ====================
GDS against database   0 missing, 0 differ   0 missing, 0 differ
front, back, wells     0 markers             0 markers
extra rule groups      not finished          not finished
run time               11,402 s              11,454 s
=====================  ====================  ====================

Run d1 took 9,540 s for the same deck on one layout with four cores and
nothing beside it. Here two runs shared the machine at two cores each with
synthesis and layout runs, and the extra groups, which run on one core, took
longer than the time-out. The targets now give the command four cores and a
patience of 6, and the two steppings must run one after the other. The extra
rules are therefore still unchecked on the released layouts, and stay open in
``signoff/pending``.

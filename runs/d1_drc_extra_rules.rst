d1: DRC with the kit's extra rules
==================================

The sign-off command leaves the kit's extra DRC rules out of a release of
more than 10,000 cells, and the project's configuration does the same. The kit
allows no waiver, so the extra rules were run once on the A stepping's GDS, the
layout of runs r5 and r6 (the same final DEF), with a copy of
``signoff/stroker.toml`` in which ``[decks] extra_rules`` was true::

    signoff run stroker_extra.toml --only drc --out DIR -j 4

The deck ran on one core for most of its time.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 9540 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

=====================  ==========================================
Item                   Result
=====================  ==========================================
gds/wires              0 shapes of the database missing from the GDS
gds/cells              0 cells differ between the GDS and the database
deck                   862 KLayout rules, 0 markers
rule groups            front, back, wells, extra0 to extra5: 0 markers each
run time               9,540 s (2 h 39 min)
=====================  ==========================================

No marker needed a fix. Metal density was not checked, because the block
carries no metal fill: the top fills the die, as the integration notes state.
The SRAM macros were checked at their boundary only, as the kit's black boxes.

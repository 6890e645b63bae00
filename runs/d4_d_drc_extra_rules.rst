d4: the kit's extra DRC rules on the D layout
=============================================

The kit's extra DRC rules ran on the GDS of run v1 (final DEF sha256
0351c1f8..., GDS 916eced7...). The configuration was the one that ``make
drc-extra-d`` writes under ``build/drc_extra`` (``[decks] extra_rules``
turned on, patience 6 as in run d3) with one change: its GDS was a byte-for-byte
copy of ``build/d/layout/final.gds`` under ``build/drc_extra``, because
``build/d`` was to be rebuilt from the committed plan while the run went on.
The rebuilt GDS has the same sha256. The DRC check ran alone, at four
cores, from 03:48 to 04:50, beside the end of v1's sign-off run, v1's record
run and own checks, the CI run on commit 384e322 and the start of the release
run r12::

    signoff run build/drc_extra/stroker_d.toml --only drc -j 4 --out build/signoff/stroker-d.drc_extra

A 24 GB swap file was added to the machine for these runs as a reserve. At
each reading taken during the run, 10 to 22 GB of memory was in use and none
of the swap.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3731 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

=====================  ======================
Item                   D derivative
=====================  ======================
GDS against database   0 missing, 0 differ
KLayout rules          862
markers                0
front, back, wells     527, 568, 345 s
extra0 to extra5       3,453, 549, 1,281,
                       1,284, 1,705, 785 s
whole run              3,731 s
=====================  ======================

No marker was found. The run took about half of C's 7,823 s in run d3,
because the core is 22% smaller and nothing stopped it. Metal density was not
checked, for the reason given in run d3, and the SRAMs were checked as the
kit's black boxes.

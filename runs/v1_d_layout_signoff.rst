v1: the D derivative laid out and signed off
============================================

The plan taken in run g4 was built by ``make d-gds`` through the clock tree,
routing, the timing ECO stage and the GDS in ``build/d``, from the C
stepping's synthesized netlist. The final DEF has sha256 0351c1f8... and the
GDS 916eced7.... The same DEF came out again when ``build/d`` was rebuilt
from the committed plan (commit 3b38ece) and when the plan was built in a
scratch folder, so the layout repeats at eight threads.

Layout
------

The clock stage built a trunk of one buffer over 1,052 um and an H 533 um
across and 466 um up and down, and split 91 clock gates into 765 more
copies. Global routing after the tree and its repair left 24 tracks over the
adjusted capacity on 23 gcell edges, each with free tracks, at +0.347 ns of
setup and +0.065 ns of hold. Detailed routing ended with 0 violations and 0
antenna violations. The timing ECO stage moved the clock pins of two late
gate copies up the tree, which left the latest register 0.534 ns after the
earliest macro clock pin, and repaired on extracted wires to +0.350 ns of
setup and +0.047 ns of hold on the router's extraction.

An H set at 495 by 526 um, so that no tap stood in a channel, was built the
same way in a scratch folder. Its skew on the router's extraction was
0.548 ns against 0.477 ns for the widest H, and the widest H was kept
(Stroker specification, D derivative).

Sign-off
--------

``signoff run signoff/stroker_d.toml -j 6`` judged the layout in 1,650 s.
Every check passed but ``record``, which had no row for ``stroker-d`` yet.

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 425 s
    PASS  slack        39 of 39 items passed, 466 s
    PASS  routing      6 of 6 items passed, 1102 s
    PASS  power        4 of 4 items passed, 1174 s
    PASS  drc          3 of 3 items passed, 1282 s
    PASS  gatesim      24 of 24 items passed, 1422 s
    PASS  mutants      2 of 2 items passed, 1585 s
    PASS  ir           2 of 2 items passed, 1588 s
    PASS  lvs          11 of 11 items passed, 1648 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for stroker-d: run once with --record, and commit it
    SIGNOFF FAIL stroker-d (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record check's figures were then written by a run of the checks that give
them, as run c6 did for C::

    signoff run signoff/stroker_d.toml --record -j 4 --out build/signoff/stroker-d.record \
        --only design,bench,size,placement,routing,sdc,constrained,exceptions,slack,power,goals,record

The project's own checks (``make d-own-checks``) passed on the same layout,
with the sign-off parasitics:

.. code-block:: text

    clock_report: PASS clk insertion 2.417 ns at the slow corner, limit 3.000
    clock_report: PASS clk skew 0.529 ns over 17658 register and macro clock pins at the slow corner, limit 0.600
    reserve_report: PASS 2.650 ns, at least the 0.50 ns asked
    utilization: PASS starting utilization 60.02%, +0.02 points from the 60% target, limits 58% to 62%
    utilization: PASS die area 5748411 um2, 2730.24 x 2105.46 um, limit 5760000 um2
    check_floorplan: PASS
    SCAN PASS: 8 chains shifted 2424 cycles
    RESET X PASS

The placed netlist was proved equal to the C stepping's RTL (``make
d-equiv``, EQUIVALENT in 66 s). The routed netlist against the placed one
(``make d-equiv-routed``) was first left open twice by the checker's free
search of a relation between the registers, after 674 and 628 s, where the
same job decided the C stepping's pair in a minute. Both netlists have the
same 17,790 registers by name, so the job now pairs them one to one, and the
pair was EQUIVALENT register by register in 3 minutes (``tools/README.rst``).

D against C
-----------

C's figures are from run r11, D's from this run. The placed design by unit
is ``v1_d_floorplan_units.png`` and the routed layout ``v1_d_final.png``. Placed density is the cell
area after placement and repair over the rows outside the channels and the
empty regions (``make layout-figures``). Repair buffers count the buffers and
delay cells of the final layout beyond those of the synthesized netlist, the
clock tree's included.

=====================================  ======================  ======================
Figure                                 C stepping              D derivative
=====================================  ======================  ======================
die area                               7,354,525 um2           5,748,411 um2 (-21.8%)
core area                              7,188,907 um2           5,602,098 um2
starting utilization                   46.77%                  60.02%
placed density                         38.6%                   57.8%
routed wirelength                      8.645 m                 7.218 m
global-route overflow, after repair    30 tracks, 29 edges     24 tracks, 23 edges
setup slack, slow, ``func``            +0.162 ns               +0.271 ns
hold slack, fast                       +0.057 ns               +0.048 ns (``shift``)
clock insertion, slow                  2.599 ns                2.417 ns
clock skew, slow                       0.587 ns                0.529 ns
power at the workload, typical         207.2 mW                192.3 mW
static IR drop                         0.13%                   0.16%
placed cells                           122,053                 119,467
repair buffers and delay cells         20,369                  19,227
=====================================  ======================  ======================

The shorter wires take 14.9 mW off the power, 13.2 mW of it in the clock
tree. The IR drop rose by about the 28% by which the current a unit area rose,
as the plan expected.

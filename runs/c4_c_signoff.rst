c4: first whole sign-off of the C stepping
==========================================

``make c-signoff SIGNOFF_FLAGS=--release`` ran on the layout of run c3 (final
DEF sha256 ``0fd4ecc6...``), built by ``make c-gds`` from commit 6006124, with
the C testbench of run c2. It ran the command's whole configuration
``signoff/stroker_c.toml`` at six cores and then the project's own checks on
C's databases, netlist and RTL.

The first attempt did not finish. It ran beside the kit's extra DRC rules on
all three steppings, and the machine's 47 GB ran out after 9 minutes, so the
kernel stopped the sign-off command. The own checks that followed then found
no top in synthesis, because ``C_OWN_CHECKS`` held the double-quoted RTL list
inside double quotes and the shell split it. Each check now stands in single
quotes (commit 6006124). The failed synthesis removed ``build/c/synth``, and
``make c-synth`` wrote the same netlist again, so ``make c-gds`` found every
later stage up to date and the final DEF unchanged. The second attempt ran
with one extra DRC run beside it, which was stopped when free memory fell under 3 GB
(run d3), and finished.

.. code-block:: text

    PASS  bench        16 of 16 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 556 s
    PASS  coverage     3 of 3 items passed, 715 s
    PASS  slack        39 of 39 items passed, 1336 s
    PASS  lvs          11 of 11 items passed, 2975 s
    PASS  gatesim      24 of 24 items passed, 3681 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for stroker-c: run once with --record, and commit it
    SIGNOFF FAIL stroker-c (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    check_frozen: PASS
    clock_report: PASS clk insertion 2.599 ns at the slow corner, limit 3.000
    clock_report: PASS clk skew 0.587 ns over 17658 register and macro clock pins at the slow corner, limit 0.600
    reserve_report: PASS 3.072 ns, at least the 0.50 ns asked
    utilization: PASS starting utilization 46.77%, +0.77 points from the 46% target, limits 44% to 48%
    check_floorplan: PASS
    SCAN PASS: 8 chains shifted 2424 cycles
    RESET X PASS

Every check of the command passed except ``record``, which needs a row of
C's figures in ``runs/signoff.csv``. That row is written only by a whole run
with ``--record``, which was not made here, so C is not signed off yet. The
project's own checks all passed. The command's DRC ran the main rules only, as
at every release of over 10,000 cells, and the extra rules ran in run d3.

=====================================  ==============  ==============
Figure                                 A (run r10)     C (run c4)
=====================================  ==============  ==============
setup slack, func, slow                +0.134 ns       +0.162 ns
hold slack, fast, func and shift       +0.063 ns       +0.057 ns
clock insertion, skew, slow            2.521, 0.525    2.599, 0.587
decide-stage slack                     2.516 ns        3.072 ns
static IR drop, VDD and VSS            0.11%, 0.15%    0.13%, 0.13%
power at the workload, typical         210.5 mW        207.2 mW
throughput ratio                       0.971           0.980
line and branch coverage               99.86, 99.63%   99.86, 99.64%
mutants, all and control               100%, 95%       100%, 95%
logic cells (sign-off count)           86,978          88,816
placed cells, cell area                121,391, 2.171  122,053, 2.197 mm2
DRC (main rules), LVS                  0, clean        0, clean
scan shift                             2,334 cycles    2,424 cycles
bench runs, command's time             --              31.9 s
=====================================  ==============  ==============

The control mutant that survives is the one of A and B: the returned-valid
register of ``fit_return`` is never reset. The skew of 0.587 ns is 13 ps under
its limit, and 62 ps above A's, although the tree scripts are A's. The port
registers stay within 91 ps of the mean arrival at both corners.

The command timed the 12 bench runs at 31.9 s together, under the 40 s that
its bench check asks, so the 44 s of run c2 came from the bench build at -O0
and not from the runs.

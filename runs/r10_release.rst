r10: release 1.0, both steppings
================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
788e0ba, beside the project so that the lock was judged, with ``build/`` a
link to an empty cache folder. Make rebuilt the A stepping from synthesis to
GDS in 6 minutes, with the late-branch step of the timing ECO stage (run k3),
and its final DEF equals that of the development build byte for byte. To keep
the cores busy, ``make b-gds eco1 b-synth`` was started in the same checkout
once the A stepping's GDS stood, so that both ECO stages, their views and the
patched syntheses were built while the A sign-off ran, and ``b-signoff`` found
them up to date. The whole run took 2 hours 23 minutes at six sign-off cores.

.. code-block:: text

    SIGNOFF PASS stroker: 30 passed; not applicable: frozen, rebuilt, levels, faults
    clock_report: PASS clk skew 0.525 ns over 16936 register and macro clock pins at the slow corner, limit 0.600
    reserve_report: PASS 2.516 ns, at least the 1.00 ns asked
    FAIL  goals        3 of 4 items passed, 0 s
            fail throughput_ratio: 0.62032 (at least 0.95) [open: 0.620 on the B workload ...]
    SIGNOFF FAIL stroker-b (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
    SIGNOFF PARTIAL stroker-b1 (not signed off): 2 passed; ...
    clock_report: PASS clk skew 0.526 ns over 16951 register and macro clock pins at the slow corner, limit 0.600
    reserve_report: PASS 0.784 ns, at least the 0.00 ns asked

The A stepping is signed off: every check of the command passed, in both modes
at the slow, typical and fast corners, and the project's own checks passed
(clock report, decide-stage reserve, utilization, scan shift through the 8
chains of the final netlist, four-state reset of the RTL).

The B stepping passed 30 checks, among them DRC, LVS, the B testbench with its
flag run, coverage, mutants, gate simulation of both netlists, equiv, rtl,
frozen against A's routed database and slack. It failed only the throughput
goal, which stands in ``signoff/pending`` with its cause (Stroker
specification, Steppings), so it is not signed off. ECO 1's own counts and
proof (variant b1, ``--only equiv,frozen``) passed, and so did every own check
on B: the frozen macros and grid after each ECO, the clock report, the
decide-stage report at B's floor of 0 ns, utilization, scan shift on the B
netlist and the reset simulation of the B RTL.

=================================  ==============  ==============
Figure                             A               B
=================================  ==============  ==============
final DEF, sha256                  27ff6f8d...     a3a0cfc8...
setup slack, func, slow            +0.134 ns       +0.134 ns
hold slack, fast, func and shift   +0.063 ns       +0.063 ns
clock insertion, skew, slow        2.521, 0.525    2.522, 0.526
decide-stage slack                 2.516 ns        0.784 ns
static IR drop, VDD and VSS        0.11%, 0.15%    0.10%, 0.12%
power at the workload, typical     210.5 mW        147.9 mW
throughput ratio                   0.971           0.620, open
line and branch coverage           99.86, 99.63%   99.86, 99.64%
mutants, all and control           100%, 95%       100%, 95%
logic cells (sign-off count)       86,978          87,563
cell area                          2.171 mm2       2.174 mm2
DRC (main rules), LVS              0, clean        0, clean
scan shift                         2,334 cycles    2,336 cycles
=================================  ==============  ==============

ECO 1 added 119 cells and removed 8 against the A database, and ECO 2 added
13, removed 6 and resized 1 against ECO 1's, with no frozen cell moved. The
control mutant that survives on both is the returned-valid register's reset,
as in r8.

Not run in this checkout: the kit's extra DRC rules (left out of a release
above 10,000 cells by the command) and metal density, which the command does
not check on a block. The hand-off views of both steppings were built after
the run by ``make handoff`` in the same checkout.

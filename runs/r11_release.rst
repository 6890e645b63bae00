r11: release 1.1, three steppings
=================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
302f857, beside the project so that the lock was judged, with ``build/`` a
link to an empty cache folder. Make rebuilt the A stepping from synthesis to
GDS. Once A's GDS stood, ``make b-gds eco1 b-synth c-gds`` was started in the
same checkout, so that both ECO stages, the patched syntheses and the C
stepping's layout were built while the A sign-off ran, and ``b-signoff`` and
``c-signoff`` found them up to date. The run took 1 hour 57 minutes at six
sign-off cores (20:56 to 22:54), beside the extra DRC runs of run d3. Make
ended with exit 1, from the B stepping's throughput goal alone.

All three final DEFs equal those of the development build byte for byte, and
A's and B's equal run r10's:

=========  ===============  =======================================
Stepping   final DEF        sha256, first 16 digits
=========  ===============  =======================================
A          as r10           27ff6f8d0ebaf64e
B          as r10           a3a0cfc815d73f4f
C          as c3 to c6      0fd4ecc670ddb7de
=========  ===============  =======================================

.. code-block:: text

    SIGNOFF PASS stroker: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL stroker-b (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
            fail throughput_ratio: 0.62032 (at least 0.95) [open: 0.620 on the B workload ...]
    SIGNOFF PARTIAL stroker-b1 (not signed off): 2 passed; ...
    SIGNOFF PASS stroker-c: 30 passed; not applicable: frozen, rebuilt, levels, faults
    clock_report: PASS clk insertion 2.599 ns at the slow corner, limit 3.000
    clock_report: PASS clk skew 0.587 ns over 17658 register and macro clock pins at the slow corner, limit 0.600
    reserve_report: PASS 3.072 ns, at least the 0.50 ns asked
    utilization: PASS starting utilization 46.77%, +0.77 points from the 46% target, limits 44% to 48%
    check_floorplan: PASS
    scan_chains: PASS, 8 chains, 17790 flops
    SCAN PASS: 8 chains shifted 2424 cycles
    RESET X PASS

The A stepping is signed off again, as in release 1.0: every check of the
command passed in both modes at the slow, typical and fast corners, and every
own check passed. The B stepping stands as in release 1.0: 30 checks pass,
the throughput goal fails and stays in ``signoff/pending``, ECO 1's own counts
and proof pass as variant b1, and every own check on B passes.

The C stepping is signed off: SIGNOFF PASS with ``--release``, ``record``
among the 30 checks, and every own check passing: its macros and grid against
A's (``check-frozen``), the clock report, the decide-stage reserve of at least
0.5 ns, utilization and outline, the floorplan check, scan shift through the 8
chains of its final netlist and the four-state reset simulation of its RTL.
C's ``frozen`` check has nothing to judge in the command, because C is laid
out from the floorplan up; the own check holds it to A's macros, pins and
grid.

=================================  ==============  ==============  ==============
Figure                             A               B               C
=================================  ==============  ==============  ==============
setup slack, func, slow            +0.134 ns       +0.134 ns       +0.162 ns
setup slack, shift, slow           --              --              +1.011 ns
hold slack, fast, func and shift   +0.063 ns       +0.063 ns       +0.057 ns
clock insertion, skew, slow        2.521, 0.525    2.522, 0.526    2.599, 0.587
decide-stage slack                 2.516 ns        0.784 ns        3.072 ns
static IR drop, VDD and VSS        0.11%, 0.15%    0.10%, 0.12%    0.13%, 0.13%
power at the workload, typical     210.5 mW        147.9 mW        207.2 mW
throughput ratio                   0.971           0.620, open     0.980
line and branch coverage           99.86, 99.63%   99.86, 99.64%   99.86, 99.64%
mutants, all and control           100%, 95%       100%, 95%       100%, 95%
logic cells (sign-off count)       86,978          87,563          88,816
placed cells                       121,391         121,509         122,053
cell area                          2.171 mm2       2.174 mm2       2.197 mm2
DRC (main rules), LVS              0, clean        0, clean        0, clean
scan shift                         2,334 cycles    2,336 cycles    2,424 cycles
bench, command's own time          6.8 s           20.5 s          14.0 s
=================================  ==============  ==============  ==============

The C stepping's gate simulation passed all 24 items: every bench run, the
handoff run among them, on the synthesized and the final netlist from three
random starts and from all ones. The control mutant that survives on all
three is the returned-valid register's reset, as in r8 and r10.

The hand-off views of the three steppings were built after the run by
``make handoff`` in the same checkout, and each stepping's view check passed
(21 PASS lines in all). The C views' clock insertion, measured on the block
by that check, is 2.255 ns mean at the slow corner, 1.466 ns at the typical
and 1.012 ns at the fast, and 782 arcs of each C model lie within 3.1 ps of
the block.

Not run in this checkout: the kit's extra DRC rules, which the command leaves
out of a release above 10,000 cells; they ran from make in the development
build on the same three final DEFs (run d3). Metal density is not checked on
the block, which the top fills.

Continuous integration ran once on the same commit, ``bash .ci/run`` in a
fresh clone with an empty home folder and ``build/`` a link to an empty cache
folder, after the release run and beside two extra DRC runs of run d3. It
passed in 570 s, inside the 20-minute aim, with the C stepping's design and
bench checks among its steps (bench 16 of 16 items, 58 s).

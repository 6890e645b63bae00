r12: release 1.2, three steppings and the D derivative
======================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
384e322, beside the project so that the lock was judged, with ``build/`` a
link to an empty cache folder. Make rebuilt the A stepping from synthesis to
GDS. Once A's GDS stood, ``make b-gds eco1 b-synth c-gds d-gds`` was started
in the same checkout, so that both ECO stages, the patched syntheses and the
C and D layouts were built while the A sign-off ran, and ``b-signoff``,
``c-signoff`` and ``d-signoff`` found them up to date. The run took 8,325 s,
2 hours 19 minutes, at six sign-off cores (04:46 to 07:05). Make ended with
an error, from the B stepping's throughput goal alone.

All four final DEFs equal those of the development builds byte for byte, and
A's, B's and C's equal release 1.1's:

=========  ===============  =======================================
Stepping   final DEF        sha256, first 16 digits
=========  ===============  =======================================
A          as r10, r11      27ff6f8d0ebaf64e
B          as r10, r11      a3a0cfc815d73f4f
C          as r11           0fd4ecc670ddb7de
D          as v1, d4        0351c1f87e4b0429
=========  ===============  =======================================

.. code-block:: text

    SIGNOFF PASS stroker: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL stroker-b (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
    SIGNOFF PARTIAL stroker-b1 (not signed off): 2 passed; ...
    SIGNOFF PASS stroker-c: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stroker-d: 30 passed; not applicable: frozen, rebuilt, levels, faults
    clock_report: PASS clk insertion 2.417 ns at the slow corner, limit 3.000
    clock_report: PASS clk skew 0.529 ns over 17658 register and macro clock pins at the slow corner, limit 0.600
    reserve_report: PASS 2.650 ns, at least the 0.50 ns asked
    utilization: PASS starting utilization 60.02%, +0.02 points from the 60% target, limits 58% to 62%
    utilization: PASS die area 5748411 um2, 2730.24 x 2105.46 um, limit 5760000 um2
    check_floorplan: PASS
    scan_chains: PASS, 8 chains, 17790 flops
    SCAN PASS: 8 chains shifted 2424 cycles
    RESET X PASS
    [eqcheck] Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...     (D placed against C's RTL)
    [eqcheck] Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...     (D routed against placed)

The A and C steppings are signed off again, as in release 1.1, and B stands
as before: 30 checks pass, the throughput goal fails and stays in
``signoff/pending``, and every own check on B passes. The D derivative is
signed off: SIGNOFF PASS with ``--release``, ``record`` and the die-area goal
among the 30 checks, and every own check passing, the two proofs included.

=================================  ==============  ==============  ==============  ==============
Figure                             A               B               C               D
=================================  ==============  ==============  ==============  ==============
die area                           7,354,525 um2   as A            as A            5,748,411 um2
setup slack, func, slow            +0.134 ns       +0.134 ns       +0.162 ns       +0.271 ns
setup slack, shift, slow           +2.559 ns       +2.559 ns       +1.011 ns       +2.649 ns
hold slack, fast, func             +0.063 ns       +0.063 ns       +0.057 ns       +0.062 ns
hold slack, fast, shift            +0.063 ns       +0.063 ns       +0.057 ns       +0.048 ns
clock insertion, skew, slow        2.521, 0.525    2.522, 0.526    2.599, 0.587    2.417, 0.529
decide-stage slack                 2.516 ns        0.784 ns        3.072 ns        2.650 ns
static IR drop, worst rail         0.15%           0.12%           0.13%           0.16%
power at the workload, typical     210.5 mW        147.9 mW        207.2 mW        192.3 mW
throughput ratio                   0.971           0.620, open     0.980           0.980
line and branch coverage           99.86, 99.63%   99.86, 99.64%   99.86, 99.64%   99.86, 99.64%
mutants, all and control           100%, 95%       100%, 95%       100%, 95%       100%, 95%
logic cells (sign-off count)       86,978          87,563          88,816          88,816
placed cells                       121,391         121,509         122,053         119,467
cell area                          2.171 mm2       2.174 mm2       2.197 mm2       2.151 mm2
DRC (main rules), LVS              0, clean        0, clean        0, clean        0, clean
scan shift                         2,334 cycles    2,336 cycles    2,424 cycles    2,424 cycles
=================================  ==============  ==============  ==============  ==============

The D derivative's gate simulation passed all 24 items, as C's. The control
mutant that survives on all four is the returned-valid register's reset.

The hand-off views of the four steppings were built after the run by ``make
handoff`` in the same checkout, A and B while C's sign-off ran, C while D's
ran, and D's last, and each stepping's view check passed (28 PASS lines in
all). D's views hold its pin order as ``stroker_pin_order.tcl``. D's clock
insertion, measured on the block by that check, is 2.125 ns mean at the slow
corner, 1.376 ns at the typical and 0.951 ns at the fast, and 782 arcs of each
D model lie within 3.5 ps of the block.

Not run in this checkout: the kit's extra DRC rules, which the command leaves
out of a release above 10,000 cells; they ran on the same D final DEF in the
development build (run d4), and on A, B and C in run d3. The routed proofs of
A and of both ECOs (``make equiv-routed``, ``equiv-eco1``, ``equiv-eco2``) are
not part of the release's checks; at this commit their job paired the
registers and left them open, so they were run again with the job of commit
92fb444 in the development build, on final DEFs equal to these, and all
three were EQUIVALENT. Metal density is not checked on the block, which the
top fills.

Continuous integration ran once on the same commit, ``bash .ci/run`` in a
fresh clone with an empty home folder and an empty build folder, before the
release run and beside the extra DRC run of d4. It passed in 684 s, inside
the 20-minute aim, with D's flow through placement, its floorplan check and
its early sign-off among its steps.

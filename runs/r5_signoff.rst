r5: whole sign-off of the frozen RTL
====================================

Run r5 is r4 with the ring node's spare island inside the ring node's region,
where the floorplan check had failed r4's island at 90.6 um from the ring
node's centre (now 21.3 um). It is the layout of the frozen RTL (commit
34977c7) built by ``make gds`` from commit 556c13e: 6,370 sites by 622 rows,
the capture registers at the SRAM pins and the timing ECO stage after detailed
routing. Global routing put 25 to 44 tracks over the router's reserve and none
over the real capacity. Detailed routing and the ECO's reroute left no
violation. The whole sign-off run, in ``func`` and ``shift`` at the slow,
typical and fast corners, ended SIGNOFF PASS with ``--record``:

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS stroker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ======================  =========================
Figure                         Value                   Limit
=============================  ======================  =========================
setup slack, func, slow        +0.238 ns               0
setup slack, shift, slow       +2.567 ns               0
hold slack, func, fast         +0.078 ns               0
hold slack, shift, fast        +0.049 ns               0
clock latency (sign-off)       2.273 ns                --
clock skew (sign-off)          0.278 ns                --
port skew                      0.100 ns                0.3 ns (0.5 with macros)
power, workload                210.1 mW                --
static IR drop                 0.13% (1.56 mV)         3%
placed cells                   120,391                 --
cell area                      2.157 mm2               --
wire length                    8.21 m                  --
lines, branches covered        99.86%, 99.63%          90%, 90%
mutants caught                 100%, control 90%       26 of 30, 14 of 20
throughput ratio               0.971                   0.95
=============================  ======================  =========================

The project's own checks on the same layout, with the sign-off command's
extraction:

.. code-block:: text

   clock_report: PASS clk insertion 2.511 ns at the slow corner, limit 3.000
   clock_report: PASS clk skew 0.508 ns over 16936 register and macro clock pins at the slow corner, limit 0.600
   clock_report: INFO clk mean arrival 2.387 ns at the slow corner, 1.069 ns at the fast corner
   clock_report: PASS 0 port register arrivals beyond their limit of the mean
   utilization: PASS starting utilization 46.01%, +0.01 points from the 46% target, limits 44% to 48%
   utilization: PASS aspect ratio 1.300 (width over height), target 1.30, limits 1.25 to 1.35
   scan_chains: lengths 2133 to 2134, balance 1
   SCAN PASS: 8 chains shifted 2334 cycles
   RESET X PASS

The insertion and skew of the project's script count every register and macro
clock pin at its latest arrival, so they read higher than the sign-off
command's figures, which are taken from the timing paths. Both are within the
limits. The DRC ran the kit's main rules without the extra rules, as a release
of a design over 10,000 cells does, and did not check density. The two macros
are the kit's and were checked at their pins alone. The equivalence with the
RTL rests on random cycles for 1,109 of 56,206 compare points.

The testbench changed after this run (a check of RUN across a core reset and a
fix to its credit model). Run r6 is ``make signoff`` in a clean checkout of
commit 06ff66f, with ``build/`` a link to an empty cache folder. It rebuilt the
block from synthesis to GDS with a final DEF identical to r5's, byte for byte,
ran the whole sign-off on it with the new testbench and then the project's own
checks:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS stroker: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   clock_report: PASS
   reserve_report: PASS 2.641 ns, at least the 1.00 ns kept for the near-parallel ECO
   utilization: PASS
   SCAN PASS: 8 chains shifted 2334 cycles
   RESET X PASS

The lock check was not applicable there only because the clean checkout stood
outside the project's own folder, where the locked limits are not found; it
passes in the project.

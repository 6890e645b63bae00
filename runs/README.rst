Runs
====

Each row is a run of the flow that decided something. Slack is at the slow
corner with 5% derates and 0.2 ns setup uncertainty, on estimated wires until
routing. Area is the standard-cell area without the macros. A record for each
row stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold func (ns)
     - Hold shift (ns)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
   * - s1
     - first full RTL, 28 contexts
     - synthesis
     - +0.007 (estimate)
     - 0
     - --
     - --
     - --
     - --
     - 102,734
     - 1.819
   * - s2
     - as s1, 24 contexts
     - synthesis
     - +0.007 (estimate)
     - 0
     - --
     - --
     - --
     - --
     - 102,503
     - 1.810
   * - p1
     - as s2
     - placement with repair
     - +0.153
     - 0
     - not run
     - not run
     - 0.099 (placer)
     - not run
     - 110,000 (with ties and buffers)
     - 2.15 (scan, repaired)
   * - g1
     - as s2
     - global route of p1
     - +0.046
     - 0
     - not run
     - not run
     - 664 tracks
     - not run
     - as p1
     - as p1
   * - s3
     - loop and analysis reduced
     - synthesis
     - +0.01 (estimate)
     - 0
     - --
     - --
     - --
     - --
     - 89,423
     - 1.530
   * - p2
     - as s3, outline of s2
     - placement with repair
     - +0.224
     - 0
     - not run
     - not run
     - 0.099 (placer)
     - not run
     - as s3 with ties and buffers
     - --
   * - p3
     - as s3, outline from s3
     - placement with repair
     - +0.117
     - 0
     - not run
     - not run
     - 0.099 (placer)
     - not run
     - as s3 with ties and buffers
     - --
   * - g2
     - as s3
     - global route of p3
     - -0.302
     - -0.818
     - not run
     - not run
     - 1,285 tracks
     - not run
     - as p3
     - as p3
   * - p4
     - as s3, with spare islands
     - placement with repair
     - +0.158
     - 0
     - not run
     - not run
     - 0.099 (placer)
     - not run
     - as p3 with 88 spare cells
     - --
   * - g3
     - as s3
     - global route of five placements, trial d taken
     - +0.130 (placed, d)
     - 0
     - not run
     - not run
     - 9 tracks over the reserve (d)
     - not run
     - as p4
     - --
   * - c1
     - as s3
     - own trunk and H-tree, a tree for each tap and gated net
     - -0.572
     - --
     - --
     - --
     - --
     - not run
     - --
     - --
   * - c2
     - as s3
     - one tree through the clock gates, balanced
     - +0.020
     - 0
     - +0.049 (placed tree)
     - not run
     - --
     - not run
     - 8,789 clock buffers
     - --
   * - c3
     - as s3
     - c2 with the wide clock gates split
     - +0.210
     - 0
     - +0.046 (placed tree)
     - not run
     - 35 tracks over the reserve
     - 0 (router)
     - 1,055 gate copies
     - --
   * - r1
     - as s3
     - routed, GDS, first whole sign-off (stopped in DRC)
     - +0.291 (sign-off)
     - 0
     - not recorded
     - +0.032 (fast)
     - 0
     - 0 (router)
     - 425,343 with fillers
     - --
   * - r2
     - as s3, ring node region
     - routed, GDS, whole sign-off (three runs)
     - -0.359 (shift recovery)
     - --
     - not recorded
     - +0.045 (fast)
     - 64 to 441 tracks over the reserve
     - 0 (router, DRC, LVS)
     - --
     - 2.13
   * - r3
     - frozen, 34977c7
     - routed, GDS, whole sign-off
     - -0.128 (sign-off)
     - -0.324
     - --
     - --
     - 28 tracks over the reserve
     - 0 (router)
     - --
     - --
   * - r4
     - as r3
     - capture registers at the SRAM pins, timing ECO, sign-off through slack
     - +0.136 (sign-off)
     - 0
     - +0.065 (fast)
     - not run
     - 63 tracks over the reserve
     - 0 (router)
     - --
     - --
   * - r5
     - frozen, 34977c7
     - routed, GDS, whole sign-off: SIGNOFF PASS
     - +0.238 (sign-off)
     - 0
     - +0.078 (fast)
     - +0.049 (fast)
     - 44 tracks over the reserve, none over capacity
     - 0 (router, DRC, LVS)
     - 120,391 placed
     - 2.157
   * - r6
     - frozen, 34977c7, testbench of 06ff66f
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, record within 2%
     - +0.238 (sign-off)
     - 0
     - +0.078 (fast)
     - +0.049 (fast)
     - as r5, same DEF
     - 0 (router, DRC, LVS)
     - 120,391 placed
     - 2.157
   * - d1
     - frozen, 34977c7
     - the kit's extra DRC rules on the GDS of r5 and r6
     - --
     - --
     - --
     - --
     - --
     - 0 (862 rules)
     - --
     - --
   * - r7
     - frozen, 34977c7, commit 19e6afe
     - ``make signoff`` with ``--release`` from a clean checkout: SIGNOFF PASS, lock judged
     - +0.238 (sign-off)
     - 0
     - +0.078 (fast)
     - +0.049 (fast)
     - as r5, same DEF
     - 0 (router, DRC, LVS)
     - 120,391 placed
     - 2.157
   * - b1
     - A with ECO 1 and ECO 2 (patches)
     - both ECOs on the routed A database, B sign-off through slack, frozen and equiv
     - +0.140 (sign-off)
     - 0
     - +0.078 (fast)
     - +0.061 (fast)
     - incremental, 0 violations
     - 0 (router); LVS clean on the first trial
     - 93 added, 14 removed
     - --
   * - r8
     - frozen, pins from the pin order, commit c0a2a22
     - ``make a-signoff`` with ``--release`` from a clean checkout: every layout check passes, ``record`` fails on the old figures, own skew 0.605 ns
     - +0.175 (sign-off)
     - 0
     - +0.063 (fast)
     - +0.063 (fast)
     - 0 violations
     - 0 (router, DRC, LVS)
     - 121,391 placed
     - 2.171
   * - b2
     - A with both ECOs, midpoint-normal rule, commit 830e2b5
     - both ECOs on the r8 database through make; B bench, coverage, crossings, slack, electrical, equiv and frozen pass
     - +0.175 (sign-off)
     - 0
     - +0.063 (fast)
     - +0.063 (fast)
     - incremental, 0 violations
     - 0 (router)
     - 131 added, 14 removed
     - --
   * - r9
     - A of r8 with both ECOs, commit be29a1c
     - ``make b-signoff`` with ``--release`` from the clean checkout: 29 checks pass, throughput goal and record fail, own skew 0.616 ns
     - +0.175 (sign-off)
     - 0
     - +0.063 (fast)
     - +0.063 (fast)
     - incremental, 0 violations
     - 0 (router, DRC, LVS)
     - 121,508 placed
     - 2.173
   * - k1
     - as r8
     - timing ECO with the root buffer taken out of nine late gated branches; sign-off slack and electrical: skew 0.988 ns
     - +0.139 (sign-off)
     - 0
     - +0.063 (fast)
     - not read
     - 0 violations
     - 0 (router)
     - as r8
     - --
   * - k2
     - as r8
     - timing ECO with 52 late gates moved up the tree in two passes; global routes only: latest register 2.608 ns
     - not run
     - --
     - --
     - --
     - 0 violations
     - 0 (router)
     - as r8
     - --
   * - k3
     - as r8, commit a7d6f1c
     - timing ECO with the late-branch step, nine gates moved; sign-off slack, electrical and record, own clock report: skew 0.525 ns
     - +0.134 (sign-off)
     - 0
     - +0.063 (fast)
     - +0.063 (fast)
     - 0 violations
     - 0 (router)
     - as r8
     - 2.171
   * - r10
     - frozen, late-branch step, both ECOs, commit 788e0ba
     - ``make signoff`` with ``--release`` from a clean checkout, release 1.0: A SIGNOFF PASS, B 30 checks pass and the throughput goal fails, every own check passes
     - +0.134 (sign-off)
     - 0
     - +0.063 (fast)
     - +0.063 (fast)
     - 0 violations
     - 0 (router, DRC, LVS)
     - 121,391 (A), 121,509 (B) placed
     - 2.171 (A), 2.174 (B)
   * - d2
     - released A and B, commit 609de93
     - ``make drc-extra-a`` and ``drc-extra-b`` side by side: front, back and well groups 0 markers on both, extra groups stopped by the 180-minute time-out
     - --
     - --
     - --
     - --
     - --
     - not finished (extra groups)
     - as r10
     - as r10
   * - m1
     - reference model, B rules
     - C stepping options scheduled on the B workload: hand-off buffer of 2 entries 0.985, cut in curve analysis 0.640 at best
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - c1
     - C stepping, hand-off buffer, not simulated
     - ``make c-gds``: synthesis to GDS from the floorplan up; router figures only, sign-off not run
     - +0.295 (router)
     - --
     - +0.060 (router)
     - not run
     - not read
     - not run
     - 91,248 synthesized
     - --
   * - c2
     - C stepping, buffer write fixed
     - C testbench: 12 runs fail on the c1 RTL, all 12 pass after the fix; workload 0.8400 tests a cycle (ratio 0.980), arcs 0.955
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - c3
     - C stepping as c2
     - ``make c-gds``: synthesis to GDS of the fixed RTL; sign-off slack and electrical pass, other checks not run
     - +0.162 (sign-off)
     - 0
     - +0.057 (sign-off, both modes)
     - as func
     - not read
     - not run
     - 91,350 synthesized
     - --
   * - d3
     - A and B as r10, C as r11, commit 0cbe45c
     - ``make drc-extra-a``, ``-b`` and ``-c``: the kit's deck with its extra rules, 862 rules, at four cores and patience 6, PASS on all three in 6,574, 5,251 and 7,823 s
     - --
     - --
     - --
     - --
     - --
     - 0 (extra rules, A, B, C)
     - as r10, r11
     - as r10, r11
   * - c4
     - C stepping as c2, layout of c3
     - ``make c-signoff`` with ``--release``: 29 checks pass, ``record`` fails for want of a row, every own check passes
     - +0.162 (sign-off)
     - 0
     - +0.057 (fast)
     - +0.057 (fast)
     - 0 violations
     - 0 (router, DRC, LVS)
     - 122,053 placed
     - 2.197
   * - c5
     - C testbench with the overflow sweep and the refusal trials
     - C bench alone: 12 runs pass in 32.5 s, phases 0 to 6 reached, pairs 14 and 15 edges apart, refusal forced twice
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - c6
     - C stepping as c5, layout of c3
     - figures of the C stepping written to ``runs/signoff.csv`` by a run with ``--record``; 11 checks pass
     - +0.162 (sign-off)
     - 0
     - +0.057 (fast)
     - --
     - 0 violations
     - --
     - 91,350 synthesized
     - 2.197
   * - w1
     - A, B and C sources, commit ec6a481
     - workload runs of the three testbenches read back: 24,376, 106,420 and 67,358 cycles
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - r11
     - C stepping as c5, A and B as r10, commit 302f857
     - ``make signoff`` with ``--release`` from a clean checkout, release 1.1: A and C SIGNOFF PASS, B 30 checks pass and the throughput goal fails, every own check passes; ``make handoff`` views checked for all three
     - +0.134 (A, B), +0.162 (C)
     - 0
     - +0.063 (A, B), +0.057 (C)
     - +0.063 (A, B), +0.057 (C)
     - 0 violations
     - 0 (router, DRC, LVS)
     - 121,391 (A), 121,509 (B), 122,053 (C) placed
     - 2.171 (A), 2.174 (B), 2.197 (C)
   * - g4
     - C stepping's netlist in the D outline, plans a to g
     - global route without a tree of seven floorplans; g taken (stack column under the output column, two empty regions)
     - +0.366 (g, global route)
     - 0
     - --
     - --
     - 42 tracks over the adjusted capacity (g), 714 to 3,736 (a to f)
     - --
     - 105,758 placed (g)
     - 1.932 (g)
   * - v1
     - C stepping's netlist in the D outline, plan g of g4
     - GDS; sign-off: 29 checks pass and ``record`` wants a row, written by a run with ``--record``; every own check passes
     - +0.271 (sign-off)
     - 0
     - +0.062 (fast)
     - +0.048 (fast)
     - 24 tracks over the adjusted capacity after repair
     - 0 (router, DRC, LVS)
     - 119,467 placed
     - 2.151
   * - d4
     - D layout of v1
     - the kit's extra DRC rules on D's GDS, 862 rules, 3,731 s
     - --
     - --
     - --
     - --
     - --
     - 0 (extra rules)
     - as v1
     - as v1
   * - r12
     - A, B and C as r11, D as v1, commit 384e322
     - ``make signoff`` with ``--release`` from a clean checkout, release 1.2: A, C and D SIGNOFF PASS, B 30 checks pass and the throughput goal fails, every own check passes; ``make handoff`` views checked for all four
     - +0.134 (A, B), +0.162 (C), +0.271 (D)
     - 0
     - +0.063 (A, B), +0.057 (C), +0.062 (D)
     - +0.063 (A, B), +0.057 (C), +0.048 (D)
     - 0 violations
     - 0 (router, DRC, LVS)
     - 121,391 (A), 121,509 (B), 122,053 (C), 119,467 (D) placed
     - 2.171 (A), 2.174 (B), 2.197 (C), 2.151 (D)
   * - c7
     - C stepping with two entries (release 1.2) and with three
     - RTL testbench: the workload from all 28 start slots, twelve runs on three entries
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - c8
     - C stepping with three hand-off entries, commit 158d90c
     - GDS; sign-off with ``--record``: 29 checks pass; every own check passes (clock skew after the macro clock delay)
     - +0.129 (sign-off)
     - 0
     - +0.037 (fast)
     - +0.037 (fast)
     - 35 tracks over the adjusted capacity after repair
     - 0 (router, DRC, LVS)
     - 124,032 placed
     - 2.231
   * - v2
     - C's three-entry netlist in the D outline, commit 158d90c
     - GDS; sign-off with ``--record``: 29 checks pass; own checks pass but the placed netlist's proof, still running when this row was written
     - +0.229 (sign-off)
     - 0
     - +0.045 (fast)
     - +0.045 (fast)
     - 39 tracks over the adjusted capacity after repair
     - 0 (router, DRC, LVS)
     - 119,314 placed
     - 2.177
   * - r13
     - A and B as r10, C and D with three hand-off entries, commits 158d90c (A, B) and 0b809f2 (C, D)
     - ``make a-signoff``, ``b-signoff``, ``c-signoff`` and ``d-signoff`` with ``--release`` in clean checkouts, release 1.3: A, C and D SIGNOFF PASS, B 30 checks pass and the throughput goal fails, every own check passes; C's and D's views checked
     - +0.134 (A, B), +0.112 (C), +0.170 (D)
     - 0
     - +0.063 (A, B), +0.078 (C), +0.018 (D)
     - +0.063 (A, B), +0.083 (C), +0.018 (D)
     - 0 violations
     - 0 (router, DRC, LVS)
     - 121,391 (A), 121,509 (B), 123,030 (C), 119,333 (D) placed
     - 2.171 (A), 2.174 (B), 2.245 (C), 2.176 (D)
   * - m2
     - reference model's unit normal
     - every shifted direction ``v`` of the first octant, and the largest lost fractions for ``d`` of up to 21 bits
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - --

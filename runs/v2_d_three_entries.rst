v2: the D derivative laid out with the three-entry netlist
==========================================================

``make d-gds`` laid out the C stepping's three-entry netlist (run c8) in the D
plan of run g4, with the project's flow and no setting changed, from the
floorplan to the GDS in ``build/d``, in about 5 minutes at eight threads.
Detailed routing ended with 0 violations, and the router's timing after the
timing ECO stage was +0.256 ns of setup and +0.035 ns of hold.

First layout: one capacitance miss
----------------------------------

The sign-off command's timing and electrical checks then failed one pin:

.. code-block:: text

    signoff run signoff/stroker_d.toml --only slack,electrical,clocks -j 4 --out build/signoff/d-timing
    FAIL  electrical   17 of 19 items passed, 382 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_stack.gen_macro[1].u_sram.u_macro/A_DOUT[61] 65.45 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_stack.gen_macro[1].u_sram.u_macro/A_DOUT[61] 65.45 fF (at most 64)
    PASS  slack        39 of 39 items passed, 383 s

The pin drives a capture register, ``u_stack.stack_rdata[125]``, that the
placement script should put at the pin. In the placed design the register
stood at x = 1,745 um, about 900 um west of the pin, with a buffer at the pin
that later repairs pulled 540 um towards the register. Timing-driven global
placement had put a buffer and an inverter pair on that net, and the search
from each SRAM output to its capture register follows buffers only, so it
never reached the register: it moved 562 registers, against 569 in the C
layout.

Two changes were tried first and dropped, since neither reached the cause:
a capacitance margin of 15% in the routed repair, whose design repair then
reported every SRAM output pin as unmet and left the register where it was,
and holding the capture cells fixed through placement's repairs, which kept
the buffer near the pin but could not move a register that the search had
not found.

Fix and second layout
---------------------

Where the plan asks, the search now follows inverters as well as buffers
(``plan_capture_inverters`` in ``flow/plan_d.tcl``, commit d91fc57). It then
moved 569 capture registers, and ``u_stack.stack_rdata[125]`` stands at
(2,657, 227) um, beside its pin. A's placement with the changed script is byte
for byte as before, so A, B and C keep their layouts.

Clock skew
----------

The first whole sign-off run of the second layout passed every layout check,
and its clock report failed:

.. code-block:: text

    clock_report: PASS clk insertion 2.464 ns at the slow corner, limit 3.000
    clock_report: FAIL clk skew 0.636 ns over 17927 register and macro clock pins at the slow corner, limit 0.600

Output macro 1's clock pins came at 1.827 ns, 0.04 ns before any other macro's,
and the latest registers were stack capture registers at 2.463 ns. The timing
ECO stage's gate moves had stopped at 0.623 ns on the routes' estimate, because
the next move made another branch later. The stage now delays the earliest
macro's clock pins with a buffer in front of each pin, as for C (run c8,
commit 158d90c). It delayed output macro 1 and intake macro 3, and the estimate
fell to 0.526 ns.

=============================  ================  ===============  ===============  ===============
Figure                         v1, two entries   v2, first        v2, second       v2, final
=============================  ================  ===============  ===============  ===============
capture registers at pins      --                562              569              569
router's setup slack           +0.350 ns         +0.256 ns        +0.290 ns        +0.284 ns
router's hold slack            +0.047 ns         +0.035 ns        +0.057 ns        +0.057 ns
global route over capacity     24 tracks         56 tracks        39 tracks        39 tracks
detailed route violations      0                 0                0                0
sign-off capacitance misses    0                 1 pin            0                0
clock skew, slow, sign-off     0.529 ns          --               0.636 ns         0.566 ns
=============================  ================  ===============  ===============  ===============

Sign-off
--------

``make d-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` then judged the final
layout (final DEF sha256 c00c1de0...) beside C's run and wrote D's figures
into ``runs/signoff.csv``.

.. code-block:: text

    PASS  slack        39 of 39 items passed, 679 s
    PASS  routing      6 of 6 items passed, 1964 s
    PASS  lvs          11 of 11 items passed, 2071 s
    PASS  drc          3 of 3 items passed, 2164 s
    PASS  gatesim      24 of 24 items passed, 2497 s
    PASS  ir           2 of 2 items passed, 2660 s
    PASS  mutants      2 of 2 items passed, 2733 s
    SIGNOFF PASS stroker-d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    clock_report: PASS clk skew 0.566 ns over 17927 register and macro clock pins at the slow corner, limit 0.600
    reserve_report: PASS 2.921 ns, at least the 0.50 ns asked
    utilization: PASS starting utilization 60.34%, +0.34 points from the 60% target, limits 58% to 62%

=================================  ==============  ==============
Figure                             D, two entries  D, three
                                   (run v1)        entries (v2)
=================================  ==============  ==============
setup slack, func, slow            +0.271 ns       +0.229 ns
hold slack, fast                   +0.048 ns       +0.045 ns
clock insertion, skew, slow        2.417, 0.529    2.464, 0.566
decide-stage slack                 2.650 ns        2.921 ns
static IR drop, worst rail         0.16%           0.12%
power at the workload, typical     192.3 mW        195.8 mW
placed cells                       119,467         119,314
cell area                          2.151 mm2       2.177 mm2
starting utilization               60.02%          60.34%
=================================  ==============  ==============

The floorplan and scan checks, the scan shift, the reset simulation and the
routed netlist's proof against the placed one (register by register) passed.
The proof of the placed netlist against C's RTL, which took 66 s in run v1,
had not ended when this record was written. A first attempt, made while four
sign-off runs shared the machine, ran out of its budget after 2,661 s with no
relation found between the registers. Not run here: the kit's extra DRC rules.

This layout is not the released one. The proof of D's placed netlist against
the RTL then ran out of its budget, because the buffer's read of entry 3 was
undefined in the RTL. Commit 1c2d3bd keeps that read in range, and the release
run r13 laid D out again from synthesis with the same flow.

c3: layout of the fixed C RTL
=============================

``make c-gds`` laid out the C RTL of run c2, with the hand-off buffer's write
fixed, from synthesis to GDS in ``build/c`` with the project's flow scripts
and no setting of its own, in about 7 minutes at 8 threads.

=============================  ===============  ===============
Figure                         c1 (faulty)      c3
=============================  ===============  ===============
synthesized cells              91,248           91,350
registers                      17,779           17,778
router's setup slack, func     +0.295 ns        +0.294 ns
router's hold slack            +0.060 ns        +0.058 ns
antenna violations             0                0
=============================  ===============  ===============

The figures are the router's own, after the timing ECO stage. The fix removed
one register and its gate, and moved the count by the synthesis's own spread.

Not run: the sign-off command and the project's own checks on this layout, so
its timing at the sign-off extraction, the decide reserve, the clock skew,
DRC, LVS and IR drop are unknown.

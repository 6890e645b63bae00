c1: first layout of the C stepping
==================================

``make c-gds`` synthesized the C sources (the B stepping's patched copies with
``stepping_c/handoff_rtl.patch``) and laid them out by the project's flow
scripts from the floorplan up in ``build/c``, with no setting of its own. The
die, pin order, macro placement and grid scripts are A's.

=============================  ===============  ===============
Figure                         A (same build)   C
=============================  ===============  ===============
synthesized cells              89,591           91,248
registers                      17,054           17,779
fit loop cells                 54,033           55,649
synthesis estimate, slack      +0.07 ns         +0.06 ns
router's setup slack, func     +0.271 ns        +0.295 ns
router's hold slack            +0.057 ns        +0.060 ns
antenna violations             0                0
=============================  ===============  ===============

The figures are the router's own, on its extraction, after the timing ECO
stage. Both layouts report about 228 capacitance limits at the SRAM data
outputs in the router's repair, as A did in every earlier run. The die area of
both DEFs is the same.

Not run: the sign-off command on C, the own checks on C, and any simulation of
the C RTL. The RTL passed a Verilator lint alone, and the C testbench was still
being written, so nothing here shows that the C stepping works.

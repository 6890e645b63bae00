p1: first placement of the full RTL
===================================

The netlist of s2 was placed in the provisional outline sized from it
(3,209 x 2,468 um core, 46% starting utilization with the scan swap), with the
intake macros in a west column, the output macros in an east column and the
stack macros at the centre.

Global placement ended at an overflow of 0.099 with timing-driven and
routability-driven modes on, at a target density of 0.60. Repair added 1,504
buffers for slew and capacitance and 3,894 tie cells, and took the
utilization to 47.8%.

========================================  ===========
Figure                                    Value
========================================  ===========
worst setup slack, slow corner            +0.153 ns
total negative slack                      0
decide stage and control-point select     3.09 ns
worst path                                stack read data into its capture register
========================================  ===========

The closest paths are the SRAM read data into the capture registers at the
stack macros (6.23 ns of 6.38 ns). The placed design is within the 5% of the
period that the trial asks for, and the decide reserve is kept.

Not run at this stage: clock tree, hold, routing and the sign-off timing with
extracted parasitics. The picture of this run was replaced by that of p3.

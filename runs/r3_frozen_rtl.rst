r3: the frozen RTL in the outline derived from it
=================================================

Run r3 is the first layout of the frozen RTL (commit 34977c7), in the outline
derived from its scan netlist: 6,370 sites by 622 rows, 46.0% starting
utilization. It carries r2's fixes, the 80 um intake port strip and the output
column 300 um north of centre. The flow repeats exactly: a second build of the
same inputs gave the same placement and routed DEF, byte for byte.

Global routing put 28 tracks over the router's reserve and none over the real
capacity, against 441 in the last run of r2, and detailed routing ended with
no violation. The whole sign-off run on r3 then failed setup at the slow corner:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.12834 ns (at least 0),
         u_stack.gen_macro[2].u_sram.u_macro/A_DOUT[34] to u_stack.stack_rdata[162]$_DFF_P_/D;
         11 of 36445 endpoints miss, by 0.3238 ns in all

.. code-block:: text

   5.4507    7.6127 ^ u_stack.gen_macro[2].u_sram.u_macro/A_DOUT[34]
   0.1019    7.7146 ^ rebuffer7739/X (sg13g2_buf_1)
   0.9150    8.6296 ^ rebuffer39476/X (sg13g2_buf_1)        194.9 fF, slew 1.230 ns
   0.1143    8.7439 ^ u_stack.stack_rdata[162]$_DFF_P_/D    library setup time 0.602 ns

The register that captures the stack's read data stood about 1 mm from the
macro pin, towards the loop logic it feeds, so the 5.45 ns read access was
followed by a long wire on a minimum-size buffer. The placer had left most SRAM
capture registers so. The architecture puts each such register at the macro's
pin edge, and the placement stage now does that: after global placement it
moves every register whose data comes from an SRAM output, with any buffer
between, to 4 um in front of its pin (567 registers), and detailed placement
legalizes them. Placement slack went from +0.255 to +0.436 ns.

For the last violations on a routed database, a timing ECO stage now follows
detailed routing (``flow/timing_eco.tcl``): it extracts the routed wires,
repairs setup and hold on them, routes the changed nets again and fills the
rows. On r3 the router's own extraction read that path at +0.091 ns where
sign-off read -0.128 ns with its 12% more capacitance at the slow corner, so the
stage repairs setup to a margin of 0.25 ns.

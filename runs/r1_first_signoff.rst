r1: first route and the first whole sign-off run
================================================

The c3 clock tree was routed globally with repair, repaired for hold in shift
mode, routed in detail with fillers, extracted and merged to GDS. The router
left no violation and no antenna fault after 19 s of detailed routing. A
timing-only sign-off run on an earlier route without the shift-mode hold step
(the c2 tree) had already shown three faults, fixed before r1:

=============================================  ==================================================
Seen in the timing-only run                    Fix
=============================================  ==================================================
hold in shift -0.620 ns at slow, from          a repair in shift mode after global routing
``u_ring.u_ring_side.control_req`` to          (``flow/shift_repair.tcl``), since both clock
``u_control_req_sync.meta``, 4 endpoints       ports carry the shift clock in phase there
slew 2.969 ns at clock gates' ``SCE``          repair after global routing buffers ``scan_en`` too
(limit 2.507)                                  (``-case_ports``)
capacitance 436 fF at ``scan_out_gate_6/X``    a buffer on each scan port
in shift (limit 300)
=============================================  ==================================================

The whole run on r1 then gave these results before it was stopped in the
DRC's extra rules, which were still running after ten minutes:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  bench        14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   ERROR rtl          yosys exited with 1: final.v:119614: ERROR: Cannot add cell `\clk_h_east'
                      because a signal with the same name was already created
   FAIL  parasitics   8 of 119497 loaded nets have no or partial parasitics: clk_h_east,
                      clk_h_west, clk_tap_north_east, clk_tap_north_west, clk_tap_south_east and 3 more
   FAIL  electrical   port_buffers: 4 ports meet logic with no buffer or pad between:
                      scan_in[0], scan_in[1], scan_in[2], scan_in[4]

Worst slack on the sign-off extraction: setup +0.291 ns (func, slow), hold
+0.076 ns (func, fast) and +0.032 ns (shift, fast).

Each trunk buffer and the net that it drives had the same name, which the
netlist reader refuses, so the structure, crossing and both equivalence checks
could not run, and the extraction lost those nets. The nets are now named
``clknet_*``. The scan inputs are under case analysis in functional mode, so the
port buffering passed over them, and the inserted buffers stood far from their
pins, where an antenna diode landed on the port's own wire. Each scan port's
buffer now stands at its pin. The DRC runs the kit's main rules, as a release of
a design over 10,000 cells does. Run r2 repeats the whole sign-off with these
fixes.

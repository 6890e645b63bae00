r2: second route, ring node above its pins
==========================================

Run r2 routed the fixes of r1, then two more placements in turn, each judged by
a whole sign-off run. The runs found the faults below, each fixed before the
next. Run r3 is the layout of the frozen RTL.

=========================================================  =====================================================
Seen                                                       Fix
=========================================================  =====================================================
the ring node stood 2 mm north of the ring pins, its port  a placement region keeps the ring node in a 150 um
registers far from them (placement)                        strip above the ring pins; the floorplan check fails
                                                           a ring cell outside it
``port_buffers``: scan_in[0], scan_in[1], scan_in[2]       repair had taken those port buffers out again; they
meet logic with no buffer                                  are now dont_touch
crossings: the module-wide entries let the synchronizer    entries by register: five handshake registers as
rule take the 104 snapshot bits                            synchronizers, the control word and snapshot as
                                                           qualified data
crossings, reset/rst_n: the first stage                    the chain order now finds every synchronizer
``u_core_reset_to_ring.meta`` feeds ``scan_lockup``        through buffers and from ports, and keeps its stages
                                                           together, so chain 7's ring part ends on a second
                                                           stage
recovery in shift, slow: -0.359 ns from ``rst_n`` to       the shift-mode step repairs setup and recovery too,
``u_loop.u_stats.stat_cycles[5]``, 9 endpoints; setup      since only test mode takes the reset ports straight
-0.073 ns to ``u_out.u_credits_gate`` GATE                 to every reset pin
ir, drop/VSS: power.sources ['TopMetal1', 28.96, 2375.0]   the feed points are cut to each strap's own length
lies on no wire of VSS
global route: 441 tracks over the reserve, 139 of them     intake port strip 60 to 80 um; output column 300 um
upright in the intake port strip and 202 in the gap        north of centre, where it overlaps the stack column
between the stack and output columns                       less (r3: 28 tracks)
=========================================================  =====================================================

The VDD half of the drop analysis ran and gave 0.12% of 1.2 V (1.5 mV) at the
960 feed points. Slack, clocks, electrical rules, routing, equivalence with
the RTL, gate-level simulation, coverage and mutants passed in these runs.

# Stroker floorplan plan, D outline

# Size the outline from the C stepping's scan netlist. Its cells take 1,834,571 um2 and the 16 macros 1,527,922 um2
# (run r11). At 60% starting utilization the core is 3,362,493 / 0.60 = 5.604 mm2, which at 1.3 : 1 is
# 2,699.1 x 2,076.3 um: 5,624 sites by 549 rows, 60.0% full at 1.301 : 1.
set plan_utilization 0.60
set plan_core_sites 5624
set plan_core_rows 549

# Hold the die to the compact outline's limit
set plan_die_area_max 5760000

# Leave a margin of whole sites and rows between die and core for the pins
set plan_margin_sites 32
set plan_margin_rows 4

# Keep each column whole, as in A, and stand the output column over the stack column on the east side, so that no
# two columns stand side by side and the fit loop has the whole centre. At this width A's three columns abreast would
# leave gaps of about 170 um, and a gap of 214 um beside the stack column overflowed badly (run g3). The intake column
# stands at mid-height behind its port strip, the output column in front of its strip with its top at the core's
# north edge, and the stack column on the south edge, 40 um from the east edge (run g4).
set plan_columns {
    intake  {west 90.0     middle 0.0}
    output  {east 70.0     top 0.0}
    stack   {east 40.0     bottom 0.0}
}

# Keep cells out of the corridor east of the stack column, which carries the address and control nets that the four
# stack macros share, and out of the pocket between the stack column's top and the output column's foot, which both
# face with their backs. Cells placed there routed out through the pocket's mouth and the die margin, and overflowed
# both (run g4).
set plan_empty_regions {
    {2664.16 0.0 2699.52 725.76}
    {1874.88 725.76 2699.52 850.50}
}

# Keep the ring node in a strip of rows above the ring pins, from 20% to 35% of the core's width, 40 rows tall
set plan_ring_strip {0.20 0.35 40}

# Pin positions
set plan_pin_order flow/pin_order_d.tcl

# Place the cells at a target density of 0.62. Placed and repaired, they fill 57.8% of the rows outside the channels
# and empty regions, and a target of 0.58 overflowed more (run g4).
set plan_density 0.62

# Follow inverter pairs as well as buffers from an SRAM output to its capture register. The stack column stands far
# from the loop that reads it, and a capture register left behind an inverter pair put a stack macro's output net
# over its capacitance limit at sign-off (run v2).
set plan_capture_inverters 1

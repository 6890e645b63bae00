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

# Stagger the three columns in height, so that no two stand side by side. At this width A's columns would leave two
# gaps of about 170 um, and a gap of 214 um beside the stack column overflowed badly (run g3). The intake and output
# columns stand against the north edge of the core behind their port strips, and the stack column stands on the
# south edge, centred, with the fit loop around and above it and the die centre free for the H-tree's root.
set plan_columns {
    intake  {west 90.0     top 0.0}
    output  {east 70.0     top 0.0}
    stack   {centre 0.0    bottom 0.0}
}

# Keep the ring node in a strip of rows above the ring pins, west of the stack column: from 20% to 35% of the core's
# width, 40 rows tall
set plan_ring_strip {0.20 0.35 40}

# Pin positions
set plan_pin_order flow/pin_order_d.tcl

# Place the cells at a target density of 0.62. They fill about 52% of the rows left beside the macros and channels,
# and the tree and repairs add 15% to 20% of cell area.
set plan_density 0.62

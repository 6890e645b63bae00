# Stroker floorplan plan, A outline

# Size the outline from the frozen RTL's scan netlist, fixed at RTL freeze. Its cells take 1,779,789 um2 and the 16
# macros 12 x 702.83 x 136.97 + 4 x 784.48 x 118.78 = 1,527,922 um2. At 46% starting utilization the core is
# 3,307,711 / 0.46 = 7.191 mm2, which at 1.3 : 1 is 3,057.4 x 2,351.8 um: 6,370 sites by 622 rows.
set plan_utilization 0.46
set plan_core_sites 6370
set plan_core_rows 622

# Hold the die to the outline fixed at RTL freeze
set plan_die_area_max 7355000

# Leave a margin of whole sites and rows between die and core for the pins
set plan_margin_sites 32
set plan_margin_rows 4

# Place each macro column by its west edge and its height in the core, in um. The intake column stands behind an
# 80 um strip of rows for the intake port registers on the west edge: the 161 intake bits spread over the column's
# height and turn north or south in the strip to reach three channel mouths, which crowded a 60 um strip (run r2).
# The output column stands in front of a 60 um strip for out_link's port registers on the east edge, 300 um north of
# centre, so that it overlaps the stack column less and the gap between them carries the loop's north-south wires
# over a shorter stretch (runs g3 and r2). The stack column stands in the middle of the die's width with its top
# 40 um below the die centre, for the fit loop to ring it. The centre then stays free for the root of the clock
# H-tree, and the trunk from the north pin reaches it over rows alone.
set plan_columns {
    intake  {west 90.0     middle 0.0}
    output  {east 70.0     middle 300.0}
    stack   {centre 0.0    below_centre 40.0}
}

# No region is kept empty of cells
set plan_empty_regions {}

# Keep the ring node in a strip of rows above the ring pins: from 28% to 47% of the core's width, 40 rows tall
set plan_ring_strip {0.28 0.47 40}

# Pin positions
set plan_pin_order flow/pin_order.tcl

# Place the cells at a target density of 0.45. They fill about 38% of the rows left beside the macros, and 0.45
# spreads them into the corners: at 0.60 the middle band packed so tight that its Metal2 overflowed (runs g2 and g3).
set plan_density 0.45

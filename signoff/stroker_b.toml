# Stroker sign-off, B stepping: both ECOs on the A stepping's routed database
# The design description names the patched copies of the RTL and testbench, which make b-sources writes
include = ["signoff/stroker.limits.toml", "signoff/power_sources.toml"]
name = "stroker-$variant"
design = "design_b.json"

# The B stepping is judged after ECO 2, against the database after ECO 1. ECO 1 alone is judged against the A
# stepping with -D variant=b1 -D start=build/layout/final.def -D layout=eco1_final -D eco=eco1, and the names of
# its own new flops: -D new_flops=u_loop.u_direction.length_code* -D new_stage_flops=u_loop.u_normal.u_length_1*
# -D new_flag=u_loop.u_normal.keep_start_14*
[vars]
variant = "b"
start = "build/b/layout/eco1_final.def"
layout = "final"
eco = "eco2"
new_flops = "spare_ring_*"
new_stage_flops = "u_ring.u_core_side.overflow*"
new_flag = "u_ring.u_core_side.overflow_clear*"

[files]
synth = "build/b/$eco/synth/stroker.synth.v"
def = "build/b/layout/$layout.def"
gds = "build/b/layout/final.gds"

[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_decide_*", "$new_flops", "$new_stage_flops", "$new_flag"]
reason = "an ECO keeps the macros, pins, outline, grid and clock tree, and moves no placed cell; the tie cells of the spare cells that an ECO uses are removed, and each ECO's new flops join existing leaves of the tree (ECO 1: 13 flops of the midpoint-normal rule; ECO 2: the flag and its pending clear)"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Run the kit's main DRC rules, as a release of a design over 10,000 cells does
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan ports stand in the RTL; chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and functional mode holds the scan controls low"

# The lockup latch joins the ring clock's flops to the core flops on chain 7
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch of scan chain 7, open while ring_clk is low, so that the shift from the ring flops holds"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port is synchronized in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_ring_side.control_req", "u_ring.u_ring_side.snapshot_req", "u_ring.u_core_side.control_ack",
        "u_ring.u_core_side.control_fetch", "u_ring.u_core_side.snapshot_ack"]
reason = "request, acknowledge and fetch of the control and snapshot handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_ring_side.control_run", "u_ring.u_ring_side.control_clear", "u_ring.u_ring_side.control_overflow_clear",
        "u_ring.u_core_side.snapshot_data"]
reason = "control word, with the depth-overflow clear, and status snapshot, held stable by their sender while the synchronized request or acknowledge enables their capture"

# Functional outputs still toggle in shift, so they keep their functional budgets there
[[timing.port]]
name = "seg_ready"
modes = ["shift"]
output_ns = [0.0, 2.9]
load_ff = 50

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 22.5]

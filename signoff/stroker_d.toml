# Stroker sign-off, D derivative: the C stepping's RTL, constraints and testbench in the compact outline. The design
# description is C's, which names the copies of the RTL and testbench that make c-sources writes.
include = ["signoff/stroker_d.limits.toml", "signoff/power_sources_d.toml"]
name = "stroker-d"
design = "design_c.json"

[files]
synth = "build/c/synth/stroker.synth.v"
def = "build/d/layout/final.def"
gds = "build/d/layout/final.gds"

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

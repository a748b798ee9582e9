# 1,200 MHz grade of the lane: the module rast_lane under the grade's define.
include = "signoff/rast_lane_1200.limits.toml"
design = "designs/rast_lane_1200.json"

[files]
synth = "build/rast_lane_1200/synth/rast_lane.v"
def = "build/rast_lane_1200/route/rast_lane.def"
gds = "build/rast_lane_1200/final/rast_lane.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rast_lane_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_lane.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# PORT BUDGETS
# The lane's own split of the seam, derived in the grade's lane constraints: a neighbour's forwarding register,
# its inverter, wire and port buffer take 200 ps, the receiver the rest less the uncertainty; data may arrive from
# 24 ps before the edge.
[[timing.port]]
name = ["vin_*", "rin_*"]
modes = ["func"]
input_ns = [-0.024, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["vout_*", "rout_*"]
modes = ["func"]
output_ns = [0.024, 0.603]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.024, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.024, 0.243]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func"]
input_ns = [-0.024, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["strap_*"]
input_ns = [0.0, 0.120]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.024, 1.500]
output_ns = [0.024, 1.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN LOCKUP
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch that opens on the falling edge, so the hop to the next lane holds"

include = "signoff/fanon_rast.limits.toml"
design = "designs/fanon_rast.json"
patience = 4

[files]
synth = "build/fanon_rast/synth/fanon_rast.v"
def = "build/fanon_rast/route/fanon_rast.def"
gds = "build/fanon_rast/final/fanon_rast.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fanon_rast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fanon_rast.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "rast_lane"
lef = "build/rast_lane/view/rast_lane.lef"
gds = "build/rast_lane/final/rast_lane.gds"
lib = { slow = "build/rast_lane/view/rast_lane_ss.lib", typical = "build/rast_lane/view/rast_lane_tt.lib", fast = "build/rast_lane/view/rast_lane_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and its chains are stitched after global placement"

# PORT BUDGETS
# Ports that the specification does not budget in functional mode: the test ports carry no data there, and
# hresetn is an hclk input like the register bus.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk", "hclk", "rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# 1,200 MHz grade of the top: the module fanon_rast under the grade's define, with the grade's lanes and bump array.
include = ["signoff/fanon_rast_1200.limits.toml", "signoff/fanon_rast_1200.bumps.toml"]
design = "designs/fanon_rast_1200.json"
patience = 4

[files]
synth = "build/fanon_rast_1200/synth/fanon_rast.v"
def = "build/fanon_rast_1200/port_slew/fanon_rast.def"
gds = "build/fanon_rast_1200/final/fanon_rast.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fanon_rast_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fanon_rast.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "rast_lane"
lef = "build/rast_lane_1200/view/rast_lane.lef"
gds = "build/rast_lane_1200/final/rast_lane.gds"
report = "build/signoff/rast_lane_1200/report.json"
lib = { slow = "build/rast_lane_1200/view/rast_lane_ss.lib", typical = "build/rast_lane_1200/view/rast_lane_tt.lib", fast = "build/rast_lane_1200/view/rast_lane_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "rast_lane/scan_in[0]" = 0, "rast_lane/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and its chains are stitched after global placement, where each row's lane chains are also cut between columns 3 and 4 and the east halves start at scan inputs of their own; a lane reads scan_in only at the scan input of its first scan flop, which takes it with scan_en high, as the lane's own comparison with scan_en = 0 shows"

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

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each of the top's scan chains ends in a lockup latch that opens on the falling edge"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave has no wait states and never answers with an error"

[[allow]]
what = "unread_input"
names = ["ahb_haddr", "ahb_htrans", "tri_tdata"]
reason = "the register map decodes address bits 4 to 0 only, a transfer is told by htrans[1] alone, and beat bits 254 to 182 are reserved"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_ack", "u_config.cfg_request", "u_regs.cfg_req", "u_status.stream_error", "u_status.tile_count_gray"]
reason = "the four-phase request and acknowledge, the clk side's request for the registers, the sticky stream error and the Gray-coded tile count, each through a two-flop synchronizer; the count changes one bit a tile, and its clear at rst_n, which changes many bits at once, waits eight clk edges after the in-reset level is launched, while the register side reads TILES as 0 from the time it sees that level"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.slice_busy"]
reason = "the compute side's busy level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_config.crossing_sync.capture_stage"]
reason = "the clk side sees the fabric reset through a two-flop synchronizer and then asks for the registers again"

[[crossing]]
scheme = "reset"
from = ["u_status.compute_in_reset"]
reason = "the compute domain's reset level reaches the STATUS register through a two-flop synchronizer, and there also masks TILES to 0"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_data"]
to = ["u_config.clear_color"]
reason = "the register side holds the clear color stable while the four-phase request is high, and the clk side captures it on the synchronized request"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "rst_n is asynchronous by the specification: it forces the tri_tready and res_tvalid ports low while asserted (the ingress accept is not gated, and a beat taken there is dropped with the compute state), it qualifies the count of a tile's last beat in u_resolve.tile_resolved, under the same two-period bound as the res_tvalid gate, where its loads leave it most of a cycle to settle if it goes metastable, and its release reaches the compute domain only through the two-flop reset synchronizer, which test mode bypasses"

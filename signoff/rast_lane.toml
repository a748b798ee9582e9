include = "signoff/rast_lane.limits.toml"
design = "designs/rast_lane.json"

[files]
synth = "build/rast_lane/synth/rast_lane.v"
def = "build/rast_lane/route/rast_lane.def"
gds = "build/rast_lane/final/rast_lane.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rast_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_lane.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

include = ["signoff/dve_lane.limits.toml"]
design = "designs/dve_lane.json"

[files]
synth = "build/dve_lane/synth.v"
odb = "build/dve_lane/final.odb"
gds = "build/dve_lane/final.gds"

# PORT BUDGETS
# The lane keeps 250 ps of each path across its edge, so its ports see 750 ps
# of outside delay in functional mode, and the same share of the shift period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/dve_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dve_lane_shift.sdc"]

# SRAMS
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

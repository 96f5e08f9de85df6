# March tile sign-off

include = "signoff/rpc_tile.limits.toml"
design = "designs/rpc_tile.json"

[files]
synth = "build/rpc_tile/synth.v"
def = "build/rpc_tile/final.def"
gds = "build/rpc_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpc_tile.shift.sdc"]

# Port budgets, functional mode, as derived in Timing Budgets
[[timing.port]]
name = ["setup_in_*", "result_in_*"]
modes = ["func"]
input_ns = [0.0, 0.465]

[[timing.port]]
name = ["setup_out_*", "result_out_*"]
modes = ["func"]
output_ns = [0.0, 0.255]

# lane_id is tied in the top and never switches
[[timing.port]]
name = ["lane_id*"]
modes = ["func"]
input_ns = [0.0, 0.065]

[[timing.port]]
name = ["depth_rd", "depth_addr*"]
modes = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["depth_rvalid", "depth_rdata*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["color_req_valid", "color_req_addr*"]
modes = ["func"]
output_ns = [0.0, 0.345]

[[timing.port]]
name = ["color_req_ready"]
modes = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = ["color_rsp_valid", "color_rsp_data*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.395]

# scan_in has no path while scan_en is low, and takes the shift share of the core period
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.284]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan is swapped in and stitched by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# SRAMs of the top, simulated where the tile is tested
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

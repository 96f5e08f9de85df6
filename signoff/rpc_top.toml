# Compositor top sign-off

include = "signoff/rpc_top.limits.toml"
design = "design.json"

[files]
synth = "build/rpc_top/synth.v"
def = "build/rpc_top/final.def"
gds = "build/rpc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpc_top.shift.sdc"]

# Scan inputs in functional mode
# scan_in carries no data while scan_en is low and keeps the shift share of its chain's clock. The last chain
# (2 x LANES + 2) holds the configuration flops and shifts on cfg_clk.
[[timing.port]]
name = ["scan_in[34]"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.284]

# SRAMs and the hardened tile
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "rpc_tile"
lef = "build/rpc_tile/rpc_tile.lef"
gds = "build/rpc_tile/final.gds"
lib = { slow = "build/rpc_tile/rpc_tile_SS.lib", typical = "build/rpc_tile/rpc_tile_TT.lib", fast = "build/rpc_tile/rpc_tile_FF.lib" }
report = "build/signoff-tile/report.json"

# Scan of the top's own flops is swapped in and stitched by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and are stitched into chains by location after a first placement; the tiles' chains reach their ports in the RTL"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is asynchronous at the port and reaches only the first stage of u_core_reset's two-flop synchronizer, which passes both edges after two clk edges"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
reason = "the configuration reset is asynchronous at the port and reaches only the first stage of u_config_reset's two-flop synchronizer, which passes both edges after two cfg_clk edges"

# Snapshot handshake, core to configuration and back
[[crossing]]
scheme = "synchroniser"
from = ["u_frame.snap_req*"]
to = ["u_config.u_snap_sync.*"]
reason = "four-phase snapshot request from the core, held until acknowledged, into a two-flop synchronizer on cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.snap_ack*"]
to = ["u_frame.u_snap_sync.*"]
reason = "four-phase snapshot acknowledge, raised after the holding register is loaded, into a two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_config.snap_height*", "u_config.snap_stripes*", "u_config.snap_threshold*"]
reason = "the holding register is loaded before snap_ack rises and stays still until the next request, and the core loads it only when its synchronized acknowledge is seen"

# Status handshake, core to configuration and back
[[crossing]]
scheme = "synchroniser"
from = ["u_frame.status_req*"]
to = ["u_config.u_status_sync.*"]
reason = "four-phase status request from the core, held until acknowledged, into a two-flop synchronizer on cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.status_ack*"]
to = ["u_frame.u_status_sync.*"]
reason = "four-phase status acknowledge into a two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_frame.status_data*"]
reason = "the status word changes only as the request rises, which the core allows only once it sees the acknowledge low, in reset too, so the word holds from the request until the handshake is idle again; the configuration side loads it only when its synchronized request is seen and its acknowledge is low"

# Scan data into the tiles in functional mode
[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "scan data into the chains; scan_en is held low in func, so every first scan flop takes its functional input and the scan_in ports carry nothing, which the functional constraints state as a false path"

# Configuration write data
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no configuration register is wider than 16 bits, so the upper half of the write data is never read"

# Planted faults of the design review's rows A to C
[[fault]]
patch = "tests/faults/fill_before_grants.patch"
fails = "bench:run/test=short,case=short"

[[fault]]
patch = "tests/faults/start_during_frame.patch"
fails = "bench:run/test=frame_overlap,case=short"

[[fault]]
patch = "tests/faults/no_frame_resync.patch"
fails = "bench:run/test=core_reset,case=basic"

# Planted fault behind the false path from the tiles' lane registers
[[fault]]
patch = "tests/faults/lane_changes.patch"
fails = "bench:run/test=short,case=short"

# Power on the workload at TT, 10% below release 1.1's 262.4 mW, with the same allowances
[[goal]]
figure = "power_mw"
max = 236.0

# Supply feed points
# Written by scripts/feed_points.py from the placed DEF. The chip's supply straps, 40 um apart for each
# net, cross every M9 strap of the block, and each crossing is a feed point.
[power]
mode = "func"
sources.VDD = [
  ["M9", 7.350, 21.341], ["M9", 7.350, 61.341], ["M9", 7.350, 101.341], ["M9", 7.350, 141.341], ["M9", 7.350, 181.341],
  ["M9", 15.350, 21.341], ["M9", 15.350, 61.341], ["M9", 15.350, 101.341], ["M9", 15.350, 141.341], ["M9", 15.350, 181.341],
  ["M9", 23.350, 21.341], ["M9", 23.350, 61.341], ["M9", 23.350, 101.341], ["M9", 23.350, 141.341], ["M9", 23.350, 181.341],
  ["M9", 31.350, 21.341], ["M9", 31.350, 61.341], ["M9", 31.350, 101.341], ["M9", 31.350, 141.341], ["M9", 31.350, 181.341],
  ["M9", 39.350, 21.341], ["M9", 39.350, 61.341], ["M9", 39.350, 101.341], ["M9", 39.350, 141.341], ["M9", 39.350, 181.341],
  ["M9", 47.350, 21.341], ["M9", 47.350, 61.341], ["M9", 47.350, 101.341], ["M9", 47.350, 141.341], ["M9", 47.350, 181.341],
  ["M9", 55.350, 21.341], ["M9", 55.350, 61.341], ["M9", 55.350, 101.341], ["M9", 55.350, 141.341], ["M9", 55.350, 181.341],
  ["M9", 63.350, 21.341], ["M9", 63.350, 61.341], ["M9", 63.350, 101.341], ["M9", 63.350, 141.341], ["M9", 63.350, 181.341],
  ["M9", 71.350, 21.341], ["M9", 71.350, 61.341], ["M9", 71.350, 101.341], ["M9", 71.350, 141.341], ["M9", 71.350, 181.341],
  ["M9", 79.350, 21.341], ["M9", 79.350, 61.341], ["M9", 79.350, 101.341], ["M9", 79.350, 141.341], ["M9", 79.350, 181.341],
  ["M9", 87.350, 21.341], ["M9", 87.350, 61.341], ["M9", 87.350, 101.341], ["M9", 87.350, 141.341], ["M9", 87.350, 181.341],
  ["M9", 95.350, 21.341], ["M9", 95.350, 61.341], ["M9", 95.350, 101.341], ["M9", 95.350, 141.341], ["M9", 95.350, 181.341],
  ["M9", 103.350, 21.341], ["M9", 103.350, 61.341], ["M9", 103.350, 101.341], ["M9", 103.350, 141.341], ["M9", 103.350, 181.341],
  ["M9", 111.350, 21.341], ["M9", 111.350, 61.341], ["M9", 111.350, 101.341], ["M9", 111.350, 141.341], ["M9", 111.350, 181.341],
  ["M9", 119.350, 21.341], ["M9", 119.350, 61.341], ["M9", 119.350, 101.341], ["M9", 119.350, 141.341], ["M9", 119.350, 181.341],
  ["M9", 127.350, 21.341], ["M9", 127.350, 61.341], ["M9", 127.350, 101.341], ["M9", 127.350, 141.341], ["M9", 127.350, 181.341],
  ["M9", 135.350, 21.341], ["M9", 135.350, 61.341], ["M9", 135.350, 101.341], ["M9", 135.350, 141.341], ["M9", 135.350, 181.341],
  ["M9", 143.350, 21.341], ["M9", 143.350, 61.341], ["M9", 143.350, 101.341], ["M9", 143.350, 141.341], ["M9", 143.350, 181.341],
  ["M9", 151.350, 21.341], ["M9", 151.350, 61.341], ["M9", 151.350, 101.341], ["M9", 151.350, 141.341], ["M9", 151.350, 181.341],
  ["M9", 159.350, 21.341], ["M9", 159.350, 61.341], ["M9", 159.350, 101.341], ["M9", 159.350, 141.341], ["M9", 159.350, 181.341],
  ["M9", 167.350, 21.341], ["M9", 167.350, 61.341], ["M9", 167.350, 101.341], ["M9", 167.350, 141.341], ["M9", 167.350, 181.341],
  ["M9", 175.350, 21.341], ["M9", 175.350, 61.341], ["M9", 175.350, 101.341], ["M9", 175.350, 141.341], ["M9", 175.350, 181.341],
  ["M9", 183.350, 21.341], ["M9", 183.350, 61.341], ["M9", 183.350, 101.341], ["M9", 183.350, 141.341], ["M9", 183.350, 181.341],
  ["M9", 191.350, 21.341], ["M9", 191.350, 61.341], ["M9", 191.350, 101.341], ["M9", 191.350, 141.341], ["M9", 191.350, 181.341],
  ["M9", 199.350, 21.341], ["M9", 199.350, 61.341], ["M9", 199.350, 101.341], ["M9", 199.350, 141.341], ["M9", 199.350, 181.341],
  ["M9", 207.350, 21.341], ["M9", 207.350, 61.341], ["M9", 207.350, 101.341], ["M9", 207.350, 141.341], ["M9", 207.350, 181.341],
  ["M9", 215.350, 21.341], ["M9", 215.350, 61.341], ["M9", 215.350, 101.341], ["M9", 215.350, 141.341], ["M9", 215.350, 181.341],
  ["M9", 223.350, 21.341], ["M9", 223.350, 61.341], ["M9", 223.350, 101.341], ["M9", 223.350, 141.341], ["M9", 223.350, 181.341],
  ["M9", 231.350, 21.341], ["M9", 231.350, 61.341], ["M9", 231.350, 101.341], ["M9", 231.350, 141.341], ["M9", 231.350, 181.341],
  ["M9", 239.350, 21.341], ["M9", 239.350, 61.341], ["M9", 239.350, 101.341], ["M9", 239.350, 141.341], ["M9", 239.350, 181.341],
  ["M9", 247.350, 21.341], ["M9", 247.350, 61.341], ["M9", 247.350, 101.341], ["M9", 247.350, 141.341], ["M9", 247.350, 181.341],
  ["M9", 255.350, 21.341], ["M9", 255.350, 61.341], ["M9", 255.350, 101.341], ["M9", 255.350, 141.341], ["M9", 255.350, 181.341],
  ["M9", 263.350, 21.341], ["M9", 263.350, 61.341], ["M9", 263.350, 101.341], ["M9", 263.350, 141.341], ["M9", 263.350, 181.341],
  ["M9", 271.350, 21.341], ["M9", 271.350, 61.341], ["M9", 271.350, 101.341], ["M9", 271.350, 141.341], ["M9", 271.350, 181.341],
  ["M9", 279.350, 21.341], ["M9", 279.350, 61.341], ["M9", 279.350, 101.341], ["M9", 279.350, 141.341], ["M9", 279.350, 181.341],
  ["M9", 287.350, 21.341], ["M9", 287.350, 61.341], ["M9", 287.350, 101.341], ["M9", 287.350, 141.341], ["M9", 287.350, 181.341],
  ["M9", 295.350, 21.341], ["M9", 295.350, 61.341], ["M9", 295.350, 101.341], ["M9", 295.350, 141.341], ["M9", 295.350, 181.341],
  ["M9", 303.350, 21.341], ["M9", 303.350, 61.341], ["M9", 303.350, 101.341], ["M9", 303.350, 141.341], ["M9", 303.350, 181.341],
  ["M9", 311.350, 21.341], ["M9", 311.350, 61.341], ["M9", 311.350, 101.341], ["M9", 311.350, 141.341], ["M9", 311.350, 181.341],
  ["M9", 319.350, 21.341], ["M9", 319.350, 61.341], ["M9", 319.350, 101.341], ["M9", 319.350, 141.341], ["M9", 319.350, 181.341],
  ["M9", 327.350, 21.341], ["M9", 327.350, 61.341], ["M9", 327.350, 101.341], ["M9", 327.350, 141.341], ["M9", 327.350, 181.341],
  ["M9", 335.350, 21.341], ["M9", 335.350, 61.341], ["M9", 335.350, 101.341], ["M9", 335.350, 141.341], ["M9", 335.350, 181.341],
  ["M9", 343.350, 21.341], ["M9", 343.350, 61.341], ["M9", 343.350, 101.341], ["M9", 343.350, 141.341], ["M9", 343.350, 181.341],
  ["M9", 351.350, 21.341], ["M9", 351.350, 61.341], ["M9", 351.350, 101.341], ["M9", 351.350, 141.341], ["M9", 351.350, 181.341],
  ["M9", 359.350, 21.341], ["M9", 359.350, 61.341], ["M9", 359.350, 101.341], ["M9", 359.350, 141.341], ["M9", 359.350, 181.341],
  ["M9", 367.350, 21.341], ["M9", 367.350, 61.341], ["M9", 367.350, 101.341], ["M9", 367.350, 141.341], ["M9", 367.350, 181.341],
  ["M9", 375.350, 21.341], ["M9", 375.350, 61.341], ["M9", 375.350, 101.341], ["M9", 375.350, 141.341], ["M9", 375.350, 181.341],
  ["M9", 383.350, 21.341], ["M9", 383.350, 61.341], ["M9", 383.350, 101.341], ["M9", 383.350, 141.341], ["M9", 383.350, 181.341],
  ["M9", 391.350, 21.341], ["M9", 391.350, 61.341], ["M9", 391.350, 101.341], ["M9", 391.350, 141.341], ["M9", 391.350, 181.341],
  ["M9", 399.350, 21.341], ["M9", 399.350, 61.341], ["M9", 399.350, 101.341], ["M9", 399.350, 141.341], ["M9", 399.350, 181.341],
  ["M9", 407.350, 21.341], ["M9", 407.350, 61.341], ["M9", 407.350, 101.341], ["M9", 407.350, 141.341], ["M9", 407.350, 181.341],
  ["M9", 415.350, 21.341], ["M9", 415.350, 61.341], ["M9", 415.350, 101.341], ["M9", 415.350, 141.341], ["M9", 415.350, 181.341],
  ["M9", 423.350, 21.341], ["M9", 423.350, 61.341], ["M9", 423.350, 101.341], ["M9", 423.350, 141.341], ["M9", 423.350, 181.341],
  ["M9", 431.350, 21.341], ["M9", 431.350, 61.341], ["M9", 431.350, 101.341], ["M9", 431.350, 141.341], ["M9", 431.350, 181.341],
  ["M9", 439.350, 21.341], ["M9", 439.350, 61.341], ["M9", 439.350, 101.341], ["M9", 439.350, 141.341], ["M9", 439.350, 181.341],
  ["M9", 447.350, 21.341], ["M9", 447.350, 61.341], ["M9", 447.350, 101.341], ["M9", 447.350, 141.341], ["M9", 447.350, 181.341],
  ["M9", 455.350, 21.341], ["M9", 455.350, 61.341], ["M9", 455.350, 101.341], ["M9", 455.350, 141.341], ["M9", 455.350, 181.341],
  ["M9", 463.350, 21.341], ["M9", 463.350, 61.341], ["M9", 463.350, 101.341], ["M9", 463.350, 141.341], ["M9", 463.350, 181.341],
  ["M9", 471.350, 21.341], ["M9", 471.350, 61.341], ["M9", 471.350, 101.341], ["M9", 471.350, 141.341], ["M9", 471.350, 181.341],
  ["M9", 479.350, 21.341], ["M9", 479.350, 61.341], ["M9", 479.350, 101.341], ["M9", 479.350, 141.341], ["M9", 479.350, 181.341],
  ["M9", 487.350, 21.341], ["M9", 487.350, 61.341], ["M9", 487.350, 101.341], ["M9", 487.350, 141.341], ["M9", 487.350, 181.341],
  ["M9", 495.350, 21.341], ["M9", 495.350, 61.341], ["M9", 495.350, 101.341], ["M9", 495.350, 141.341], ["M9", 495.350, 181.341],
  ["M9", 503.350, 21.341], ["M9", 503.350, 61.341], ["M9", 503.350, 101.341], ["M9", 503.350, 141.341], ["M9", 503.350, 181.341],
  ["M9", 511.350, 21.341], ["M9", 511.350, 61.341], ["M9", 511.350, 101.341], ["M9", 511.350, 141.341], ["M9", 511.350, 181.341],
  ["M9", 519.350, 21.341], ["M9", 519.350, 61.341], ["M9", 519.350, 101.341], ["M9", 519.350, 141.341], ["M9", 519.350, 181.341],
  ["M9", 527.350, 21.341], ["M9", 527.350, 61.341], ["M9", 527.350, 101.341], ["M9", 527.350, 141.341], ["M9", 527.350, 181.341],
  ["M9", 535.350, 21.341], ["M9", 535.350, 61.341], ["M9", 535.350, 101.341], ["M9", 535.350, 141.341], ["M9", 535.350, 181.341],
  ["M9", 543.350, 21.341], ["M9", 543.350, 61.341], ["M9", 543.350, 101.341], ["M9", 543.350, 141.341], ["M9", 543.350, 181.341],
  ["M9", 551.350, 21.341], ["M9", 551.350, 61.341], ["M9", 551.350, 101.341], ["M9", 551.350, 141.341], ["M9", 551.350, 181.341],
  ["M9", 559.350, 21.341], ["M9", 559.350, 61.341], ["M9", 559.350, 101.341], ["M9", 559.350, 141.341], ["M9", 559.350, 181.341],
  ["M9", 567.350, 21.341], ["M9", 567.350, 61.341], ["M9", 567.350, 101.341], ["M9", 567.350, 141.341], ["M9", 567.350, 181.341],
  ["M9", 575.350, 21.341], ["M9", 575.350, 61.341], ["M9", 575.350, 101.341], ["M9", 575.350, 141.341], ["M9", 575.350, 181.341],
  ["M9", 583.350, 21.341], ["M9", 583.350, 61.341], ["M9", 583.350, 101.341], ["M9", 583.350, 141.341], ["M9", 583.350, 181.341],
  ["M9", 591.350, 21.341], ["M9", 591.350, 61.341], ["M9", 591.350, 101.341], ["M9", 591.350, 141.341], ["M9", 591.350, 181.341],
  ["M9", 599.350, 21.341], ["M9", 599.350, 61.341], ["M9", 599.350, 101.341], ["M9", 599.350, 141.341], ["M9", 599.350, 181.341],
  ["M9", 607.350, 21.341], ["M9", 607.350, 61.341], ["M9", 607.350, 101.341], ["M9", 607.350, 141.341], ["M9", 607.350, 181.341],
  ["M9", 615.350, 21.341], ["M9", 615.350, 61.341], ["M9", 615.350, 101.341], ["M9", 615.350, 141.341], ["M9", 615.350, 181.341],
  ["M9", 623.350, 21.341], ["M9", 623.350, 61.341], ["M9", 623.350, 101.341], ["M9", 623.350, 141.341], ["M9", 623.350, 181.341],
  ["M9", 631.350, 21.341], ["M9", 631.350, 61.341], ["M9", 631.350, 101.341], ["M9", 631.350, 141.341], ["M9", 631.350, 181.341],
  ["M9", 639.350, 21.341], ["M9", 639.350, 61.341], ["M9", 639.350, 101.341], ["M9", 639.350, 141.341], ["M9", 639.350, 181.341],
  ["M9", 647.350, 21.341], ["M9", 647.350, 61.341], ["M9", 647.350, 101.341], ["M9", 647.350, 141.341], ["M9", 647.350, 181.341],
  ["M9", 655.350, 21.341], ["M9", 655.350, 61.341], ["M9", 655.350, 101.341], ["M9", 655.350, 141.341], ["M9", 655.350, 181.341],
  ["M9", 663.350, 21.341], ["M9", 663.350, 61.341], ["M9", 663.350, 101.341], ["M9", 663.350, 141.341], ["M9", 663.350, 181.341],
  ["M9", 671.350, 21.341], ["M9", 671.350, 61.341], ["M9", 671.350, 101.341], ["M9", 671.350, 141.341], ["M9", 671.350, 181.341],
  ["M9", 679.350, 21.341], ["M9", 679.350, 61.341], ["M9", 679.350, 101.341], ["M9", 679.350, 141.341], ["M9", 679.350, 181.341],
  ["M9", 687.350, 21.341], ["M9", 687.350, 61.341], ["M9", 687.350, 101.341], ["M9", 687.350, 141.341], ["M9", 687.350, 181.341],
  ["M9", 695.350, 21.341], ["M9", 695.350, 61.341], ["M9", 695.350, 101.341], ["M9", 695.350, 141.341], ["M9", 695.350, 181.341],
  ["M9", 703.350, 21.341], ["M9", 703.350, 61.341], ["M9", 703.350, 101.341], ["M9", 703.350, 141.341], ["M9", 703.350, 181.341],
  ["M9", 711.350, 21.341], ["M9", 711.350, 61.341], ["M9", 711.350, 101.341], ["M9", 711.350, 141.341], ["M9", 711.350, 181.341],
  ["M9", 719.350, 21.341], ["M9", 719.350, 61.341], ["M9", 719.350, 101.341], ["M9", 719.350, 141.341], ["M9", 719.350, 181.341],
  ["M9", 727.350, 21.341], ["M9", 727.350, 61.341], ["M9", 727.350, 101.341], ["M9", 727.350, 141.341], ["M9", 727.350, 181.341],
  ["M9", 735.350, 21.341], ["M9", 735.350, 61.341], ["M9", 735.350, 101.341], ["M9", 735.350, 141.341], ["M9", 735.350, 181.341],
]
sources.VSS = [
  ["M9", 3.350, 21.341], ["M9", 3.350, 61.341], ["M9", 3.350, 101.341], ["M9", 3.350, 141.341], ["M9", 3.350, 181.341],
  ["M9", 11.350, 21.341], ["M9", 11.350, 61.341], ["M9", 11.350, 101.341], ["M9", 11.350, 141.341], ["M9", 11.350, 181.341],
  ["M9", 19.350, 21.341], ["M9", 19.350, 61.341], ["M9", 19.350, 101.341], ["M9", 19.350, 141.341], ["M9", 19.350, 181.341],
  ["M9", 27.350, 21.341], ["M9", 27.350, 61.341], ["M9", 27.350, 101.341], ["M9", 27.350, 141.341], ["M9", 27.350, 181.341],
  ["M9", 35.350, 21.341], ["M9", 35.350, 61.341], ["M9", 35.350, 101.341], ["M9", 35.350, 141.341], ["M9", 35.350, 181.341],
  ["M9", 43.350, 21.341], ["M9", 43.350, 61.341], ["M9", 43.350, 101.341], ["M9", 43.350, 141.341], ["M9", 43.350, 181.341],
  ["M9", 51.350, 21.341], ["M9", 51.350, 61.341], ["M9", 51.350, 101.341], ["M9", 51.350, 141.341], ["M9", 51.350, 181.341],
  ["M9", 59.350, 21.341], ["M9", 59.350, 61.341], ["M9", 59.350, 101.341], ["M9", 59.350, 141.341], ["M9", 59.350, 181.341],
  ["M9", 67.350, 21.341], ["M9", 67.350, 61.341], ["M9", 67.350, 101.341], ["M9", 67.350, 141.341], ["M9", 67.350, 181.341],
  ["M9", 75.350, 21.341], ["M9", 75.350, 61.341], ["M9", 75.350, 101.341], ["M9", 75.350, 141.341], ["M9", 75.350, 181.341],
  ["M9", 83.350, 21.341], ["M9", 83.350, 61.341], ["M9", 83.350, 101.341], ["M9", 83.350, 141.341], ["M9", 83.350, 181.341],
  ["M9", 91.350, 21.341], ["M9", 91.350, 61.341], ["M9", 91.350, 101.341], ["M9", 91.350, 141.341], ["M9", 91.350, 181.341],
  ["M9", 99.350, 21.341], ["M9", 99.350, 61.341], ["M9", 99.350, 101.341], ["M9", 99.350, 141.341], ["M9", 99.350, 181.341],
  ["M9", 107.350, 21.341], ["M9", 107.350, 61.341], ["M9", 107.350, 101.341], ["M9", 107.350, 141.341], ["M9", 107.350, 181.341],
  ["M9", 115.350, 21.341], ["M9", 115.350, 61.341], ["M9", 115.350, 101.341], ["M9", 115.350, 141.341], ["M9", 115.350, 181.341],
  ["M9", 123.350, 21.341], ["M9", 123.350, 61.341], ["M9", 123.350, 101.341], ["M9", 123.350, 141.341], ["M9", 123.350, 181.341],
  ["M9", 131.350, 21.341], ["M9", 131.350, 61.341], ["M9", 131.350, 101.341], ["M9", 131.350, 141.341], ["M9", 131.350, 181.341],
  ["M9", 139.350, 21.341], ["M9", 139.350, 61.341], ["M9", 139.350, 101.341], ["M9", 139.350, 141.341], ["M9", 139.350, 181.341],
  ["M9", 147.350, 21.341], ["M9", 147.350, 61.341], ["M9", 147.350, 101.341], ["M9", 147.350, 141.341], ["M9", 147.350, 181.341],
  ["M9", 155.350, 21.341], ["M9", 155.350, 61.341], ["M9", 155.350, 101.341], ["M9", 155.350, 141.341], ["M9", 155.350, 181.341],
  ["M9", 163.350, 21.341], ["M9", 163.350, 61.341], ["M9", 163.350, 101.341], ["M9", 163.350, 141.341], ["M9", 163.350, 181.341],
  ["M9", 171.350, 21.341], ["M9", 171.350, 61.341], ["M9", 171.350, 101.341], ["M9", 171.350, 141.341], ["M9", 171.350, 181.341],
  ["M9", 179.350, 21.341], ["M9", 179.350, 61.341], ["M9", 179.350, 101.341], ["M9", 179.350, 141.341], ["M9", 179.350, 181.341],
  ["M9", 187.350, 21.341], ["M9", 187.350, 61.341], ["M9", 187.350, 101.341], ["M9", 187.350, 141.341], ["M9", 187.350, 181.341],
  ["M9", 195.350, 21.341], ["M9", 195.350, 61.341], ["M9", 195.350, 101.341], ["M9", 195.350, 141.341], ["M9", 195.350, 181.341],
  ["M9", 203.350, 21.341], ["M9", 203.350, 61.341], ["M9", 203.350, 101.341], ["M9", 203.350, 141.341], ["M9", 203.350, 181.341],
  ["M9", 211.350, 21.341], ["M9", 211.350, 61.341], ["M9", 211.350, 101.341], ["M9", 211.350, 141.341], ["M9", 211.350, 181.341],
  ["M9", 219.350, 21.341], ["M9", 219.350, 61.341], ["M9", 219.350, 101.341], ["M9", 219.350, 141.341], ["M9", 219.350, 181.341],
  ["M9", 227.350, 21.341], ["M9", 227.350, 61.341], ["M9", 227.350, 101.341], ["M9", 227.350, 141.341], ["M9", 227.350, 181.341],
  ["M9", 235.350, 21.341], ["M9", 235.350, 61.341], ["M9", 235.350, 101.341], ["M9", 235.350, 141.341], ["M9", 235.350, 181.341],
  ["M9", 243.350, 21.341], ["M9", 243.350, 61.341], ["M9", 243.350, 101.341], ["M9", 243.350, 141.341], ["M9", 243.350, 181.341],
  ["M9", 251.350, 21.341], ["M9", 251.350, 61.341], ["M9", 251.350, 101.341], ["M9", 251.350, 141.341], ["M9", 251.350, 181.341],
  ["M9", 259.350, 21.341], ["M9", 259.350, 61.341], ["M9", 259.350, 101.341], ["M9", 259.350, 141.341], ["M9", 259.350, 181.341],
  ["M9", 267.350, 21.341], ["M9", 267.350, 61.341], ["M9", 267.350, 101.341], ["M9", 267.350, 141.341], ["M9", 267.350, 181.341],
  ["M9", 275.350, 21.341], ["M9", 275.350, 61.341], ["M9", 275.350, 101.341], ["M9", 275.350, 141.341], ["M9", 275.350, 181.341],
  ["M9", 283.350, 21.341], ["M9", 283.350, 61.341], ["M9", 283.350, 101.341], ["M9", 283.350, 141.341], ["M9", 283.350, 181.341],
  ["M9", 291.350, 21.341], ["M9", 291.350, 61.341], ["M9", 291.350, 101.341], ["M9", 291.350, 141.341], ["M9", 291.350, 181.341],
  ["M9", 299.350, 21.341], ["M9", 299.350, 61.341], ["M9", 299.350, 101.341], ["M9", 299.350, 141.341], ["M9", 299.350, 181.341],
  ["M9", 307.350, 21.341], ["M9", 307.350, 61.341], ["M9", 307.350, 101.341], ["M9", 307.350, 141.341], ["M9", 307.350, 181.341],
  ["M9", 315.350, 21.341], ["M9", 315.350, 61.341], ["M9", 315.350, 101.341], ["M9", 315.350, 141.341], ["M9", 315.350, 181.341],
  ["M9", 323.350, 21.341], ["M9", 323.350, 61.341], ["M9", 323.350, 101.341], ["M9", 323.350, 141.341], ["M9", 323.350, 181.341],
  ["M9", 331.350, 21.341], ["M9", 331.350, 61.341], ["M9", 331.350, 101.341], ["M9", 331.350, 141.341], ["M9", 331.350, 181.341],
  ["M9", 339.350, 21.341], ["M9", 339.350, 61.341], ["M9", 339.350, 101.341], ["M9", 339.350, 141.341], ["M9", 339.350, 181.341],
  ["M9", 347.350, 21.341], ["M9", 347.350, 61.341], ["M9", 347.350, 101.341], ["M9", 347.350, 141.341], ["M9", 347.350, 181.341],
  ["M9", 355.350, 21.341], ["M9", 355.350, 61.341], ["M9", 355.350, 101.341], ["M9", 355.350, 141.341], ["M9", 355.350, 181.341],
  ["M9", 363.350, 21.341], ["M9", 363.350, 61.341], ["M9", 363.350, 101.341], ["M9", 363.350, 141.341], ["M9", 363.350, 181.341],
  ["M9", 371.350, 21.341], ["M9", 371.350, 61.341], ["M9", 371.350, 101.341], ["M9", 371.350, 141.341], ["M9", 371.350, 181.341],
  ["M9", 379.350, 21.341], ["M9", 379.350, 61.341], ["M9", 379.350, 101.341], ["M9", 379.350, 141.341], ["M9", 379.350, 181.341],
  ["M9", 387.350, 21.341], ["M9", 387.350, 61.341], ["M9", 387.350, 101.341], ["M9", 387.350, 141.341], ["M9", 387.350, 181.341],
  ["M9", 395.350, 21.341], ["M9", 395.350, 61.341], ["M9", 395.350, 101.341], ["M9", 395.350, 141.341], ["M9", 395.350, 181.341],
  ["M9", 403.350, 21.341], ["M9", 403.350, 61.341], ["M9", 403.350, 101.341], ["M9", 403.350, 141.341], ["M9", 403.350, 181.341],
  ["M9", 411.350, 21.341], ["M9", 411.350, 61.341], ["M9", 411.350, 101.341], ["M9", 411.350, 141.341], ["M9", 411.350, 181.341],
  ["M9", 419.350, 21.341], ["M9", 419.350, 61.341], ["M9", 419.350, 101.341], ["M9", 419.350, 141.341], ["M9", 419.350, 181.341],
  ["M9", 427.350, 21.341], ["M9", 427.350, 61.341], ["M9", 427.350, 101.341], ["M9", 427.350, 141.341], ["M9", 427.350, 181.341],
  ["M9", 435.350, 21.341], ["M9", 435.350, 61.341], ["M9", 435.350, 101.341], ["M9", 435.350, 141.341], ["M9", 435.350, 181.341],
  ["M9", 443.350, 21.341], ["M9", 443.350, 61.341], ["M9", 443.350, 101.341], ["M9", 443.350, 141.341], ["M9", 443.350, 181.341],
  ["M9", 451.350, 21.341], ["M9", 451.350, 61.341], ["M9", 451.350, 101.341], ["M9", 451.350, 141.341], ["M9", 451.350, 181.341],
  ["M9", 459.350, 21.341], ["M9", 459.350, 61.341], ["M9", 459.350, 101.341], ["M9", 459.350, 141.341], ["M9", 459.350, 181.341],
  ["M9", 467.350, 21.341], ["M9", 467.350, 61.341], ["M9", 467.350, 101.341], ["M9", 467.350, 141.341], ["M9", 467.350, 181.341],
  ["M9", 475.350, 21.341], ["M9", 475.350, 61.341], ["M9", 475.350, 101.341], ["M9", 475.350, 141.341], ["M9", 475.350, 181.341],
  ["M9", 483.350, 21.341], ["M9", 483.350, 61.341], ["M9", 483.350, 101.341], ["M9", 483.350, 141.341], ["M9", 483.350, 181.341],
  ["M9", 491.350, 21.341], ["M9", 491.350, 61.341], ["M9", 491.350, 101.341], ["M9", 491.350, 141.341], ["M9", 491.350, 181.341],
  ["M9", 499.350, 21.341], ["M9", 499.350, 61.341], ["M9", 499.350, 101.341], ["M9", 499.350, 141.341], ["M9", 499.350, 181.341],
  ["M9", 507.350, 21.341], ["M9", 507.350, 61.341], ["M9", 507.350, 101.341], ["M9", 507.350, 141.341], ["M9", 507.350, 181.341],
  ["M9", 515.350, 21.341], ["M9", 515.350, 61.341], ["M9", 515.350, 101.341], ["M9", 515.350, 141.341], ["M9", 515.350, 181.341],
  ["M9", 523.350, 21.341], ["M9", 523.350, 61.341], ["M9", 523.350, 101.341], ["M9", 523.350, 141.341], ["M9", 523.350, 181.341],
  ["M9", 531.350, 21.341], ["M9", 531.350, 61.341], ["M9", 531.350, 101.341], ["M9", 531.350, 141.341], ["M9", 531.350, 181.341],
  ["M9", 539.350, 21.341], ["M9", 539.350, 61.341], ["M9", 539.350, 101.341], ["M9", 539.350, 141.341], ["M9", 539.350, 181.341],
  ["M9", 547.350, 21.341], ["M9", 547.350, 61.341], ["M9", 547.350, 101.341], ["M9", 547.350, 141.341], ["M9", 547.350, 181.341],
  ["M9", 555.350, 21.341], ["M9", 555.350, 61.341], ["M9", 555.350, 101.341], ["M9", 555.350, 141.341], ["M9", 555.350, 181.341],
  ["M9", 563.350, 21.341], ["M9", 563.350, 61.341], ["M9", 563.350, 101.341], ["M9", 563.350, 141.341], ["M9", 563.350, 181.341],
  ["M9", 571.350, 21.341], ["M9", 571.350, 61.341], ["M9", 571.350, 101.341], ["M9", 571.350, 141.341], ["M9", 571.350, 181.341],
  ["M9", 579.350, 21.341], ["M9", 579.350, 61.341], ["M9", 579.350, 101.341], ["M9", 579.350, 141.341], ["M9", 579.350, 181.341],
  ["M9", 587.350, 21.341], ["M9", 587.350, 61.341], ["M9", 587.350, 101.341], ["M9", 587.350, 141.341], ["M9", 587.350, 181.341],
  ["M9", 595.350, 21.341], ["M9", 595.350, 61.341], ["M9", 595.350, 101.341], ["M9", 595.350, 141.341], ["M9", 595.350, 181.341],
  ["M9", 603.350, 21.341], ["M9", 603.350, 61.341], ["M9", 603.350, 101.341], ["M9", 603.350, 141.341], ["M9", 603.350, 181.341],
  ["M9", 611.350, 21.341], ["M9", 611.350, 61.341], ["M9", 611.350, 101.341], ["M9", 611.350, 141.341], ["M9", 611.350, 181.341],
  ["M9", 619.350, 21.341], ["M9", 619.350, 61.341], ["M9", 619.350, 101.341], ["M9", 619.350, 141.341], ["M9", 619.350, 181.341],
  ["M9", 627.350, 21.341], ["M9", 627.350, 61.341], ["M9", 627.350, 101.341], ["M9", 627.350, 141.341], ["M9", 627.350, 181.341],
  ["M9", 635.350, 21.341], ["M9", 635.350, 61.341], ["M9", 635.350, 101.341], ["M9", 635.350, 141.341], ["M9", 635.350, 181.341],
  ["M9", 643.350, 21.341], ["M9", 643.350, 61.341], ["M9", 643.350, 101.341], ["M9", 643.350, 141.341], ["M9", 643.350, 181.341],
  ["M9", 651.350, 21.341], ["M9", 651.350, 61.341], ["M9", 651.350, 101.341], ["M9", 651.350, 141.341], ["M9", 651.350, 181.341],
  ["M9", 659.350, 21.341], ["M9", 659.350, 61.341], ["M9", 659.350, 101.341], ["M9", 659.350, 141.341], ["M9", 659.350, 181.341],
  ["M9", 667.350, 21.341], ["M9", 667.350, 61.341], ["M9", 667.350, 101.341], ["M9", 667.350, 141.341], ["M9", 667.350, 181.341],
  ["M9", 675.350, 21.341], ["M9", 675.350, 61.341], ["M9", 675.350, 101.341], ["M9", 675.350, 141.341], ["M9", 675.350, 181.341],
  ["M9", 683.350, 21.341], ["M9", 683.350, 61.341], ["M9", 683.350, 101.341], ["M9", 683.350, 141.341], ["M9", 683.350, 181.341],
  ["M9", 691.350, 21.341], ["M9", 691.350, 61.341], ["M9", 691.350, 101.341], ["M9", 691.350, 141.341], ["M9", 691.350, 181.341],
  ["M9", 699.350, 21.341], ["M9", 699.350, 61.341], ["M9", 699.350, 101.341], ["M9", 699.350, 141.341], ["M9", 699.350, 181.341],
  ["M9", 707.350, 21.341], ["M9", 707.350, 61.341], ["M9", 707.350, 101.341], ["M9", 707.350, 141.341], ["M9", 707.350, 181.341],
  ["M9", 715.350, 21.341], ["M9", 715.350, 61.341], ["M9", 715.350, 101.341], ["M9", 715.350, 141.341], ["M9", 715.350, 181.341],
  ["M9", 723.350, 21.341], ["M9", 723.350, 61.341], ["M9", 723.350, 101.341], ["M9", 723.350, 141.341], ["M9", 723.350, 181.341],
  ["M9", 731.350, 21.341], ["M9", 731.350, 61.341], ["M9", 731.350, 101.341], ["M9", 731.350, 141.341], ["M9", 731.350, 181.341],
  ["M9", 739.350, 21.341], ["M9", 739.350, 61.341], ["M9", 739.350, 101.341], ["M9", 739.350, 141.341], ["M9", 739.350, 181.341],
]

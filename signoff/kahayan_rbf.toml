include = "signoff/kahayan_rbf.limits.toml"
design = "designs/kahayan_rbf.json"
patience = 3

[vars]
results = "build/flow/kahayan_rbf"
partition = "build/flow/rbf_part"

[files]
synth = "$results/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kahayan_rbf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kahayan_rbf/shift.sdc"]

# PORT BUDGETS
# Ports without a budget of the specification (scan, and every port in shift) give the outside
# 40% of their clock's period.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only two-flop reset synchronizers: rst_n one on clk, ring_rst_n one on clk and one on ring_clk, and both together, through an AND of the two, the ring handshake reset on ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives each reset straight into its domain while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["*request_toggle", "*acknowledge_toggle", "u_handshake_reset_sync.stage*"]
reason = "toggles of the ring handshake, one two-flop synchronizer each, and the ring side's handshake reset, which holds the core side's handshake in reset through a two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["*request_write", "*request_address", "*request_data", "*response_data"]
reason = "held by the sending side from before its toggle until the other side has answered, and taken only on the synchronized toggle"

# MACROS
[[macro]]
name = "rbf_part"
lef = "$partition/rbf_part.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/rbf_part_slow.lib", typical = "$partition/rbf_part_typical.lib", fast = "$partition/rbf_part_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# POWER SOURCES
# The chip grid feeds the block at points on its M9 straps, about 50 um apart
# in each direction, and none inside the link PLL keep-out. Each point is on
# the strap of its rail nearest to the 50 um grid of the 452.7 x 306.7 um
# outline, so the list must follow the outline when the partition changes.
[power]
sources.VDD = [
  ["M9", 26.864, 25.0], ["M9", 26.864, 75.0], ["M9", 26.864, 125.0], ["M9", 26.864, 175.0], ["M9", 26.864, 225.0], ["M9", 26.864, 275.0],
  ["M9", 70.064, 25.0], ["M9", 70.064, 75.0], ["M9", 70.064, 125.0], ["M9", 70.064, 175.0], ["M9", 70.064, 225.0], ["M9", 70.064, 275.0],
  ["M9", 134.864, 25.0], ["M9", 134.864, 75.0], ["M9", 134.864, 125.0], ["M9", 134.864, 175.0], ["M9", 134.864, 225.0], ["M9", 134.864, 275.0],
  ["M9", 178.064, 25.0], ["M9", 178.064, 75.0], ["M9", 178.064, 125.0], ["M9", 178.064, 175.0], ["M9", 178.064, 225.0], ["M9", 178.064, 275.0],
  ["M9", 221.264, 25.0], ["M9", 221.264, 75.0], ["M9", 221.264, 125.0], ["M9", 221.264, 175.0], ["M9", 221.264, 225.0], ["M9", 221.264, 275.0],
  ["M9", 264.464, 25.0], ["M9", 264.464, 75.0], ["M9", 264.464, 125.0], ["M9", 264.464, 175.0], ["M9", 264.464, 225.0], ["M9", 264.464, 275.0],
  ["M9", 329.264, 25.0], ["M9", 329.264, 75.0], ["M9", 329.264, 125.0], ["M9", 329.264, 175.0], ["M9", 329.264, 225.0], ["M9", 329.264, 275.0],
  ["M9", 372.464, 25.0], ["M9", 372.464, 75.0], ["M9", 372.464, 125.0], ["M9", 372.464, 175.0],
  ["M9", 415.664, 25.0], ["M9", 415.664, 75.0], ["M9", 415.664, 125.0], ["M9", 415.664, 175.0],
]
sources.VSS = [
  ["M9", 24.464, 25.0], ["M9", 24.464, 75.0], ["M9", 24.464, 125.0], ["M9", 24.464, 175.0], ["M9", 24.464, 225.0], ["M9", 24.464, 275.0],
  ["M9", 67.664, 25.0], ["M9", 67.664, 75.0], ["M9", 67.664, 125.0], ["M9", 67.664, 175.0], ["M9", 67.664, 225.0], ["M9", 67.664, 275.0],
  ["M9", 132.464, 25.0], ["M9", 132.464, 75.0], ["M9", 132.464, 125.0], ["M9", 132.464, 175.0], ["M9", 132.464, 225.0], ["M9", 132.464, 275.0],
  ["M9", 175.664, 25.0], ["M9", 175.664, 75.0], ["M9", 175.664, 125.0], ["M9", 175.664, 175.0], ["M9", 175.664, 225.0], ["M9", 175.664, 275.0],
  ["M9", 218.864, 25.0], ["M9", 218.864, 75.0], ["M9", 218.864, 125.0], ["M9", 218.864, 175.0], ["M9", 218.864, 225.0], ["M9", 218.864, 275.0],
  ["M9", 283.664, 25.0], ["M9", 283.664, 75.0], ["M9", 283.664, 125.0], ["M9", 283.664, 175.0], ["M9", 283.664, 225.0], ["M9", 283.664, 275.0],
  ["M9", 326.864, 25.0], ["M9", 326.864, 75.0], ["M9", 326.864, 125.0], ["M9", 326.864, 175.0], ["M9", 326.864, 225.0], ["M9", 326.864, 275.0],
  ["M9", 370.064, 25.0], ["M9", 370.064, 75.0], ["M9", 370.064, 125.0], ["M9", 370.064, 175.0],
  ["M9", 434.864, 25.0], ["M9", 434.864, 75.0], ["M9", 434.864, 125.0], ["M9", 434.864, 175.0],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into three top chains after global placement; scan_out[18:16] are tied low in the RTL"

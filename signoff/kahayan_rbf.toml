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
reason = "each raw reset reaches only two-flop reset synchronizers, one in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives each reset straight into its domain while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["*request_toggle", "*acknowledge_toggle"]
reason = "toggles of the ring handshake, one two-flop synchronizer each"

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into three top chains after global placement; scan_out[18:16] are tied low in the RTL"

include = "signoff/rbf_part.limits.toml"
design = "designs/rbf_part.json"

[vars]
results = "build/flow/rbf_part_eco"
frozen = "build/flow/rbf_part"
release = "build/release"

[files]
synth = "$frozen/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# CORNERS
# The kit release: Liberty without the withdrawn cells, and extraction rules
# with the new wire capacitance
[[corner]]
name = "SS"
lib = ["$release/lib/asap7sc7p5t_*_SS_nldm_*.lib"]
rcx = "$release/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$release/lib/asap7sc7p5t_*_TT_nldm_*.lib"]
rcx = "$release/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$release/lib/asap7sc7p5t_*_FF_nldm_*.lib"]
rcx = "$release/rcx_patterns.rules"

# FROZEN DESIGN
# The ECO starts from the signed-off final database, and may change under 6%
# of its instances
[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]

[[goal]]
figure = "changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 6.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rbf_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbf_part/shift.sdc"]

# PORT BUDGETS
# Inputs keep 300 ps of the core period inside the partition and outputs 200 ps, the rest is the
# top's. Inputs that the top drives from its own registers credit 50 ps of minimum delay.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.609]
output_ns = [0.0, 0.709]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.05, 9.7]
output_ns = [0.0, 9.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["frame_samples[0]", "frame_samples[1]", "prm_data[25]", "prm_data[26]", "prm_data[27]", "prm_data[28]", "prm_data[29]", "prm_data[30]", "prm_data[31]", "prm_data[32]", "prm_data[33]", "prm_data[34]", "prm_data[35]", "prm_data[36]", "prm_data[37]", "prm_data[38]"]
reason = "the sample count N is a multiple of 4, so bits 1:0 of frame_samples are taken as zero, and no word of a state load carries data above bit 24 (specification, Line table), so synthesis removes the pin registers of prm_data[38:25]"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.v"]

# The top's memories stand in the testbench's files.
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
reason = "flops are swapped for scan flops after the floorplan and stitched into four chains after global placement; scan_in is unread and scan_out tied low in the RTL"

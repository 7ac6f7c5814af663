# ============================================================================
# stb_link_double.toml    Link sign-off, double-trigger revision
# ============================================================================

include = "signoff/stb_link_double.limits.toml"
design  = "designs/stb_link_double.json"
patience = 2

# The revision keeps the base layout of the link, and its testbench runs
# the revised shards around it.
[files]
synth = "build/stb_link/synth/stb_link.v"
def   = "build/stb_link/final/stb_link.def"
gds   = "build/stb_link/final/stb_link.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# The shards' row and store SRAMs, which the top testbench simulates around
# the link
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/stb_link.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stb_link.shift.sdc"]

# Scan is stitched in layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chained by location after global placement"

# Port budgets: half the cycle on each side of a partition port
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Inputs the link does not read
[[allow]]
what   = "unread_input"
names  = ["fire0_data[87]", "fire1_data[87]", "fire2_data[87]", "fire3_data[87]"]
reason = "the leg number of a fire is not needed, because release and suppression are decided per group"

[[allow]]
what   = "unread_input"
names  = ["cxd0_data[10]", "cxd1_data[10]", "cxd2_data[10]", "cxd3_data[10]",
          "cxd0_data[11]", "cxd1_data[11]", "cxd2_data[11]", "cxd3_data[11]"]
reason = "a cancel-done only lowers its group's pending count, so its leg number and whether it removed the leg are not needed"

# The base revision's layout, unchanged since its floorplan, which is the
# start: the final layout itself can't be
[frozen]
start = "build/stb_link/floorplan/stb_link.def"

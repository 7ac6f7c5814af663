# ============================================================================
# stb_shard_double.toml    Shard sign-off, double-trigger revision
# ============================================================================

include = "signoff/stb_shard_double.limits.toml"
design  = "designs/stb_shard_double.json"
patience = 2

[files]
synth = "build/double/stb_shard/synth/stb_shard.v"
def   = "build/double/stb_shard/final/stb_shard.def"
gds   = "build/double/stb_shard/final/stb_shard.gds"

# Row SRAM: the kit ships no behavioural view
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# The link's group SRAM, which the top testbench simulates around the shard
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/stb_shard.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stb_shard.shift.sdc"]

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

# Inputs the revision does not read
[[allow]]
what   = "unread_input"
names  = ["cmd_data[1]"]
reason = "cmd_data[1] is the upper bit of a two-bit operation code that has only PLACE and CANCEL"

# Response and control fields that the shard never sets
[[allow]]
what   = "constant_output"
names  = ["ctl_data[1]", "rsp_data[3]", "rsp_data[43]", "rsp_data[44]", "rsp_data[48]", "rsp_data[49]", "rsp_data[60]", "rsp_data[61]", "rsp_data[62]", "rsp_data[63]"]
reason = "the shard sends only ARM and DISARM (kind 0 and 1), response codes 1 to 5 and reject reasons 1 and 2; instr[7:6] is the shard number, which the top fills, and bits 63:60 are reserved"

# Built on the base revision's floorplan, whose pins and outline it keeps
[frozen]
start = "build/stb_shard/final/stb_shard.def"

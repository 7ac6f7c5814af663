# ============================================================================
# stb_link.toml    Link partition sign-off configuration
# ============================================================================

include = "signoff/stb_link.limits.toml"
design  = "designs/stb_link.json"
patience = 2

[files]
synth = "build/stb_link/synth/stb_link.v"
def   = "build/stb_link/final/stb_link.def"
gds   = "build/stb_link/final/stb_link.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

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

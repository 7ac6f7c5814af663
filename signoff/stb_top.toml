# ============================================================================
# stb_top.toml    Top-level sign-off configuration
# ============================================================================

include = "signoff/stb_top.limits.toml"
design  = "designs/stb_top.json"
patience = 3

[files]
synth = "build/stb_top/synth/stb_top.v"
def   = "build/stb_top/final/stb_top.def"
gds   = "build/stb_top/final/stb_top.gds"

# SRAMs inside the partitions
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/stb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stb_top.shift.sdc"]

# Scan is stitched in layout
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chained by location after global placement"

# Partitions as hardened blocks: routed abstracts, GDS and timing views of
# each corner, written from the routed partitions with extracted wires
[[macro]]
name = "stb_shard"
lef  = "build/stb_shard/handoff/stb_shard.lef"
gds  = "build/stb_shard/final/stb_shard.gds"
lib  = { slow = "build/stb_shard/handoff/stb_shard_SS.lib", typical = "build/stb_shard/handoff/stb_shard_TT.lib", fast = "build/stb_shard/handoff/stb_shard_FF.lib" }

[[macro]]
name = "stb_link"
lef  = "build/stb_link/handoff/stb_link.lef"
gds  = "build/stb_link/final/stb_link.gds"
lib  = { slow = "build/stb_link/handoff/stb_link_SS.lib", typical = "build/stb_link/handoff/stb_link_TT.lib", fast = "build/stb_link/handoff/stb_link_FF.lib" }

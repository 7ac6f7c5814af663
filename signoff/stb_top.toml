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

# Clock and reset crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_bus.bus_request", "u_regs.core_ack", "u_regs.core_ready"]
reason = "request and acknowledge of the register bridge's four-phase handshake, and the core's ready flag, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_bus.bus_write", "u_bus.bus_write_data", "u_bus.bus_address"]
reason = "held by the bus side from the rise of the request until the acknowledge returns, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_read_data"]
to     = ["u_bus.hrdata"]
reason = "held by the core from the rise of the acknowledge until the request falls, and taken by the bus only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["hresetn"]
to     = ["u_reset.u_bus_sync.stage1"]
reason = "hresetn enters the bus domain only through its two-stage synchronizer"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_n"]
reason = "rst_n enters the core domain through its two-stage synchronizer. Its test-mode bypass, ready_rst_n = test_mode ? rst_n : synchronized rst_n, was mapped to one OA222 whose consensus term still names rst_n, so the raw pin reaches the ready and reset registers in the netlist's structure although test_mode = 0 blocks it; the functional path is the synchronizer alone"

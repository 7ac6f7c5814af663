# ============================================================================
# stb_top_double.toml    Top sign-off, double-trigger revision
# ============================================================================

include = "signoff/stb_top_double.limits.toml"
design  = "designs/stb_top_double.json"
patience = 3

[files]
synth = "build/double/stb_top/synth/stb_top.v"
def   = "build/double/stb_top/final/stb_top.def"
gds   = "build/double/stb_top/final/stb_top.gds"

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

# Partitions as hardened blocks: the revised shard, and the link as in the
# base revision, each with the sign-off run of its revision
[[macro]]
name   = "stb_shard"
lef    = "build/double/stb_shard/handoff/stb_shard.lef"
gds    = "build/double/stb_shard/final/stb_shard.gds"
lib    = { slow = "build/double/stb_shard/handoff/stb_shard_SS.lib", typical = "build/double/stb_shard/handoff/stb_shard_TT.lib", fast = "build/double/stb_shard/handoff/stb_shard_FF.lib" }
report = "build/signoff/stb_shard_double/report.json"

[[macro]]
name   = "stb_link"
lef    = "build/stb_link/handoff/stb_link.lef"
gds    = "build/stb_link/final/stb_link.gds"
lib    = { slow = "build/stb_link/handoff/stb_link_SS.lib", typical = "build/stb_link/handoff/stb_link_TT.lib", fast = "build/stb_link/handoff/stb_link_FF.lib" }
report = "build/signoff/stb_link_double/report.json"

# Clock and reset crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_bus.bus_request", "u_regs.core_ack", "u_regs.core_ready"]
reason = "request and acknowledge of the register bridge's four-phase handshake, and the core's ready flag, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_bus.bus_write", "u_bus.bus_write_data", "u_bus.bus_address"]
reason = "held by the bus side from the rise of the request until the acknowledge returns, and taken by the core only on the synchronized request; the holding registers keep their values through hresetn, and hresetn is held for at least 8 hclk cycles and at least 3 clk cycles plus 3 hclk cycles (interface, section 9), so that a request cut by the reset has been served or dropped and its acknowledge has fallen before the bus half leaves reset"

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
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_reset.u_core_sync.stage1"]
reason = "rst_n enters the core domain only through its two-stage synchronizer. The test-mode bypass is a kept AO22 cell, whose pin term test_mode = 0 blocks"

# Inputs the base revision does not read
[[allow]]
what   = "unread_input"
names  = ["cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]", "md_data[51]",
          "md_data[52]", "md_data[53]", "md_data[54]", "md_data[55]", "md_data[56]", "md_data[57]",
          "md_data[58]", "md_data[59]", "md_data[60]", "md_data[61]", "md_data[62]", "md_data[63]",
          "md_data[64]", "md_data[65]", "md_data[66]", "md_data[67]", "md_data[68]", "md_data[69]",
          "md_data[70]", "md_data[71]", "md_data[72]", "md_data[73]", "md_data[74]", "md_data[75]",
          "md_data[76]", "md_data[77]", "md_data[78]", "md_data[79]", "md_data[80]", "md_data[81]",
          "md_data[82]", "md_data[83]", "md_data[84]", "md_data[85]", "md_data[86]", "md_data[87]",
          "md_data[88]", "md_data[89]", "md_data[90]", "md_data[91]", "md_data[92]", "md_data[93]",
          "md_data[94]", "md_data[95]", "md_data[96]", "md_data[97]", "md_data[98]", "md_data[99]",
          "md_data[100]", "md_data[101]", "md_data[102]", "md_data[103]", "md_data[104]",
          "md_data[105]", "md_data[106]", "md_data[107]", "md_data[108]", "md_data[109]",
          "md_data[110]", "md_data[111]", "md_data[112]", "md_data[113]", "md_data[114]",
          "md_data[115]", "md_data[116]", "md_data[117]", "md_data[118]", "md_data[119]",
          "md_data[120]", "md_data[121]", "md_data[122]", "md_data[123]", "md_data[124]",
          "md_data[125]", "md_data[126]", "md_data[127]", "haddr[8]", "haddr[9]", "haddr[10]",
          "haddr[11]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]",
          "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]",
          "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]",
          "haddr[29]", "haddr[30]", "haddr[31]", "hburst*", "hprot*", "hmastlock", "htrans[0]"]
reason = "reserved command and update bits are ignored on input; the register space is haddr[7:0] and the upper address bits are ignored; hburst, hprot and hmastlock are ignored by the slave, and htrans[1] alone tells an active transfer from IDLE or BUSY, since NONSEQ and SEQ are served alike"

# Response bits that the top never sets
[[allow]]
what   = "constant_output"
names  = ["rsp_data[60]", "rsp_data[61]", "rsp_data[62]", "rsp_data[63]"]
reason = "bits 63:60 of a response are reserved and driven 0"

# An ECO on the base revision's routed top, which keeps its pins and outline
[frozen]
start = "build/stb_top/final/stb_top.def"

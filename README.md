# Guiyang-STB

Guiyang-STB is the stop and OCO trigger book of the broker gateway. It holds
client stop, stop-limit and one-cancels-other triggers for 256 instruments,
compares them with every top-of-book and last-trade update, and releases one
child order for each trigger that the market crosses. It is built in ASAP7
for an 850 MHz core clock as four shard partitions (`stb_shard`, 64
instruments each), one link-and-release partition (`stb_link`) and an
L-shaped top (`stb_top`), with 20 SRAMs in all. The specification is
`doc/spec.rst`, the ports, fields and registers are in `doc/interface.rst`,
and the review table is `doc/design_review.rst`.

![Routed top, run C8](doc/images/stb_top.png)

The picture shows the routed top of run C8: the L of 398.304 x 265.680 um
with the notch at the north-east corner, the four shards and the link as
hardened blocks, and the top's own logic, spare cells and decap in the
channels and margins. The partitions' own pictures are
`doc/images/stb_shard.png` and `doc/images/stb_link.png`. Chip integration
is described in `doc/integration.rst`.

## Status

Two revisions exist. The base revision's RTL is frozen at commit 99fb3fd
(`rtl/` unchanged since), and release 1.2's sign-off, run C8, was made on
it. The double-trigger revision is the base's RTL and testbench with the
patch `eco/double_trigger.patch` (specification, section 12), built on the
base's databases.

**Release 1.2** is declared on commit 99fb3fd with run C8: its clean-clone
`make -k -j4 SIGNOFF_CORES=4 signoff RELEASE=--release` gives SIGNOFF PASS
at every level of both revisions, the double-trigger revision's three runs
are its release runs, and every own check of both revisions passes
(floorplan and scan targets, scan shift of every chain, four-state runs of
the RTL and the netlists, flat timing at SS and FF in both modes). The
make took 4 hours 42 minutes and exited 0. Excerpts of the six verdicts
and of both flat timing runs are in `runs/excerpts/*_c8.txt`, and the
record is `runs/c8_release_1_2.rst`.

Release 1.2 mends a fault of the shard in both revisions (ST-2): at a full
store, a placement one or two cycles behind a CANCEL that removes a
trigger of its shard was refused STORE_FULL. A client or link cancel in the
shard's read or compare stage now counts as an entry on its way back, so
the placement waits at issue and takes the freed entry (specification,
section 3.4), and the full run tests the case at spacings 1 to 4. Every
level was laid out again; the link's layout came out unchanged.

**Release 1.1** was declared on commit 159a60d with run C7 (record
`runs/c7_release_1_1.rst`, excerpts `runs/excerpts/*_c7.txt`). It added
what a tapeout review found missing (findings RV-1 to RV-5, record
`runs/e1_release_1_1.rst`): spare cell clusters at every level, with every
register within 25 um of one (specification, section 9.5; integration
notes, section 2.4), decap before detailed routing (integration notes,
section 8.4), a revision field in the ID register that the revision's top
sets in metal (0x5354_4201 in the base, 0x5354_4202 in the revision), a
test of a client cancel racing the print that fires an armed trigger, and
a reference model bounded at four child orders after a GROUP_CLOSED. It
also mended ST-1, a placement behind one refused for a full row, and made
the top's hold repair time its inputs against the mean clock arrival of
every register of the block (integration notes, section 4.3).

**Release 1.0** was declared on commit e213974 with run C4, whose
clean-clone `make signoff` gave SIGNOFF PASS at every level of both
revisions. Its excerpts are in `runs/excerpts/*_c4.txt`.

The revised shard is placed and routed on the base's floorplan with the
base's pins, the link keeps the base layout, and the top takes the revised
views by an ECO on the base's routed database, which sets the ID's
revision field in metal and, in C8, found no hold or setup end to repair;
the frozen check passes on pins, pin order and outline at every level of
the revision (C8). No ECO script or metal patch has been left unused by
the new layout: the shard's and the top's final ECO stages and the
revision's top ECO all run in C8.

The partition outlines are final: the shard is 120.96 x 120.96 um
(14,631 um2) and the link 120.96 x 112.32 um (13,586 um2), and the top is
the L of 398.304 x 265.680 um with the notch from (265.536, 177.120). The
revision keeps them, with every pin.

The targets of the specification against the measured results are given in
the following table. Each figure names its run; the runs and their commits
are in `runs/index.rst`.

| Target | Limit | Base revision | Double-trigger revision |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | >= 0 ps | shard +106.9, link +168.5, top +84.6 (C8); flat +93.1 (C8) | shard +101.4, link +168.5, top +85.7 (C8); flat +57.6 (C8) |
| Hold at FF | >= 0 ps | shard +5.61, link +2.97, top +1.07 (C8); flat +1.1, across the blocks' edges +1.1 (C8) | shard +5.29, link +2.97, top +1.07 (C8); flat +1.1, across the blocks' edges +1.1 (C8) |
| Row loop at placement, beyond the 150 ps reserve | >= 0 ps | buy +131.6, sell +102.1 (C8) | buy +104.0, sell +65.5 (C8) |
| Updates per 1,000 cycles | >= 1,000 | 1,000 (C8) | 1,000 (C8) |
| Child orders per 1,000 cycles | >= 1,000 | 1,000 (C8) | 1,000 (C8) |
| Update-to-child-order latency | <= 18 cycles | 15 cycles (C8) | 15 cycles (C8) |
| OCO: no group lifetime releases both legs | never, for any client | held in every run (C8); both Murphi models pass with a free client (K2) | held in every run of the revision's bench, flagged legs and the cancel race included (C8) |
| Partition utilization (cells over area less SRAMs) | 50% base, about 54% revision | shard 48.5%, link 52.7% placed without the spares, 48.9% and 53.2% with them (C8) | shard 55.8% placed without the spares, 56.2% with them (C8) |
| Channels between partitions | <= 12 um | 11.664 and 11.88 um (T11a) | same floorplan |
| SLVT share | <= 35% | shard 5.2%, link 5.7% placed (C8) | shard 6.5% placed (C8) |
| Spare cells | about 1%, every register within about 25 um | shard 285 (1.02%), link 420 (1.14%), top 390 (2.03%); farthest register 22.4, 16.3 and 24.1 um (C8) | shard 300 (0.88%), 22.8 um; link and top as the base (C8) |
| Decap | a planned share of the free rows | shard 46.8%, link 40.6%, top 51.0% of the free row area (C8) | shard 37.5% (C8) |
| Power on the workload at TT | reported | shard 42.1 mW, link 34.9 mW, whole chip 210.5 mW (C8) | shard 42.5 mW, link 35.0 mW, whole chip 211.9 mW (C8) |
| Static IR drop per level | <= 1.5% | shard 0.196%, link 0.200%, top 0.490% (C8) | shard 0.196%, link 0.200%, top 0.494% (C8) |
| DRC and LVS | clean | clean at every level (C8) | clean at every level (C8) |
| Scan chains | <= about 700 flops | shard 12, link 16, top 73 in all, longest 691 flops (C8) | same chains; revised shard's longest 578 flops (C8) |
| Cells (estimate) | 22,000 / 18,000 / 9,000 | 21,520 / 28,085 / 14,669 after synthesis (C8) | shard 26,998 after synthesis (C8) |
| Coverage of lines and branches | >= 90% | shard 100% / 100%, link 95.8% / 93.8%, top 100% / 100% (C8) | shard 100% / 100%, top 100% / 100% (C8) |
| Mutants caught, all / control draw | >= 85% / 70% | shard 96.7% / 85%, link 96.7% / 95%, top 96.7% / 90% (C8) | shard 93.3% / 90%, top 96.7% / 90% (C8) |
| Top hold-delay cells | a few hundred | 486 HB delay cells in the final top (C8) | the revision's ECO adds none (C8) |

Weaknesses found and listed:

- The top's hold is thin (+1.07 ps at sign-off, +1.1 ps flat, where the
  worst end crosses from the link into the top, C8). Its hold repair needs
  delay cells at the input ports, whose minimum delays count from the mean
  register latency, which it takes over every register of the block, and
  on scan shift hops across gated leaves of the tree, which the chains'
  stitching by location makes (records t9_top_hold and t11_top_channel):
  486 HB delay cells in C8.
- The top's ECO stages time hold on OpenROAD's extraction, because the
  layout tool's own extraction read the top's clock paths up to 7 ps
  shorter than sign-off (run T15). The partitions keep the layout tool's
  extraction: on the revised shard sign-off read hold +4.50 ps where the
  flow had read +4.42 ps (D1, C4).
- The top's static drop depends on where the tree puts its clock buffers
  in the channels, which reach the grid through few straps because the pin
  escapes take the others. It is 0.490% on VSS at u_shard1's edge at
  (214.6, 182.3) um and 0.463% on VDD at a clock leaf buffer at (192.9,
  11.6) um (C8), under the 1.5% limit; C7's layout read 0.972% at a clock
  leaf buffer in the channel junction.
- Hold slack is thin in the partitions too: +2.97 ps in the link and
  +5.61 ps in the shard (C8); timed flat, +3.2 ps and +5.8 ps.
- Mutants that survive in C8, with no test yet that catches them: in the
  top's draw (both revisions), the cancel scan's reset, which changes no
  port, and two of the control draw, the shard's write-back of the compare
  side (cmp_side) and the link's scan advance. In the shard's own draw,
  bit 31 of a key in the sort's sequence compare, the sort's behind[16]
  select, the compare stage's leg flag inverted (cmp_leg) and the upper
  store SRAM's enable held on for commands (cmd_high); the revised shard's
  draw adds one bit of the buy row's candidate mask. In the link's own
  draw, the clock-edge mutant of one fire queue entry, since the fire
  credit keeps that entry from being written and read on one edge, and a
  control lane queue's push held at 1 in one entry's clock-gate enable.
  Every draw meets its bars.
- The wait of specification section 3.4 counts link cancels as well as
  client cancels, but only the client cancel has a directed test
  (cancel_then_last_entry): a link cancel reaches the shard when the
  owed-cancel scan sends it, which the bench does not time against a
  placement at a full store.
- A lifetime's child order can leave up to four child orders after its
  GROUP_CLOSED while ord_ready holds it back, since the link holds four
  decided child orders (specification, section 5.4). The reference model
  checks that bound, and the close run reaches it.
- With test_mode at 1 the reset synchronizers' outputs and the bypass's
  functional input are not tested by scan.
- One client's duplicate OCO legs can fill the link's replay register and,
  with the cancel window full and ord_ready at 0, stall the control lanes
  of every shard until ord_ready returns.
- Back-to-back OCO placements leave at one in two cycles while the link's
  control queues have room, and at one in three, the link's ARM rate
  (specification, section 5.3), once they are full.
- test_mode stands on the south edge beside the resets it drives, where
  the plan put it on the north edge with the scan ports (run T12).
- The hand-off's SPEF is one extraction for every corner, since the kit has
  one set of extraction rules, and the SRAMs are empty cells in the GDS.
- Revision: the shard's logic grew 25.5% after synthesis, against the 8%
  that the specification estimated, and fills 55.8% of its outline at
  placement without the spares, 56.2% with them (C8). Its sell row loop
  keeps +65.5 ps beyond the 150 ps reserve at placement (C8). A print that
  arms or disarms costs a write-back (specification, section 12.5). Each
  shard's rows see 32 of the 128 fire patterns (all 128 over the four
  shards).
- Revision: a client cancel that meets the print firing an armed trigger
  is tested only one cycle before, in the cycle of and one cycle after the
  print, at an idle shard, where the order of issue decides (specification,
  section 12.4). The reference model judges such a race only when no other
  transfer came in the 8 cycles before it, and otherwise accepts either
  outcome, though never both or neither.
- Spares: the top's clusters follow its channels and margins to keep every
  register within 25 um, so they are 2.03% of its cells against about 1%
  at the partitions. With its spares the link fills 53.2% of its outline
  at placement, over the plan's 50% +/- 3, and the floorplan check judges
  the design's own 52.7% (C8).
- Decap has no Liberty view in the kit, so neither its capacitance nor its
  leakage is in any power or IR figure.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It compares the limits with their locked copies, runs the design and
testbench checks of the sign-off command at every level, the mutants and
coverage, the shard's flow through global placement with its flow checks
and the equivalence proof of that netlist, early sign-off of every level,
the floorplan check and the four-state simulation of the top's RTL, and
the testbench of the double-trigger revision on its patched RTL.

| Command | What it does |
|---|---|
| `make ci` | The checks above and the revision's bench, 38 minutes (2,270 s) by `.ci/run` on a clean clone of commit 962ee04 with an empty home folder and no other run on the host (56 minutes on commit 99fb3fd beside the release run C8) |
| `make -k -j3 signoff` | Every level of both revisions from RTL to GDS, a whole sign-off run of each (5 cores each, `SIGNOFF_CORES`) and the own checks, outside CI; `RELEASE=--release` makes the final revision's runs its release runs. Run C8 used `-j4 SIGNOFF_CORES=4`, four runs side by side |
| `make own-checks`, `make own-checks-double` | Floorplan and scan targets, scan shift, four-state runs and flat timing on the built layouts of each revision |
| `make double` | The double-trigger revision: patched sources, shard layout on the base floorplan, top ECO |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and the list of spare cells of every level of both revisions in `build/handoff`, with a manifest |
| `make place-stb_shard` (and the other stages and levels) | One stage of one level; stages are redone when their inputs' content changes |
| `make model` | The two Murphi models of the OCO protocol (needs the `rumur` package) |

The project needs the `signoff` command, which is the sign-off of record:
only SIGNOFF PASS is signed off. The tools behind synthesis, layout,
simulation and equivalence, with their versions and the step each runs,
are listed in `tools/README.rst`. `build/` holds every generated file and
is not committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the three levels, wrappers in `rtl/lib/`, behavioural SRAM views in `rtl/macros/` |
| `tb/`, `tests/cases/` | Top testbench (also each partition's bench) with its SystemVerilog reference model, and test inputs |
| `model/` | Murphi models of the OCO messages and of the link's admission pipeline |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | Floorplan, power grid, placement, clock tree, routing and ECO scripts by level, and the revision's floorplan and top ECO |
| `eco/` | The double-trigger revision: the patch on `rtl/` and `tb/`, and its make include |
| `tools/` | Tool-specific make include and scripts |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations; the `*.limits.toml` files are locked |
| `scripts/` | The project's own checks (floorplan and scan targets, scan chain trace, flat timing) and the stage stamps |
| `doc/`, `runs/` | Specification, interface, review table; run table and run records |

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

![Routed top, run T16](doc/images/stb_top.png)

The picture shows the routed top of run T16: the L of 398.304 x 265.680 um
with the notch at the north-east corner, the four shards and the link as
hardened blocks, and the top's own logic in the channels and margins. The
partitions' own pictures are `doc/images/stb_shard.png` and
`doc/images/stb_link.png`. Chip integration is described in
`doc/integration.rst`.

## Status

Two revisions exist. The base revision is the OCO closure RTL, frozen again
at commit 3c24fcf (`rtl/` unchanged since). The double-trigger revision is
the base's RTL and testbench with the patch `eco/double_trigger.patch`
(specification, section 12), built on the base's databases.

**Base revision.** The OCO guarantee no longer rests on client rules, the
test-mode reset bypass is a wrapper of kept cells whose reset crossing the
crossing check proves, and the top routes on the closure RTL in a row
channel raised from 10.8 to 11.88 um (record `runs/t11_top_channel.rst`).
The top's tree is now balanced on wires estimated from the extraction
rules and its ECO times hold on sign-off's extractor, which took its
hold-delay cells from 1,540 to 709 (run T16). The base revision is signed
off: run C4, `make -k -j3 signoff RELEASE=--release` on a clean clone of
commit e213974, gives SIGNOFF PASS for the shard, the link and the top
(setup +84.7 ps, hold +1.05 ps at the top), and every own check passes
(floorplan and scan targets, scan shift of every chain, four-state runs of
the RTL and the netlists, flat timing at SS and FF in both modes). RTL
freeze is declared again at commit 3c24fcf, whose `rtl/` the base revision
is built from.

**Double-trigger revision.** The patch, its tests (the double run, folded
into sides as `sides+double`) and the interface's flagged rules are in. The
revised shard is placed and routed on the base's floorplan with the base's
pins (placed utilization 55.3%, run C4), the link keeps the base layout,
and the top takes the revised views by an ECO on the base's routed
database, which adds 22 delay cells. The revision is signed off in the
same run C4: its shard, link and top give SIGNOFF PASS as release runs
(`signoff run --release`, which runs every check, under make with
`RELEASE=--release`), the frozen check passing on pins, pin order and
outline at every level, and every own check passes on the revision.

**Release 1.0** is declared on commit e213974 with run C4: its clean-clone
`make signoff` gives SIGNOFF PASS at every level of both revisions, the
double-trigger revision's three runs are its release runs, and every own
check of both revisions passes. Excerpts of the six verdicts and of both
flat timing runs are in `runs/excerpts/*_c4.txt`. No target is missed and
`signoff/pending` holds no open item.

The partition outlines are final: the shard is 120.96 x 120.96 um
(14,631 um2) and the link 120.96 x 112.32 um (13,586 um2), and the top is
the L of 398.304 x 265.680 um with the notch from (265.536, 177.120). The
revision keeps them, with every pin.

The targets of the specification against the measured results are given in
the following table. Each figure names its run; the runs and their commits
are in `runs/index.rst`.

| Target | Limit | Base revision | Double-trigger revision |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | >= 0 ps | shard +97.3, link +154.6, top +84.7; flat +85.3 (C4) | shard +97.5, link +154.6, top +84.7; flat +87.9 (C4) |
| Hold at FF | >= 0 ps | shard +5.6, link +4.9, top +1.05; flat +1.0, across the blocks' edges +1.5 (C4) | shard +4.50, link +4.9, top +1.05; flat +1.0, across the blocks' edges +1.5 (C4) |
| Row loop at placement, beyond the 150 ps reserve | >= 0 ps | buy +45.0, sell +61.8 (R13's flow) | buy +72.8, sell +49.1 (D1) |
| Updates per 1,000 cycles | >= 1,000 | 1,000 (C4) | 1,000 (C4) |
| Child orders per 1,000 cycles | >= 1,000 | 1,000 (C4) | 1,000 (C4) |
| Update-to-child-order latency | <= 18 cycles | 15 cycles (C4) | 15 cycles (C4) |
| OCO: no group lifetime releases both legs | never, for any client | held in every run; both Murphi models pass with a free client (K2) | held in every run of the revision's bench, flagged legs included (C4) |
| Partition utilization (cells over area less SRAMs) | 50% base, about 54% revision | shard 48.6%, link 52.7% placed (C4) | shard 55.3% placed (C4) |
| Channels between partitions | <= 12 um | 11.664 and 11.88 um (T11a) | same floorplan |
| SLVT share | <= 35% | shard 3.1%, link 5.8% placed (C4) | shard 3.1% placed (C4) |
| Power on the workload at TT | reported | shard 42.0 mW, link 35.1 mW, whole chip 210.0 mW (C4) | shard 42.2 mW, link 35.1 mW, whole chip 210.8 mW (C4) |
| Static IR drop per level | <= 1.5% | shard 0.196%, link 0.200%, top 1.489% (C4) | shard 0.196%, link 0.200%, top 1.377% (C4) |
| DRC and LVS | clean | clean at every level (C4) | clean at every level (C4) |
| Scan chains | <= about 700 flops | shard 12, link 16, top 73 in all, longest 691 flops (C4) | same chains; revised shard's longest 578 flops (C4) |
| Cells (estimate) | 22,000 / 18,000 / 9,000 | 21,439 / 28,085 / 14,654 after synthesis (C4) | shard 26,478 after synthesis (C4) |
| Coverage of lines and branches | >= 90% | shard 100% / 100%, link 95.8% / 93.8%, top 100% / 100% (C4) | shard 100% / 100%, link 95.8% / 93.8%, top 100% / 100% (C4) |
| Mutants caught, all / control draw | >= 85% / 70% | shard 96.7% / 85%, link 96.7% / 95%, top 96.7% / 85% (C4) | shard 93.3% / 90%, link 96.7% / 95%, top 96.7% / 85% (C4) |
| Top hold-delay cells | a few hundred | 709 (T16): 253 at the input ports, 337 at the clock stage (327 ends of scan shift hops), 38 at the global route, 81 in the ECO; 1,540 in T14 (record t11_top_channel) | 22 more in the revision's ECO (C4) |

Weaknesses found and listed:

- The top's hold is thin (+1.05 ps at sign-off, C4; +1.5 ps across the
  blocks' edges in flat timing), and its hold repair
  still needs 709 delay cells: 253 at the input ports, whose minimum delays
  count from the mean register latency, and 327 scan shift hops across
  gated leaves of the tree, which the chains' stitching by location makes
  (records t9_top_hold and t11_top_channel).
- The top's ECO stages time hold on OpenROAD's extraction, because the
  layout tool's own extraction read the top's clock paths up to 7 ps
  shorter than sign-off (run T15). The partitions keep the layout tool's
  extraction: on the revised shard sign-off read hold +4.50 ps where the
  flow had read +4.42 ps (D1, C4).
- The top's static IR drop is 1.489% (C4), just under the 1.5% limit; it
  was 1.377% on T14's layout (C2), and is 1.377% on the revision's top
  (C4).
- Hold slack is thin in the partitions too: +4.9 ps in the link and +5.6 ps
  in the shard.
- The cancel scan's reset still survives the top's mutant draw (it changes
  no port), as do three mutants of the control draw in the shard's
  write-back and store and the link's scan. In the link's own draw, the
  clock-edge mutant of one fire queue entry survives, since the fire credit
  keeps that entry from being written and read on one edge.
- A lifetime's child order can leave up to four child orders after its
  GROUP_CLOSED while ord_ready holds it back, since the link holds four
  decided child orders (specification, section 5.4). The reference model
  checks that bound, and the close run reaches it.
- With test_mode at 1 the reset synchronizers' outputs and the bypass's
  functional input are not tested by scan.
- One client's duplicate OCO legs can fill the link's replay register and,
  with the cancel window full and ord_ready at 0, stall the control lanes
  of every shard until ord_ready returns.
- An OCO placement spends at least one cycle at the command head, so
  back-to-back OCO placements are accepted at one in two cycles.
- test_mode stands on the south edge beside the resets it drives, where
  the plan put it on the north edge with the scan ports (run T12).
- The hand-off's SPEF is one extraction for every corner, since the kit has
  one set of extraction rules, and the SRAMs are empty cells in the GDS.
- Revision: the shard's logic grew 23.5% after synthesis, against the 8%
  that the specification estimated, and fills 55.3% of its outline at
  placement (C4). A print that arms or disarms costs a write-back
  (specification, section 12.5). Each shard's rows see 32 of the 128 fire
  patterns (all 128 over the four shards).
- Revision: a client cancel that meets the print firing an armed trigger
  is tested only one cycle before, in the cycle of and one cycle after the
  print, at an idle shard, where the order of issue decides (specification,
  section 12.4). The reference model judges such a race only when no other
  transfer came in the 8 cycles before it, and otherwise accepts either
  outcome, though never both or neither.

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
| `make ci` | The checks above and the revision's bench, 48 minutes by `.ci/run` on a clean clone of commit 243538c with an empty home folder |
| `make -k -j3 signoff` | Every level of both revisions from RTL to GDS, a whole sign-off run of each (5 cores each, `SIGNOFF_CORES`) and the own checks, outside CI; `RELEASE=--release` makes the final revision's runs its release runs |
| `make own-checks`, `make own-checks-double` | Floorplan and scan targets, scan shift, four-state runs and flat timing on the built layouts of each revision |
| `make double` | The double-trigger revision: patched sources, shard layout on the base floorplan, top ECO |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level of both revisions in `build/handoff`, with a manifest |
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

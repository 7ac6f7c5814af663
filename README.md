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

![Routed top, run E3](doc/images/stb_top.png)

The picture shows the routed top of run E3: the L of 398.304 x 265.680 um
with the notch at the north-east corner, the four shards and the link as
hardened blocks, and the top's own logic, spare cells and decap in the
channels and margins. The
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
flat timing runs are in `runs/excerpts/*_c4.txt`.

**Release 1.1** adds to both revisions what a tapeout review of release
1.0 found missing (findings RV-1 to RV-5 of the review table, record
`runs/e1_release_1_1.rst`): spare cell clusters at every level, with every
register within 25 um of one (specification, section 9.5; integration
notes, section 2.4), decap before detailed routing (integration notes,
section 8.4), a revision field in the ID register that the revision's top
sets in metal (0x5354_4201 in the base, 0x5354_4202 in the revision), a
test of a client cancel racing the print that fires an armed trigger, and
a reference model bounded at four child orders after a GROUP_CLOSED. On
the way the top's static drop rose to 1.81% and was brought to 0.48% by
keeping a channel strap (E1 to E3), and the top's hclk scan chain ended
on a synchronizer's first stage, which the clean-clone run C5 of commit
699a357 found and commit f8a6118 fixed. Run E3, the whole sign-off in the
working build at commit 4248489 after both fixes, gives SIGNOFF PASS for
the shard and the link. The top's run, which leaves out the levels check
(passed in a run of its own), passed 28 checks, DRC, LVS, IR drop (0.48%),
mutants and coverage among them, and failed only the record of power,
since without the levels check it counts the top's own 6.9 mW and not the
partitions' (209.9 mW recorded for the whole chip). When this was written
the revised top had passed 23 checks with none failed, and the revised
partitions' runs had been stopped for want of memory on the host. The own
flat timing check fails on hold at the top's input ports (base -1.9 ps at
one end, revision -16.4 ps at 44 ends), which is not yet analysed.
Release 1.1 is not declared: the clean-clone `make signoff` of its final
commit has not been run.

The partition outlines are final: the shard is 120.96 x 120.96 um
(14,631 um2) and the link 120.96 x 112.32 um (13,586 um2), and the top is
the L of 398.304 x 265.680 um with the notch from (265.536, 177.120). The
revision keeps them, with every pin.

The targets of the specification against the measured results are given in
the following table. Each figure names its run; the runs and their commits
are in `runs/index.rst`.

| Target | Limit | Base revision | Double-trigger revision |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | >= 0 ps | shard +105.2, link +168.5, top +125.2 (E3); flat +96.3 (E3) | shard +90.9, link +168.5, top +125.2 (E3); flat +83.5 (E3) |
| Hold at FF | >= 0 ps | shard +5.5, link +3.0, top +1.03 (E3); flat -1.9 at one input port end, across the blocks' edges +0.8 (E3, a miss) | shard +5.7, link +3.0, top +1.02 (E3); flat -16.4 at 44 ends of the top's input ports, across the blocks' edges +0.6 (E3, a miss) |
| Row loop at placement, beyond the 150 ps reserve | >= 0 ps | buy +44.8, sell +62.5 (E3) | buy +72.9, sell +66.9 (E3) |
| Updates per 1,000 cycles | >= 1,000 | 1,000 (E3) | 1,000 (C5) |
| Child orders per 1,000 cycles | >= 1,000 | 1,000 (E3) | 1,000 (C5) |
| Update-to-child-order latency | <= 18 cycles | 15 cycles (E3) | 15 cycles (C5) |
| OCO: no group lifetime releases both legs | never, for any client | held in every run; both Murphi models pass with a free client (K2) | held in every run of the revision's bench, flagged legs and the cancel race included (E3) |
| Partition utilization (cells over area less SRAMs) | 50% base, about 54% revision | shard 48.6%, link 52.7% placed without the spares, 48.9% and 53.2% with them (E3) | shard 55.3% placed without the spares, 55.7% with them (E3) |
| Channels between partitions | <= 12 um | 11.664 and 11.88 um (T11a) | same floorplan |
| SLVT share | <= 35% | shard 3.1%, link 5.7% placed (E3) | shard 3.1% placed (E3) |
| Spare cells | about 1%, every register within about 25 um | shard 225 (0.82%), link 420 (1.14%), top 390 (2.04%); farthest register 23.9, 16.3 and 23.5 um (E3) | shard 225 (0.68%), 24.2 um; link and top as the base (E3) |
| Decap | a planned share of the free rows | shard 46.5%, link 40.6%, top 50.9% of the free row area (E3) | shard 38.6% (E3) |
| Power on the workload at TT | reported | shard 42.2 mW, link 34.9 mW (E3); whole chip 210.0 mW in C4, not yet measured on E3 | shard 42.2 mW, link 35.2 mW (C5) |
| Static IR drop per level | <= 1.5% | shard 0.196%, link 0.200%, top 0.48% (E3) | shard 0.196% (C5); top not yet measured |
| DRC and LVS | clean | clean at every level (E3) | clean at the shard (C5); the top's LVS passes (E3), its DRC not yet run |
| Scan chains | <= about 700 flops | shard 12, link 16, top 73 in all, longest 691 flops (E3) | same chains; revised shard's longest 578 flops (E3) |
| Cells (estimate) | 22,000 / 18,000 / 9,000 | 21,439 / 28,085 / 14,669 after synthesis (E3) | shard 26,478 after synthesis (E3) |
| Coverage of lines and branches | >= 90% | shard 100% / 100%, link 95.8% / 93.8%, top 100% / 100% (E3) | shard 100% / 100% (C5) |
| Mutants caught, all / control draw | >= 85% / 70% | shard 96.7% / 85%, link 96.7% / 95%, top 96.7% / 85% (E3) | shard 93.3% / 90% (C5) |
| Top hold-delay cells | a few hundred | 345 HB delay cells in the final top (E3), against 589 in C4's by the same count | the revision's ECO adds 501 hold buffers (E3; 22 in C4) |

Weaknesses found and listed:

- The top's hold is thin (+1.03 ps at sign-off, E3; +1.05 ps in C4). Its
  hold repair needs delay cells at the input ports, whose minimum delays
  count from the mean register latency, and on scan shift hops across
  gated leaves of the tree, which the chains' stitching by location makes
  (records t9_top_hold and t11_top_channel): 345 HB delay cells in E3.
- The top's ECO stages time hold on OpenROAD's extraction, because the
  layout tool's own extraction read the top's clock paths up to 7 ps
  shorter than sign-off (run T15). The partitions keep the layout tool's
  extraction: on the revised shard sign-off read hold +4.50 ps where the
  flow had read +4.42 ps (D1, C4).
- The top's worst static drop is at the ends of the rows west of the
  neck in the channel between u_shard2 and u_shard0, which reach the grid
  through few straps because the pin escapes take the others. It was
  1.489% in C4 and 1.81% once the spares moved clock buffers there (E1),
  and is 0.48% since a strap 1.96 um from u_shard0's last response pin is
  kept (E3).
- Hold slack is thin in the partitions too: +3.0 ps in the link and +5.5 ps
  in the shard (E3).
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
- Back-to-back OCO placements leave at one in two cycles while the link's
  control queues have room, and at one in three, the link's ARM rate
  (specification, section 5.3), once they are full.
- test_mode stands on the south edge beside the resets it drives, where
  the plan put it on the north edge with the scan ports (run T12).
- The hand-off's SPEF is one extraction for every corner, since the kit has
  one set of extraction rules, and the SRAMs are empty cells in the GDS.
- Revision: the shard's logic grew 23.5% after synthesis, against the 8%
  that the specification estimated, and fills 55.3% of its outline at
  placement without the spares, 55.7% with them (E3). A print that arms or disarms costs a write-back
  (specification, section 12.5). Each shard's rows see 32 of the 128 fire
  patterns (all 128 over the four shards).
- Revision: a client cancel that meets the print firing an armed trigger
  is tested only one cycle before, in the cycle of and one cycle after the
  print, at an idle shard, where the order of issue decides (specification,
  section 12.4). The reference model judges such a race only when no other
  transfer came in the 8 cycles before it, and otherwise accepts either
  outcome, though never both or neither.
- Spares: the top's clusters follow its channels and margins to keep every
  register within 25 um, so they are 2.04% of its cells against about 1%
  at the partitions. With its spares the link fills 53.2% of its outline
  at placement, over the plan's 50% +/- 3, and the floorplan check judges
  the design's own 52.7% (E3).
- Decap has no Liberty view in the kit, so neither its capacitance nor its
  leakage is in any power or IR figure.
- The revised shard's clock arrival moved with its new scan chain ends,
  and the revision's top ECO now adds 501 hold buffers to the base top's
  routed layout to bring hold from -20.6 ps to +1.04 ps (E3; 22 in C4).
- Release 1.1 is not declared: the clean-clone `make signoff` of its final
  commit has not been run. Run C5 was one of commit 699a357, and failed
  the top's crossings check, which commit f8a6118 fixed.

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
| `make ci` | The checks above and the revision's bench, 51 minutes by `.ci/run` on a clean clone of commit 4248489 with an empty home folder, beside other runs (48 minutes alone on commit 243538c) |
| `make -k -j3 signoff` | Every level of both revisions from RTL to GDS, a whole sign-off run of each (5 cores each, `SIGNOFF_CORES`) and the own checks, outside CI; `RELEASE=--release` makes the final revision's runs its release runs |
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

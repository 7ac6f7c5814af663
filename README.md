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

![Routed top, run T8](doc/images/stb_top.png)

The picture shows the routed top of run T8: the L of 398.304 x 265.680 um
with the notch at the north-east corner, the four shards and the link as
hardened blocks, and the top's own logic in the channels and margins. The
partitions' own pictures are `doc/images/stb_shard.png` and
`doc/images/stb_link.png`.

## Status

The base revision is being closed again after a review of what was signed
off. The OCO guarantee no longer rests on client rules: the link cancels
every leg of a group at CLOSE and frees it only when each leg is gone and
its fire decided, the top holds a CLOSE behind earlier placements and a
placement behind its group's CLOSE, and both Murphi models check this for a
client that sends any command at any time. The test-mode reset bypass is a
wrapper of kept cells, and the top's hold repair no longer pads ends that
meet hold. These changes are in the RTL at commit 3c24fcf, and every bench
run passes on it at all three levels.

The partitions are signed off on the closure RTL: the link in run L10 and
the shard in run R13, both SIGNOFF PASS. (The shard's first run, R12,
failed only the record of its old cell area, which was then renewed.)
**The top is not signed off on the closure RTL.** Its detailed routing does not close in the junction
of the channels west of `u_link` (26 violations left in the best run,
T10f, and 65 with the committed placement density in T10d), so there is no top layout, top sign-off, flat timing or clean-clone
run of `make signoff` on this RTL, and RTL freeze is not declared again.
The top's own record (`runs/t10_top_closure.rst`) gives the runs and the
causes found so far. The base revision's top signed off in run T8 on the
RTL before these changes (commit 95e80fa). The double-trigger option is
settled and reviewed in the specification (section 12), and the revision
is not built.

The partition outlines are final: the shard is 120.96 x 120.96 um
(14,631 um2) and the link 120.96 x 112.32 um (13,586 um2), and the top is
the L of 398.304 x 265.680 um with the notch from (265.536, 177.120).

The figures below come from the runs in `runs/index.rst`, at the commits
named there, and the bench figures from the sign-off runs' bench check.
The targets of the specification against the measured results are given in
the following table. Top figures are those of run T8 on the RTL before the
closure changes, and are marked so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | >= 0 ps | shard +97.3, link +154.6 (extracted); top +153.6 and flat +103.4 before the closure | R13, L10, T8, F1 |
| Hold at FF | >= 0 ps | shard +5.6, link +4.9; top +6.9 and flat +4.0 before the closure | R13, L10, T8, F1 |
| Shard row loop reserve at placement | >= 150 ps | buy +218.9, sell +250.6 | P2 |
| Updates per 1,000 cycles | >= 1,000 | 1,000 | B4 |
| Child orders per 1,000 cycles | >= 1,000 | 1,000 | B4 |
| Update-to-child-order latency | <= 18 cycles | 15 cycles, every shard | B4 |
| OCO: no group lifetime releases both legs | never, for any client | held in every run; both Murphi models pass with a free client, and the old CLOSE fails the message model | B4, K2 |
| Partition utilization (cells over area less SRAMs) | 50% | shard 48.6% placed; link 52.7% placed | R13, L10 |
| Channels between partitions | <= 12 um | 11.664 and 10.8 um | T8 |
| SLVT share | <= 35% | shard 3.1%, link 5.8% (placed) | R13, L10 |
| Power on the workload at TT | reported | shard 42.0 mW, link 35.0 mW; whole chip 209.0 mW before the closure | R13, L10, T8 |
| Static IR drop per level | <= 1.5% | shard 0.196%, link 0.200%; top 1.159% before the closure | R13, L10, T8 |
| DRC and LVS | clean | clean at the partitions; the top does not route clean on the closure RTL | R13, L10, T10d |
| Scan chains | <= about 700 flops | shard 12, link 16, top 73 in all (run T8) | R13, L10, T8 |
| Cells (estimate) | 22,000 / 18,000 / 9,000 | 21,439 / 28,085 / 14,185 after synthesis | R13, L10, T10d |
| Coverage of lines and branches | >= 90% | shard 100% / 100%, link 96.3% / 94.3%, top 100% / 100% | R13, L10, M5 |
| Mutants caught, all / control draw | >= 85% / 70% | shard 96.7% / 85%, link 86.7% / 95%, top 96.7% / 85% | R13, L10, M5 |
| Top hold-delay cells | a few hundred | 1,272, from 5,477, on T8's layout with the base RTL | T9 |

Weaknesses found and listed:

- The top does not route clean on the closure RTL (run T10d).
- Hold slack is thin: +4.9 ps in the link and +5.6 ps in the shard.
- The cancel scan's reset still survives the top's mutant draw (it changes
  no port), as do three mutants of the control draw in the shard's
  write-back and store and the link's scan.
- The testbench's reference model allows a lifetime's child order to leave
  at most three child orders after its GROUP_CLOSED, a bound that the
  documents do not give. The link can hold four decided child orders, so
  the bound is one short; the close tests stay inside it.
- With test_mode at 1 the reset synchronizers' outputs and the bypass's
  functional input are not tested by scan.
- One client's duplicate OCO legs can fill the link's replay register and,
  with the cancel window full and ord_ready at 0, stall the control lanes
  of every shard until ord_ready returns.
- An OCO placement spends at least one cycle at the command head, so
  back-to-back OCO placements are accepted at one in two cycles.
- The top's remaining hold-delay cells (1,272 in run T9) come from input
  ports, scan-shift ends between free and gated clock leaves, and the
  repair's padding of ends that meet hold by 0 to 5 ps.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It compares the limits with their locked copies, runs the design and
testbench checks of the sign-off command at every level, the mutants and
coverage, the shard's flow through global placement with its flow checks
and the equivalence proof of that netlist, early sign-off of every level,
the floorplan check and the four-state simulation of the top's RTL.

| Command | What it does |
|---|---|
| `make ci` | The checks above, about 20 minutes |
| `make signoff` | Every level from RTL to GDS, a whole sign-off run of each and the own checks, outside CI |
| `make own-checks` | Floorplan and scan targets, scan shift, four-state runs and flat timing on the built layouts |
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
| `flow/` | Floorplan, power grid, placement, clock tree, routing and ECO scripts by level |
| `tools/` | Tool-specific make include and scripts |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations; the `*.limits.toml` files are locked |
| `scripts/` | The project's own checks (floorplan and scan targets, scan chain trace, flat timing) and the stage stamps |
| `doc/`, `runs/` | Specification, interface, review table; run table and run records |

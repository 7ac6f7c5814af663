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

The base revision is **signed off**. The whole sign-off runs of all three
levels give SIGNOFF PASS: the shard (run R11) and the link (run L9) at
commit 437dd0d, and the top (run T8) at commit 95e80fa, which reads the
partitions' routed views and their runs. The project's own checks pass on
the same layouts: flat timing (run F1), the scan shift simulation of every
chain, the four-state simulation and the floorplan check. `make signoff` on
a clean clone (run C1) rebuilt every level and repeated these verdicts. The
double-trigger revision is not built yet.

RTL freeze is declared at commit c51799b, the last change to `rtl/`. From
then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The partition outlines are final: the shard is
120.96 x 120.96 um (14,631 um2) and the link 120.96 x 112.32 um
(13,586 um2), and the top is the L of 398.304 x 265.680 um with the notch
from (265.536, 177.120).

The figures below come from the runs in `runs/index.rst`, at the commits
named there, and the bench figures from the sign-off runs' bench check.
The targets of the specification against the measured results are given in
the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | >= 0 ps | shard +113.2, link +175.2, top +153.6 (extracted); flat +103.4 | R11, L9, T8, F1 |
| Hold at FF | >= 0 ps | shard +4.8, link +3.1, top +6.9; flat +4.0 | R11, L9, T8, F1 |
| Shard row loop reserve at placement | >= 150 ps | buy +218.9, sell +250.6 | P2 |
| Updates per 1,000 cycles | >= 1,000 | 1,000 | T8 |
| Child orders per 1,000 cycles | >= 1,000 | 1,000 | T8 |
| Update-to-child-order latency | <= 18 cycles | 15 cycles, every shard | T8 |
| OCO: no group releases both legs | never | held in every run with OCO traffic; both Murphi models pass under the client rules | T8, `make model` |
| Partition utilization (cells over area less SRAMs) | 50% | shard 47.8% placed, 51.4% routed; link 52.6% placed, 56.4% routed | R11, L9 |
| Channels between partitions | <= 12 um | 11.664 and 10.8 um | T8 |
| SLVT share | <= 35% | shard 1.1%, link 0.7%, top 0.8% (routed) | R11, L9, T8 |
| Power on the workload at TT | reported | shard 41.9 mW, link 34.8 mW, whole chip 209.0 mW | R11, L9, T8 |
| Static IR drop per level | <= 1.5% | shard 0.196%, link 0.200%, top 1.159% | R11, L9, T8 |
| DRC and LVS | clean | clean at every level | R11, L9, T8 |
| Scan chains | <= about 700 flops | shard 12 of 566 or 567, link 16 of 603 or 604, top 73 (the partitions' 64 and 9 of its own, at most 654), all shifted through the top | R11, L9, T8 |
| Cells (estimate) | 22,000 / 18,000 / 9,000 | 21,131 / 27,875 / 13,008 after synthesis | R11, L9, T8 |
| Coverage of lines and branches | >= 90% | 100% / 100% at the partitions, top 100% / 99.6% | R11, L9, T8 |
| Mutants caught, all / control draw | >= 85% / 70% | shard 93.3% / 85%, link 90% / 90%, top 90% / 80% | R11, L9, T8 |

The top's utilization over the L less the partitions is 15.6% (3,422 um2
of cells on 21,951 um2), and 80.3% with the partitions. The link's routed
utilization is above its 50% because the clock tree and hold repair added
7% of cells after placement, where the outline was sized. Its figure at
placement is within the plan's tolerance.

Weaknesses found and listed:

- Hold slack is thin: +3.1 ps in the link and +4.0 ps inside the link in
  flat timing at FF.
- The OCO guarantee rests on the client rules of the interface, section 4.
  A client that closes a group before each leg's final outcome can get a
  double release, as the message model shows.
- Mutant survivors 14, 19 and 23 of the top's draw change nothing that the
  ports show.
- In the top's netlist the test-mode reset bypass is one OA222 whose
  consensus term still names rst_n. The crossing check takes it as scheme
  "other" on the written reason, not verified.
- Hold repair added 5,477 delay cells to the top in run T8 (1,675 after
  the clock tree, 2,698 at global route and 1,104 in the ECO). A timing
  probe on run T5 showed the top's tree clocking the west merge about
  170 ps after the shards' clock pins at the fast corner, and the tree's
  balance against the partitions was not worked further.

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

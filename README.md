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

![Routed shard partition, run R10](doc/images/stb_shard.png)

The picture shows the routed shard partition of run R10 (120.96 um square,
row SRAMs and store SRAMs along the south edge).

## Status

The design is **not signed off**. Both partitions are signed off: the whole
sign-off runs of the shard and of the link give SIGNOFF PASS (runs R10 and
L8, commits b4fda08 and 72cfcaf). The top is placed and has its clock tree,
but its global route still overflows beside the notch and at the link's
north-east corner (run T4), so it has no GDS and no whole sign-off run. RTL
freeze is not declared. The figures below come from the runs in
`runs/index.rst`, at the commits named there, and the bench figures from
run B3 at commit 759b603.

The targets of the specification against the measured results are given in
the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | >= 0 ps | shard +113.2, link +175.2 (extracted); top +111.7 after its clock tree | R10, L8, T4 |
| Hold at FF | >= 0 ps | shard +4.8, link +3.1 | R10, L8 |
| Shard row loop reserve at placement | >= 150 ps | buy +218.9, sell +250.6 | P2 |
| Updates per 1,000 cycles | >= 1,000 | 1,000 | B3 |
| Child orders per 1,000 cycles | >= 1,000 | 1,000 | B3 |
| Update-to-child-order latency | <= 18 cycles | 15 cycles, every shard | B3 |
| OCO: no group releases both legs | never | held in every run with OCO traffic; both Murphi models pass under the client rules | B3, `make model` |
| Partition utilization (cells over area less SRAMs) | 50% | shard 48.1% placed, 51.4% routed; link 52.5% placed | P2, R10 |
| Channels between partitions | <= 12 um | 11.664 and 10.8 um | P2 |
| SLVT share | <= 35% | shard 2.9%, link 6.1%, top 3.6% | P2 |
| Static IR drop per level | <= 1.5% | shard 0.196%, link 0.200%; top not judged yet | R10, L8 |
| DRC and LVS | clean | shard and link clean; top not routed | R10, L8 |
| Cells (estimate) | 22,000 / 18,000 / 9,000 | 21,135 / 27,879 / 11,762 after synthesis | S1 |
| Coverage of lines and branches | >= 90% | shard and link 100% / 100%, top 100% / 99.6% | R10, L8, M2 |
| Mutants caught, all / control draw | >= 85% / 70% | shard 93.3% / 85%, link 90% / 90%, top 90% / 80% | R10, L8, M2 |

Every miss stands in `signoff/pending` with its figure.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It compares the limits with their locked copies, runs the design and
testbench checks of the sign-off command at every level, the mutants and
coverage, the shard's flow through global placement with its flow checks
and the equivalence proof of that netlist, early sign-off of every level
and the floorplan check.

| Command | What it does |
|---|---|
| `make ci` | The checks above, about 20 minutes |
| `make signoff` | Every level from RTL to GDS and a whole sign-off run of each, outside CI |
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
| `scripts/` | The project's own checks (floorplan and scan targets) and the stage stamps |
| `doc/`, `runs/` | Specification, interface, review table; run table and run records |

.. ===========================================================================
.. integration.rst    Guiyang-STB chip integration notes
.. ===========================================================================

==========================================
Guiyang-STB integration
==========================================

1  Design
=========

Guiyang-STB is delivered as one hardened block, ``stb_top``, built in ASAP7.
It is an L-shaped block that contains four shard partitions (``stb_shard``),
the link partition (``stb_link``) and the top's own logic, with 20 SRAMs
inside the partitions. The chip places it as a macro, brings clk and hclk to
it from the chip's clock trees, feeds its supply over M7 and connects its
ports as described below. Its function, ports and registers are given in the
Guiyang-STB specification and the Guiyang-STB interface.

Two revisions are delivered. The base revision is described in sections 1
to 11 of the specification, and the double-trigger revision in its section
12. The revision changes only the shard's logic. It keeps every outline,
pin and SRAM of the base, and its sign-off holds the outlines, the pins and
their order equal to the base's at every level. Its shard is placed and
routed again on the base shard's floorplan, its link is the base link, and
its top is the base top's routed layout with the revised shard's views and
a timing repair where those views need one. Everything in this document
applies to both revisions except the files and figures listed in the
following table.

==========  ======================================  ==========================
Level       Differs in the revision                 Shared with the base
==========  ======================================  ==========================
stb_shard   GDS, netlist, SPEF, Liberty, timing     Outline and pins of the
            and power                               LEF, SRAM places, SDC
stb_link    Nothing                                 Every file
stb_top     GDS, netlist, SPEF, Liberty, timing,    Outline and pins of the
            power and the ID's revision ties        LEF, partition places,
                                                    grid, spares, SDC
==========  ======================================  ==========================

The ID register reads 0x5354_4201 in the base revision and 0x5354_4202 in
the double-trigger revision, whose top sets the revision field in metal
(section 2.4). The base revision stores the command's flag bit and ignores
it, and the revision makes a flagged trigger of every placement with
flag = 1.

2  Floorplan
============

2.1  Outline
------------

The block is an L of 398.304 x 265.680 um with a notch of 132.768 x
88.560 um at its north-east corner, whose inner corner lies at (265.536,
177.120) from the block's lower-left corner. The L covers 94,063 um2 of a
105,821 um2 bounding box. The notch is kept for the chip's market-data
decoder, which the update ports face (section 6.2).

2.2  Partitions
---------------

The partitions are placed as the following table gives, in um from the
block's lower-left corner. A shard is 120.96 x 120.96 um and the link
120.96 x 112.32 um.

==========  =========  ===========  ====================
Instance    Level      Orientation  Lower-left corner
==========  =========  ===========  ====================
u_shard2    stb_shard  R0           (6.048, 6.480)
u_link      stb_link   R0           (138.672, 15.120)
u_shard3    stb_shard  MY           (271.320, 6.480)
u_shard0    stb_shard  MX           (6.048, 139.320)
u_shard1    stb_shard  MX           (138.672, 139.320)
==========  =========  ===========  ====================

The channels are 11.664 um wide between the columns and 11.88 um high
between the rows. The row channel was 10.8 um until the OCO closure RTL,
whose wires through the junction west of u_link did not route in it (run
T10f), and at 11.88 um the top routed with no violation (run T11a). The
top's own logic lies in the channels, in the margins along the die edge
and in a region of 8.64 um under u_link beside the child-order pins.

2.3  Routing layers
-------------------

The partitions use M1 to M6, and their supply pins are their M6 straps. The
top routes signals on M2 to M7 and uses M7, which runs north to south only,
over the partitions. The block uses no layer above M7.

2.4  Spare cells and metal-only changes
---------------------------------------

Every level holds spare cells for a change in metal alone. They stand in
clusters of 15 cells (two inverters, two buffers, two NAND2, two NOR2, an
AOI22, an OAI22, an XOR2, an AO22 that serves as the 2:1 select, two
flip-flops and a tie-low cell), with every register of the level within
25 um of a cluster. The clusters of each level are given in the following
table (run C8).

====================  ========  =====  =================  ====================
Level                 Clusters  Cells  Share of cells     Farthest register
====================  ========  =====  =================  ====================
stb_shard             19        285    1.02%              22.4 um
stb_shard, revision   20        300    0.88%              22.8 um
stb_link              28        420    1.14%              16.3 um
stb_top               26        390    2.03%              24.1 um
====================  ========  =====  =================  ====================

The top's own logic lies in narrow channels and margins, so its clusters
follow them and make a larger share of its cells. The hand-off lists every
spare in ``<level>_spares.txt`` by name, cell, place in um, orientation and
output net, and lists the ID's revision ties in the same file at the top.
Cells of one cluster share the number in their names (``spare_7_nand2x1_0``
is a NAND2 of cluster 7). Every input of a cluster is tied to its tie
cell's net (``spare_7_low``), every output is open, and each spare
flip-flop is clocked by the level's clock tree with its D input tied low.
The spares are fixed in place and in no scan chain.

A metal-only change takes the cells that it needs from the cluster nearest
the logic to be mended. Each input that it uses is taken off the cluster's
tie net and connected to its new net, and each output is connected. The
nets whose pins change lose their wires and are routed again, and every
cell stays where it is, so only the metal and via layers differ. The
double-trigger revision's top uses this path to set the ID's revision
field, moving the readers of bits 0 and 1 to the other tie of their pairs
(``u_bus.u_revision.u_high_0`` to ``u_low_0`` and ``u_low_1`` to
``u_high_1``), and its ECO log names the two pins and four nets that
changed.

3  Views
========

``make handoff`` writes the views of every level of both revisions into
``build/handoff/<revision>/<level>/``, where the revision is ``base`` or
``double`` and the level is ``stb_top``, ``stb_shard`` or ``stb_link``. It
lists every file with its size, SHA-256 and source in
``build/handoff/MANIFEST.txt``. The chip needs the ``stb_top`` folder of its
revision, whose files are listed in the following table. The partitions'
folders hold the same views of each partition.

=========================  ===================================================
File                       Contents
=========================  ===================================================
stb_top.gds                Layout, with the cells and partitions merged
stb_top.lef                Abstract with the outline, signal and supply
                           pins, and obstructions over the L on M1 to M7
stb_top.v                  Routed netlist, with the partitions as instances
stb_top_spares.txt         Spare cells and the ID's revision ties by name,
                           cell and place (section 2.4)
stb_top_SS.lib             Timing view at SS (0.63 V, 100 C)
stb_top_TT.lib             Timing view at TT
stb_top_FF.lib             Timing view at FF
stb_top_SS.spef            Extracted wires
stb_top_TT.spef            The same extraction
stb_top_FF.spef            The same extraction
stb_top.func.sdc           Constraints of the functional mode
stb_top.shift.sdc          Constraints of the scan shift mode
=========================  ===================================================

The kit has one set of extraction rules, and the three SPEF files hold one
extraction under three names. Each timing view is written from the routed
block with its extracted wires, in a session of that corner alone and
without driving cells on the ports. It times every port against the clk or
hclk pin with the block's clock tree included. The writer leaves out the
path exceptions given with -through or -to, which can make a view tighter
than the block. The SRAMs are the kit's abstract SRAMs, which have no
layout, and the GDS holds them as empty cells of their own names. A few
supply strap ends cross the block's south and north edges by less than one
track, and the abstract keeps them as obstructions of their own. The
top's obstructions stop at the L and at M7, so the notch is free for the
market-data decoder and the chip can route over the block on M8 and M9.

The SDC files source the sign-off command's clock-arrival helper, which sets
every port budget against the block's mean clock arrival (section 4.3). A
chip flow without that helper must set the same reference, or time the block
with its timing views.

4  Clocks
=========

4.1  Clocks and modes
---------------------

The block has two clocks, which are asynchronous to each other. Both enter
on the south edge. The clocks and their margins are given in the following
table. Setup is timed at SS with 5% on-chip variation, early and late, and
hold at SS and FF.

==========  =====  =====================  ===================  ==========
Clock       Mode   Period                 Setup uncertainty    Hold
==========  =====  =====================  ===================  ==========
clk         func   1,176 ps (850 MHz)     35.3 ps              8 ps
hclk        func   2,500 ps (400 MHz)     75 ps                8 ps
clk, hclk   shift  10,000 ps              300 ps               8 ps
==========  =====  =====================  ===================  ==========

clk is the core clock and reaches the partitions and the top's own logic.
hclk reaches only the AHB port registers and the bus half of the register
bridge. Every crossing between the two is inside the block, on a two-stage
synchronizer or on data held stable by the bridge's handshake, and is
bounded by a maximum delay of 1,176 ps without clock latency and has no
hold check. A chip that times the block flat must keep these bounds, and
must therefore not declare clk and hclk as asynchronous clock groups, which
would remove them. The shift mode is given in section 7.

4.2  Timing at sign-off
-----------------------

The worst slack of each level at sign-off is given in the following table,
setup at SS and hold at FF, with extracted wires, from the clean-clone run
C8, whose runs of the double-trigger revision are release runs.

=========================  ==========  ==========  =====  ==================
Level                      Setup (ps)  Hold (ps)   Run    Verdict
=========================  ==========  ==========  =====  ==================
stb_shard                  +106.9      +5.61       C8     SIGNOFF PASS
stb_link                   +168.5      +2.97       C8     SIGNOFF PASS
stb_top                    +84.6       +1.07       C8     SIGNOFF PASS
Flat, all three levels     +93.1       +1.1        C8     Pass
stb_shard, revision        +101.4      +5.29       C8     SIGNOFF PASS
stb_link, revision         +168.5      +2.97       C8     SIGNOFF PASS
stb_top, revision          +85.7       +1.07       C8     SIGNOFF PASS
Flat, revision             +57.6       +1.1        C8     Pass
=========================  ==========  ==========  =====  ==================

The flat run times the top with every partition's netlist and wires. Its
worst hold end, +1.1 ps in both revisions, lies across a block edge, from
a register of the link to one of the top's (run C8).

4.3  Clock arrival
------------------

Every port budget counts from the clock edge as it reaches the block's
registers, at the register nearest their mean arrival, and not from the
clock pin. The chip's registers that face the block must therefore see
their clock edge at about the block's mean arrival. Otherwise the
difference is taken from the setup or the hold budget of each port. The
arrival of the clocks at the block's port registers, their mean as the
sign-off command reads it on the top's layouts of run C8, is given in the
following table, in ps from the clock pin.

=====  =====  =====  =====
Clock  SS     TT     FF
=====  =====  =====  =====
clk    414.6  310.0  250.5
hclk   67.0   48.8   38.7
=====  =====  =====  =====

The partitions' clock pins are reached earlier than the top's registers,
since each partition's own tree adds its latency inside (run T9 gives the
split by sink on the earlier RTL). Over every register of the block, the
partitions' included, the mean clk arrival lies 14.5 ps earlier at SS and
6.3 ps earlier at FF (the top's ECO estimate, run C8), and flat timing
counts the port budgets from there. The top's hold repair therefore times
its inputs on clk against that mean, so that they meet hold both ways.

5  Resets
=========

The block has two resets, both active low and asynchronous at the pins.
rst_n resets the core domain and hresetn the AHB bus half, each through a
two-stage synchronizer in its own domain. Both edges of each reset pass the
synchronizer. md_ready and cmd_ready are cleared by the third rising edge
of clk after rst_n falls, so a transfer can still take place on that edge.
The rest of the core enters reset at the fourth edge, after which ord_valid
and rsp_valid are 0, and no transfer takes place until the readies rise
after the sweep. With test_mode at 1 these are the first and the second
edge after the pin. The bus half enters and leaves its reset at the third
rising edge of hclk after hresetn changes. Every flip-flop has a
synchronous reset or none, and each clock must run while its reset is
held. The figures of each reset are given in the following table.

=====================================  ==================  ==================
Requirement                            rst_n               hresetn
=====================================  ==================  ==================
Clock                                  clk                 hclk
Minimum length                         8 cycles (9.4 ns)   8 cycles (20 ns at
                                                           the rated clocks)
                                                           and at least 3 clk
                                                           cycles plus 3 hclk
                                                           cycles
Pin to synchronizer in the block       1,176 ps            2,500 ps
Hold at the pin                        not checked         not checked
=====================================  ==================  ==================

The sweep clears the shards' rows and the link's OCO groups, and
md_ready and cmd_ready rise at most 300 clk cycles after rst_n rises. Core
registers answer ERROR until the core's ready status has crossed into the
hclk domain, at most 4 hclk cycles after md_ready rises. After hresetn rises
the slave takes transfers from the third rising edge of hclk, and the
master must keep htrans IDLE until then. The behaviour of each reset alone
and of both together is given in the specification, section 8, and the
interface, section 9.

test_mode bypasses both synchronizers. At 1 the raw rst_n and hresetn pins
drive the resets directly, through a select of kept library cells, and a
tester controls them. test_mode must be held at 0 in functional operation,
and it drives nothing but the two bypasses.

6  Ports
========

6.1  Budgets
------------

Each port's external delay, the part of the cycle taken outside the block,
is given in the following table for the functional mode. A minimum of 0 ps
means that an input may change at the clock edge and that an output may
change at once after it. In the shift mode every port has 4,000 ps of the
10,000 ps cycle, on hclk for the AHB ports and chain 72 and on clk for the
others.

=============================================  =====  ==========  ==========
Ports                                          Clock  Maximum     Minimum
=============================================  =====  ==========  ==========
md_valid, md_data, md_ready                    clk    470 ps      0 ps
cmd_valid, cmd_data, cmd_ready, rsp_valid,     clk    590 ps      0 ps
rsp_data, rsp_ready
ord_valid, ord_data, ord_ready                 clk    530 ps      0 ps
hsel, haddr, htrans, hwrite, hsize, hburst,    hclk   1,250 ps    0 ps
hprot, hmastlock, hwdata, hready, hrdata,
hreadyout, hresp
scan_en, test_mode, scan_in[71:0],             clk    294 ps      0 ps
scan_out[71:0]
scan_in[72], scan_out[72]                      hclk   294 ps      0 ps
=============================================  =====  ==========  ==========

The resets are bounded by the maximum delays of section 5 instead, and
scan_en and test_mode are constant at 0 in the functional mode. Every input
is timed as driven by a BUFx2_ASAP7_75t_L and every output with a load of
4 fF, in both modes. A chip driver that is weaker, or a load that is larger,
takes its extra delay from the budget.

6.2  Pin map
------------

Every signal pin lies on an edge of the L. Pins on the west edge and on the
notch's west edge are on M4, and the others on M5. The pins are placed on
the edges as the following table gives, with the span along the edge within
which each group is placed.

==============================  ===================  ==========================
Ports                           Edge                 Span (um)
==============================  ===================  ==========================
cmd_*, rsp_*                    West                 y 150 to 250
ord_*                           South, under u_link  x 140 to 258
clk, rst_n, hclk, hresetn,      South, under         x 8 to 126
AHB ports, test_mode            u_shard2
scan_en, scan_in, scan_out      North                x 8 to 258
md_data[64:0]                   Notch, south edge    from x 267.56 east
md_data[127:65], md_ready,      Notch, west edge     from y 179.15 north
md_valid
==============================  ===================  ==========================

The update pins start at the notch's inner corner and lie 0.192 um apart,
the data bits in use (md_data[50:0]) on the notch's south edge. Each stops
0.1 um short of the notch. The plan put test_mode on the north edge with
the scan ports. Its one wire then ran 260 um down the die to the reset
bypasses, with 442 ps of slew at SS (run T12), and it now stands on the
south edge beside rst_n and hresetn. The exact pin shapes are in the
abstract.

7  Test
=======

The block has full scan, controlled by scan_en and test_mode, which are
both 0 in functional operation. Every flip-flop is an ASAP7 SDFH scan
flip-flop, and every clock gate's test enable is tied to scan_en. Each
flip-flop takes its scan input from the previous one's QN. Every stage
therefore inverts, and a chain of an odd number of flip-flops inverts from
scan_in to scan_out. The scan shift check of each build lists the length
and polarity of every chain. A chain holds at most about 700 flip-flops,
and in the netlists of run C8 the longest held 691. No chain
ends on a synchronizer's first stage.

The block has 73 chains, allocated as the following table gives.

==========  ================  =====
Chains      Flip-flops of     Clock
==========  ================  =====
0 to 11     u_shard0          clk
12 to 23    u_shard1          clk
24 to 35    u_shard2          clk
36 to 47    u_shard3          clk
48 to 63    u_link            clk
64 to 71    Top               clk
72          Top               hclk
==========  ================  =====

To shift, clk and hclk run at 10,000 ps with scan_en and test_mode at 1 and
both resets held at 1. The two shift clocks may come from separate tester
pins with no fixed phase, since every chain stays within one clock. In the
RTL every scan output is 0, and the chains exist only in the routed
netlist.

Scan does not test the reset synchronizers' outputs or the bypass's
functional input, because test_mode holds them out of use. The SRAMs are
outside the chains, and the block has no memory test.

8  Power
========

8.1  Grid
---------

The top's grid covers the channels and the margins and joins the
partitions' M6 straps from M7. Its layers are given in the following table,
in um.

=====  ==========  =====  =======  =======  ======  ====================
Layer  Direction   Width  Spacing  Pitch    Offset  Use
=====  ==========  =====  =======  =======  ======  ====================
M1     horizontal  0.018  --       row      --      Rails
M2     horizontal  0.018  --       row      --      Rails
M5     vertical    0.12   0.072    2.16     1.08    Straps in channels
M6     horizontal  0.288  0.096    4.32     1.08    Straps in channels
M7     vertical    0.544  0.128    10.80    2.16    Straps over the block
=====  ==========  =====  =======  =======  ======  ====================

The M7 straps run north to south over the whole L, a VDD and a VSS strap in
each 10.8 um, and they are the block's supply pins. The chip connects its
grid to them from above. Channel straps on M5 in line with a partition pin
are left out, so that every partition pin has a free track out of the
block.

8.2  IR drop
------------

The static IR drop limit of 3% of the supply per rail is shared as 1.5%
within each partition and 1.5% in the top, because the drops of the levels
add. The sign-off IR analysis feeds VDD and VSS over the M7 pin shapes of
the block. The figures therefore hold for a chip grid that feeds every M7
strap, and the chip's own drop to those straps comes on top. The measured
drops are given in the following table.

=========  ==============  =======  =====
Level      Static IR drop  Limit    Run
=========  ==============  =======  =====
stb_shard  0.196%          1.5%     C8
stb_link   0.200%          1.5%     C8
stb_top    0.490%          1.5%     C8
=========  ==============  =======  =====

In the double-trigger revision the shard's drop is 0.196%, the link's
0.200% and the top's 0.494% (run C8).

8.3  Power
----------

Power is reported at TT on the testbench's workload, with the SRAMs counted
at their estimated power (section 9). The figures are given in the
following table.

==========================  ==========  ============  =====
Level                       Power (mW)  SRAMs (mW)    Run
==========================  ==========  ============  =====
stb_shard, each             42.1        28            C8
stb_link                    34.9        20            C8
Block                       210.5       132           C8
stb_shard, each, revision   42.5        28            C8
Block, revision             211.9       132           C8
==========================  ==========  ============  =====

The SRAM column is the estimate included in each figure, which makes about
two thirds of the block's power an estimate. At the kit's typical 0.7 V
the block draws about 300 mA in either revision (run C8).

8.4  Decap
----------

Decap cells are placed before detailed routing, so that the router sees
their M1 shapes, in a planned order. Gaps beside the clock tree's buffers
and inverters are filled first, then gaps in the level's busiest region
(the shard's row compare and write-back, the link's admission, the top's
ingress and router), then half of every other gap of ten sites or more.
Filler takes the rest. The decap of each level is given in the following
table as a share of the free row area after global routing (run C8).

====================  ======  =========  ====  =======  =========  =====
Level                 Cells   Area um2   Tree  Busiest  Elsewhere  All
====================  ======  =========  ====  =======  =========  =====
stb_shard             9,490   1,294.0    2.1%  19.7%    24.9%      46.8%
stb_shard, revision   6,944   787.3      1.7%  15.4%    20.4%      37.5%
stb_link              10,307  1,284.4    1.8%  13.6%    25.2%      40.6%
stb_top               31,776  8,007.5    1.5%  4.5%     45.0%      51.0%
====================  ======  =========  ====  =======  =========  =====

The decap cells are locked, and the timing ECOs that follow keep them and
take the room that they need from the filler. The kit gives decap cells no
Liberty view, so neither their capacitance nor their leakage enters the
power and IR figures of section 8.2 and 8.3.

9  SRAMs
========

The block contains 20 SRAMs of three types, all inside the partitions, as
the following table lists.

================  =====  ========================  =========  ==========
Type              Count  Use                       Each (mW)  Area (um2)
================  =====  ========================  =========  ==========
fakeram7_64x256   8      Rows, 2 in each shard     6          1,556
fakeram_256x128   8      Store, 2 in each shard    8          1,404
fakeram_256x64    4      Group words, 4 in u_link  5          702
================  =====  ========================  =========  ==========

They are the kit's abstract SRAMs, with an outline, pins on M4 and a
Liberty view at typical only, and the project's behavioural models. Their
area, power and delay are estimates. The power per instance is the figure
that the sign-off configuration gives for power and IR analysis, and the
area is that of the abstract. Because the views are typical only, the
partitions' constraints derate SRAM delays by 10%, early and late. The
kit's SS to TT ratio for logic is about 1.4, which leaves SRAM delays at SS
an estimate, and every SRAM output is registered before any logic. Real
memories in their place need the partitions' timing checked again with
their views.

10  Registers
=============

The block is an AHB-Lite slave on hclk. It accepts word transfers only,
decodes haddr[7:0] and ignores hburst, hprot and hmastlock. Other sizes and
unlisted addresses end with a two-cycle ERROR. The register map is given in
the Guiyang-STB interface, section 8.

11  Known weaknesses
====================

The weaknesses that concern integration are listed below.

* Hold slack is thin at every level, with +5.61 ps in the shard (+5.29 ps
  in the revision's), +2.97 ps in the link and +1.07 ps in the top, and
  +1.1 ps flat, across a block edge (run C8).
* Scan does not test the reset synchronizers' outputs (section 7).
* One client's duplicate OCO legs can fill the link's replay register and,
  with the cancel window full and ord_ready at 0, stall the control lanes
  of every shard until ord_ready returns.
* Back-to-back OCO placements leave at one in two cycles while the link's
  control queues have room, and at one in three, the link's ARM rate
  (Guiyang-STB specification, section 5.3), once they are full.
* A lifetime's child order can leave after its GROUP_CLOSED while
  ord_ready holds it back, at most four child orders after it, since the
  link holds four decided child orders (Guiyang-STB specification,
  section 5.4).
* The mutant of the cancel scan's reset survives, since it changes no port.
* SRAM area, power and delay are estimates (section 9).

The double-trigger revision adds the following.

* A print that only arms or disarms a flagged trigger costs a row
  write-back. Prints of one instrument that arm or disarm at every print
  hold its shard to one update in two cycles. Spread over the shards, the
  three free cycles in four absorb the write-backs.
* A client cancel and the print that would fire an armed trigger take
  effect in the order in which they issue at the shard, so the answer
  tells which came first (Guiyang-STB specification, section 12.4). The
  revision's testbench tests the race one cycle either side of the print
  and in its cycle. Each shard's rows see 32 of the 128 fire patterns of a
  row (all 128 over the four shards).
* The armed state of a flagged trigger reaches no port or register, and
  only a scan shift reads it.
* The revision's shard has 25.5% more cells after synthesis than the
  base's, against the 8% that the specification estimated, and fills 55.8%
  of its outline at placement without its spares (run C8). Its row loop
  keeps +104.0 ps (buy) and +65.5 ps (sell) beyond the base's 150 ps
  reserve at placement.

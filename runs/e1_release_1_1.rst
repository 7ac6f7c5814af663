.. ===========================================================================
.. e1_release_1_1.rst    Runs E1 to E3 and C5, spares, decap and revision ID
.. ===========================================================================

==========================================
E1  Spares, decap and the revision ID
==========================================

Release 1.0 (commit e213974, run C4) was reviewed for tapeout and found to
lack spare cells, decap and an ID that tells the revisions apart (findings
RV-1 to RV-3 of the review table). Release 1.1 adds all three to both
revisions. The cancel race and the bound after GROUP_CLOSED (RV-4, RV-5)
are testbench changes and do not touch the layouts.

Changes
=======

Spare clusters of 15 cells go in at the place stage, after the chains are
stitched and before the tree, on a grid of 22 um (shard), 20 um (link) and
40 um (top), with clusters added until every register lies within 25 um of
one. Decap goes in after the global route and before detailed routing:
gaps beside the clock tree first, then the busiest region of each level,
then half of every other gap of ten sites or more. The ID's revision field
is driven by a kept tie pair per bit, and the revision's top ECO moves bits
0 and 1 to the other cell of their pairs.

Runs
====

E1 is the layout of every level of both revisions at commit c8a530e, in
the working build, with sign-off runs of single checks on it (placement,
size, routing, slack, constrained and exceptions with --record at every
level, power at the partitions, and power and IR at the top). E2 is the
top of both revisions again at commit 699a357, after the IR fix below,
with the same runs. C5 is the clean-clone ``make -k -j3 signoff
RELEASE=--release`` of commit 699a357, stopped after the top's crossings
check failed (below). E3 is every level again at commit f8a6118, after the
scan fix, with the single-check runs, and then the whole sign-off of every
level by ``make -k -j4 signoff RELEASE=--release`` in the working build at
commit 4248489, which renews only the record. The tops' runs leave out
the levels check, which the base top ran on its own once the partitions
had passed.

IR drop at the top
==================

E1's top failed the IR check. The top-only power and IR run read a VSS drop
of 1.81% (12.7 mV at clkbuf_leaf_5_clk, at 68.85, 136.62 um), over the 1.5%
limit. The same run on release 1.0's layout, rebuilt from commit e213974,
read 1.49% at the same row end, so that end was already the top's worst.

The rows of the channel between u_shard2 and u_shard0 end at x = 70 um,
where the neck begins. The pin escapes remove every channel strap on M5
within 2.0 um of a partition pin, and the VSS strap at x = 68.04 um stood
1.96 um from u_shard0's last response pin, so the row ends drew their VSS
through the rails from the strap at x = 44 um. C4's worst cell,
clkbuf_7_1_0_clk, stood at a row end there (69.12, 129.60 um). In E1 two
clock buffers, clkbuf_leaf_5_clk and clkbuf_0__06785_, stand in the last
1.1 um of the row at y = 136.62 um. At a clearance of 1.9 um the strap
stays (three strap pieces more over the whole top), and the top's drop is
0.50% on VDD and 0.62% on VSS. The top still routes with no violation.

=======  ==============================  ================  ================
Run      Layout                          VDD drop          VSS drop
=======  ==============================  ================  ================
C4 (re)  Release 1.0, commit e213974     --                1.49%
E1       Spares and decap, 2.0 um        --                1.81%
E2       Spares and decap, 1.9 um        0.50%             0.62%
E3       Final layouts, 1.9 um           0.48%             0.47%
=======  ==============================  ================  ================

Scan chain end at the top
=========================

C5 gave SIGNOFF PASS for the shard and the link and, as release runs, for
the revised shard. The top failed one item of its crossings check: the
hclk chain ended on u_bus.u_ready_sync.stage1, the first stage of the
synchronizer of the core's ready flag, so that stage fed scan_out[72] as
well as its second stage. The stitching moves a chain's end off a first
stage, but it found first stages only by the data net's direct driver,
and timing-driven placement had put rebuffer1249 between u_regs.core_ready
and the stage. It now follows the data through buffers and inverters to a
flop of another clock, and gives the end to the nearest flop before it
that is no first stage. The chain ends on u_bus.bus_write_data[16] in E3,
and the crossings check passes at the top of both revisions. The new rule
also moves a few partition chain ends that sat on two input registers in
a row, so every level was built and signed off again (E3).

The partitions' new layouts moved the revised shard's clock arrival, and
the revision's top ECO found hold at -20.6 ps on the base top's layout
with the revised views. Its repair added 501 hold buffers and left hold at
+1.04 ps, where in C4 the ECO added 22.

Cost
====

The figures below are sign-off's. C4's come from its run and excerpts,
E3's from its single-check runs. Hold-delay cells are the instances of the
HB delay masters in the final layout, counted on release 1.0's layouts
rebuilt from commit e213974, which equal C4's cell for cell.

=====================  ================  ==============  ===============
Level                  Setup (ps)        Hold (ps)       HB cells
                       C4 / E3           C4 / E3         C4 / E3
=====================  ================  ==============  ===============
stb_shard              +97.3 / +105.2    +5.6 / +5.5     3,212 / 2,841
stb_link               +154.6 / +168.5   +4.9 / +3.0     4,640 / 4,300
stb_top                +84.7 / +125.2    +1.05 / +1.03   589 / 345
stb_shard, revision    +97.5 / +90.9     +4.50 / +5.7    3,558 / 3,363
stb_top, revision      +84.7 / +125.2    +1.05 / +1.02   589 / 345
=====================  ================  ==============  ===============

Power at TT on the workload is 42.2 mW in the shard and 34.9 mW in the
link (E3), against 42.0 and 35.1 mW in C4. The top's IR drop is 0.48%
(E3), against 1.489% in C4.

Flat timing of E3, the top with every partition's netlist and wires, fails
on hold at the top's input ports: -1.9 ps at one end in the base
(ord_ready to u_regs.order_taken) and -16.4 ps at 44 ends in the revision,
whose top ECO added 501 hold buffers. Sign-off of the tops on the
partitions' timing views reads +1.03 and +1.02 ps. Across the blocks'
edges flat hold is +0.8 and +0.6 ps. The cause, and its fix, are in record
c7_release_1_1.

Checks seen to fail
===================

The floorplan check's spare rules were run on edited copies of E1's shard
placement: with no spares it reported "no spare cells", with cluster 3 or
10 removed "a register is 34.3 um (30.5 um) from the nearest spare
cluster", and with one XOR2 swapped for an XNOR2 "spare cluster 3 holds"
the wrong mix. The link's placement read 53.2% with its spares against the
plan's 50% +/- 3, and 52.7% without, so the check judges the design's own
cells and reports both.

Three failures of the flow itself were found on the way. The partitions'
benches read the top's RTL but did not list the tie wrapper, so sign-off
built no models for its cells and the shard's bench did not compile. The
four-state RTL run read no model of the tie cells either, and the
revision's four-state RTL run took the base top, whose ID differs from the
patched bench's. These were fixed before C5, and the chain end of the top
after it.

Not run
=======

The decap's leakage and capacitance are not in any figure, since the kit
gives decap cells no Liberty view.

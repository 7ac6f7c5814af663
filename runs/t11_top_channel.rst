.. ===========================================================================
.. t11_top_channel.rst    Runs T11 to T13, the top's row channel
.. ===========================================================================

==========================================
T11  Top row channel
==========================================

On the OCO closure RTL the top did not close detailed routing (runs T10a to
T10f). The router's last shorts lay on M3, M5 and M7 along y = 138.0 to
138.5 um, the lower edge of u_shard0 and u_shard1, across the vertical
channel between them.

Cause
=====

Every wire between the upper shards' level and the row channel crosses
that line inside the 11.66 um of the vertical channel. On T10f's routed
layout 646 nets cross it, against 556 on T9's, which routed clean on the
base RTL: u_shard0's four lanes on their way to the link (124 nets), the
outputs of the fire stages to the link (52), the west merge's cells that
the placer put in the vertical channel beside the junction (94), 53 of
u_shard1's commands and 244 nets between the top's own cells above and
below the line. The global router's congestion report gives the line's
gcells 36 to 37 wires a gcell for a capacity of 29 to 30.

The row channel is 10.8 um high because the upper shards stood on a 2.16 um
grid. A height of 1.08 um more keeps rows (four of them) and, for mirrored
shards, puts their M4 pins on the top's tracks, since their edge lands on
the track pitch of 48 nm. That gives 11.88 um, within the plan's 12 um.

Runs
====

Each run below changed one setting of the committed flow of commit 7666a29
and ran from the floorplan to global route. Overflow is the router's count
of tracks over capacity (report_overflow) after the first global route and
after the repair of that stage. T11e and T11f break the 12 um limit and
were run only to size the cause.

=====  =================================================  ==========  ==========
Run    Change                                             First       Repaired
=====  =================================================  ==========  ==========
T10f   Placement density 0.60 (reference)                 1,889       2,084
T11a   Row channel 11.88 um                               1,211       1,260
T11b   Row channel 11.88 um, density 0.60                 488         516
T11c   Row channel 11.88 um, density 0.65                 610         1,003
T11d   Row channel 11.88 um, density 0.70                 572         815
T11e   Row channel 12.96 um (over the limit)              509         502
T11f   Row channel 15.12 um (over the limit)              23          30
T11g   Soft placement blockage, vertical channel's foot   2,625       2,735
T11h   No rows in the vertical channel up to y = 150 um   3,909       4,027
T11i   No necks in the row channel                        4,478       4,009
T11j   No neck in the row channel's west half             6,728       6,513
=====  =================================================  ==========  ==========

Keeping cells out of the vertical channel's foot (T11g, T11h) or letting
them into the necks (T11i, T11j) moved the demand and made it worse. T11a
routed with no violation in 3.3 minutes of detailed routing (the detailed
router's count went 16, 6 and 0 in its last passes), and the final stage
found no router violation. T11b, with less overflow, still had 1,228
violations after two minutes of detailed routing and was stopped once
T11a had routed. The flow keeps the density of 0.55 and takes the 11.88 um
channel. Rebuilt from the committed scripts (commit 9ad87a2), the top gave
the same final database as T11a.

Sign-off of T11a's layout (T12)
===============================

T12 is the top's whole sign-off run on commit 9ad87a2, the first on the
closure RTL. The layout, deck, function and timing checks passed (setup
+124.0 ps, hold +3.2 ps, DRC and LVS clean, mutants 96.7% and 85%, power
210.1 mW), and flat timing passed (setup +87.5 ps at SS, hold +3.6 ps at
FF). Three faults remained.

1. The slew at the reset bypasses' test_mode pins was 442 ps at SS against
   320 ps. test_mode drives only the two bypasses beside rst_n and hresetn
   on the south edge, but its pin was on the north edge, and its one net
   ran 260 um down the die. The final stage's slew repair put a strong
   buffer at the driver, which left the wire as it was. test_mode now
   stands with the resets on the south edge.
2. The final stage's hold repair, with its margin of 3 ps, added 1,323
   delay cells for one end that was 0.04 ps short, since a positive margin
   also pads ends that already meet it (record t9_top_hold). It now repairs
   to -0.01 ps, as the clock and global route stages do, and sign-off read
   hold 0.4 ps below the flow's own figure.
3. The top's levels check read the link's sign-off run L10, whose testbench
   included the top RTL of commit 0ff885b, so the link was signed off
   again on the current RTL (run L11).

The verdict was SIGNOFF FAIL, since every row of the open-items list for
the top had nothing left under it.

T13
===

T13 is the top rebuilt with test_mode on the south edge and the final
stage's hold margin at -0.01 ps (commit of the change, record in the run
table). The pin moved only test_mode, but the placement changed with it,
and the global route stage found 449 ends short of hold where T12 had 77
(worst -27.0 ps, on the control and cancel stages beside the link). Its
whole sign-off run passed 29 checks: setup +43.9 ps, hold +0.51 ps, slew
within limits, the rst_n reset crossing through the bypass wrapper checked,
DRC and LVS clean, IR drop 1.168% on VSS, mutants 96.7% and 85%, coverage
100% of lines and branches. It failed the levels check alone, because the
link's run on the current testbench (L11) had failed its mutant draw (25
of 30). Its power (175.0 mW) leaves out the link for the same reason.

The delay cells by stage are given in the following table.

==========  =====  =====  ==========================
Stage       T12    T13    Margin
==========  =====  =====  ==========================
Ports       278    275    20 ps at the port's chain
Clock tree  717    399    -0.01 ps
Global      561    1,839  -0.01 ps
ECO         1,323  0      3 ps in T12, -0.01 ps in T13
Total       2,879  2,513
==========  =====  =====  ==========================

The count stays far above the few hundred that the hold repair was meant
to reach. Record t9_top_hold gives the paths behind it: the boundary
stages behind the partitions' outputs, scan shift between free and gated
clock leaves, and the repair's padding of ends that meet hold by a few ps.
At T13's global route the setup repair also resized 411 cells, after which
449 ends missed hold instead of 102, and the repair added about four cells
an end. This is listed as open.

T14
===

T14 repairs hold at the clock, global route and final stages only at the
ends that miss the stage's margin, through the layout tool's hook, and the
final stage repairs to 1 ps on extracted wires. On the same placement as
T13 the delay cells fell to 1,540: 275 at the ports, 192 at the clock
stage, 1,064 at the global route (472 ends missed there, by up to 31.0 ps,
most of them the control and cancel stages beside the link) and 9 in the
ECO. Setup at the final stage is +70.6 ps and hold +1.05 ps; sign-off read
+76.2 and +0.53 ps. Removing the global route stage's setup repair, which
resized 411 cells ahead of the hold repair, left its delay cells at 1,796
with the plain repair, so the count comes from the hold misses themselves.

T15 and T16
===========

The hold misses at T14's global route were read from T14's clock database
with the global route of the flow and its estimates, before any repair:
513 ends under zero, worst -30.96 ps, at FF. The worst path runs from
u_link's clock pin through its view to ``cxl_data_stage[44]``. With the
platform's wire values the clock stage had the link's pin at 125.2 ps and
the capture register at 287.5 ps (FF); on global routes they came to 141.9
and 338.0 ps. Both branches grew by about 16%, but the branch to the top's
registers is some 160 ps longer, since it must wait for the partitions'
own trees, so it grew by 34 ps more; the partitions' trees, inside their
views, did not grow at all. The tree had been balanced on wires that
routing then made slower, and the boundary stages behind the partitions'
outputs and the gated queue entries took the difference.

Three ways were tried on that clock database (probes, not runs of the
flow):

=============================================  ==========  =============
Try                                            Worst hold  Ends under 0
=============================================  ==========  =============
T14 as built                                   -30.96 ps   513
Clock wires at 1.5 and 2 times M5's values     -30.96 ps   513
Tree evened out on global routes, one round    -18.76 ps   383
Same, judged by the failing ends' total        -21.79 ps   311
Estimates from the extraction rules            -4.95 ps    23
=============================================  ==========  =============

The clock wire values had no effect, because the layout tool prices clock
trunks by the layers on which they will be routed. The tree's own
evening-out on the global routes stopped after one round each time and
gave up 14 ps of setup. With the extraction rules in force at the clock
and global route stages (a hook of the layout tool), the tree is balanced
on the wires that extraction will read, and the global route stage found
23 ends under zero, by up to 4.95 ps, with setup +56.1 ps before its
repair.

T15 is the top built that way (commit ee78b8c). Its final stage read
setup +80.8 ps and hold +1.09 ps on the layout tool's extraction, but
sign-off's timing check read hold -4.11 ps at FF on 26 scan shift ends, so
the run was stopped. Sign-off's parasitics, read into the layout tool on
the same database, gave -4.11 ps too, while the layout tool's extraction
of that database, with the same rules file and the cuts' resistance set,
gave +2.57 ps on the same path: the launch clock arrived at 223.5 ps
against sign-off's 233.5 ps, and the capture clock at 261.1 against 278.3
ps. The difference lies in the extraction of the clock wires, not in the
timer. Raising the final stage's hold margin instead would have touched
319 ends at 4 ps and 743 at 6 ps, where sign-off had 28 under zero.

T16 (commit 029b036) times the final stage's hold on OpenROAD's extraction,
the one that sign-off runs. Before its repair the final stage read setup
+74.01 ps (sign-off read +74.00 ps on T15's layout) and hold -6.74 ps on
100 ends, and it added 81 delay cells for hold +1.01 ps and setup +73.05
ps. The revision's top ECO on T16 added 22 cells for the revised views.

The delay cells by stage are given in the following table.

==========  =====  =====  ==========================
Stage       T14    T16    Margin
==========  =====  =====  ==========================
Ports       275    253    20 ps at the port's chain
Clock tree  192    337    -0.01 ps
Global      1,064  38     -0.01 ps
ECO         9      81     1 ps on extracted wires
Total       1,540  709
==========  =====  =====  ==========================

Of the 709, 253 sit at the input ports, whose minimum delays count from the
mean register latency while their capture registers are clocked up to the
tree's skew later (record t9_top_hold), and 327 of the clock stage's 328
ends that missed hold are scan shift hops: a flop's output straight into
the next flop's scan input across two leaves of the tree, most of them
between the gated entries of the merge and ingress queues, whose leaves
lie 36 to 45 ps apart. The worst, before the repair:

::

    u_merge_west.u_stream_queue.g_entry[6].data[35]/CLK   205.9 ps (launch)
    u_merge_west.u_stream_queue.g_entry[7].data[55]/CLK   241.6 ps (capture)
    arrival at SI 235.6 ps, required 249.7 ps, slack -14.1 ps (FF)

The tree does not remove these: they come from the order in which the
chains are stitched, by location, across gated leaves. The boundary stages
and the ends beside the link, which the tree did cause, now take 38 cells
at the global route, against 1,064 in T14.

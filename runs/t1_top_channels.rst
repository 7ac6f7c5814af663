.. ===========================================================================
.. t1_top_channels.rst    Runs T1 and T2, top channel congestion
.. ===========================================================================

==========================================
T1, T2  Top channel congestion
==========================================

The top was placed and given its clock tree (setup +100.2 ps, hold
+5.05 ps, 1,366 hold buffers, 16,248 cells), and global routing then
stopped with 28,977 of overflow (M2 9,491, M4 10,157, M6 9,029), all on the
horizontal layers, tightest at 183% at (124, 125). After the RTL update of
S1 the same stage gave 42,034 (M2 13,694, M4 14,718, M6 13,170).

The channel between u_link (top edge at y 118.8 um) and u_shard1 (bottom
edge at 129.6 um) is 10.8 um high. 670 nets cross x = 200 um there, 497 of
them the top's own (repeater chains of the transport stages between the
shards and the link), 105 to u_shard1 and 30 to u_link. u_link has 331
pins on its north edge and u_shard1 288 on its mirrored north edge, both
facing that channel. M7 runs north to south only, so no east-west wire can
leave the channels.

A trial in a copy of the tree moved u_shard1's lanes to the link's east
edge. The link still routed clean, and the top's congestion halved, as the
following table shows.

========================================  ==========  ==================
u_shard1's lanes into the link            Congestion  Tightest gcell
========================================  ==========  ==================
North edge (the plan)                     42,034      177% at (124, 76)
East edge (trial)                         21,484      160% at (115, 125)
========================================  ==========  ==================

What remains sits in the channel between u_shard2 and u_shard0 and where
it meets the west channel: the lanes of u_shard0 and u_shard2 into the
link's west edge, commands and responses from the west edge, and the
updates to u_shard0 and u_shard2. The plan merges the responses of
u_shard1, u_shard3 and the link east of x 128 before they enter the west
channel, while the RTL merges all five sources in one place near the west
edge. The floorplan and pin edges of the top, and that merge, are open.
Detailed routing of the top was not started.

A series of floorplan tries followed (run T3), each judged at the top's
first global route, with the results in the following table.

================================================  ==========  ===============
Try                                               Congestion  Tightest gcell
================================================  ==========  ===============
Start (T2)                                        42,034      177%
Link and shard pin groups moved                   21,937      172%
Rows cut out of the S2-S0 channel (first cut)     25,169      rejected
u_shard1 unmirrored (R0)                          21,657      170%
Top command and response ports further north     20,052      171%
Merge held in the west margin                     no route    2,705%
Shard commands and responses at the east end      no route    548%
Pins, R0, ports and channel necks together        16,114      154%
The same with 10% reserve on M4 to M7 (kept)      5,649       142%
Junction neck extended north                      5,750       140%
Merge held in the vertical channel                44,996      910%
================================================  ==========  ===============

Nearly all of the 16,114 lay inside the router's track reserve, so the
kept state lowers the reserve on M4 to M7. Its placed setup is -2.35 ps on
the rst_n input path, +97.3 ps after the clock tree with +5.56 ps of hold.
Repair after the global route brought setup from -279.4 ps to +20.5 ps,
but added 6,220 buffers, left one hold end at -63.1 ps, and the second
routing pass gave up with 17,962 of congestion. The worst paths lay inside
the response merge, whose cells spread across the junction of the two
channels. The channel between u_shard2 and u_shard0 carries about 420 bus
wires (the command bus, the update bus and three response buses) against
about 460 tracks after the reserve. Merging the responses of u_shard1,
u_shard3 and the link east of the link, as the plan intends, takes about
120 wires out of it; that needs the merge split in the RTL and is open.

Run T4 split the response merge as the plan places it: the responses of
u_shard1, u_shard3 and the link are merged east of the link, and one
stream goes west. The testbench passed all twelve runs on the new RTL.
The results at the top's first global route are given in the following
table, with the setup and hold of the clock stage after repair.

=============================================  ==========  ========  =============
East merge placement                           Congestion  Tightest  Setup / hold
=============================================  ==========  ========  =============
Free (three runs, the same result)             5,723       137%      +111.7 / +5.8
Channel over u_link, west merge also held      177,034     2,428%    -- / +5.7
Channel over u_link, west free                 51,118      561%      -- / +5.2
Over u_link and the link-u_shard3 channel      15,533      1,017%    +51.4 / +5.6
North strip over u_shard1                      15,133      404%      +19.1 / +5.6
u_shard1's first stage only                    12,153      145%      +20.1 / +5.0
Ingress region over u_shard3                   13,245      415%      +60.4 / +5.8
Just east of the junction                      10,947      231%      +103.2 / +5.1
Between u_link and u_shard3                    15,970      410%      +115.2 / +5.5
=============================================  ==========  ========  =============

Every region made congestion worse, so the merge is left to the placer.
The channel between u_shard2 and u_shard0 is then nearly clear (about 170
of congestion at the shards' response pins). About half of what remains
lies in the 5.9 um strip between u_shard1 and the notch, almost all of it
vertical (u_shard1's lanes and the shared buses' repeaters, 613 nets, of
which 32 are u_shard1's responses to the east merge), and the rest at the
link's north-east corner, where the placer puts the east merge. The next
step is a pin or floorplan change for u_shard1's lanes beside the notch.

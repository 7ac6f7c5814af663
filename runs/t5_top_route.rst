.. ===========================================================================
.. t5_top_route.rst    Runs T5 to T7, the top's first detailed routes
.. ===========================================================================

==========================================
T5 to T7  Top detailed routing
==========================================

After run T4 the top's global route still overflowed in the strip between
u_shard1 and the notch and at the link's north-east corner. Congestion maps
of each try were drawn from the router's report over the partition
outlines, and the nets crossing the hot gcells were counted by the modules
at their ends.

The strip held u_shard1's lanes. In R0 they leave its east edge at y 220 to
240, above the notch's lower edge, and ran 60 um down a 5.9 um strip.
Mirrored (MX) like u_shard0, u_shard1 puts its lanes at y 149 to 169, below
the notch, and its commands, responses and updates on the channel above the
link. The strip then carried nothing, and the channel above the link took
the load: at x 230 it carried 150 command bits, 49 update bits, 48 and 22
response bits of u_link and u_shard1 on their way to the east merge, about
60 of the merged stream, and 30 scan wires, while the placer filled its
east half with the east merge's queues. A soft placement blockage over that
half, and a region that keeps the queue of u_shard3's responses over
u_shard3, brought the first global route from 5,723 to 796 of congestion
(run T5, the following table).

Repair after the global route added 5,238 buffers, most of them on nets
that run beside or over a partition, which the layout tool buffers against
crosstalk. No limit asks for that, and the buffers overflowed the channels,
so the top's global route stage repairs timing alone. Slew and load are
repaired at placement and after the clock tree.

========================================  ==========  =========  ===========
Try (first global route)                  Congestion  Edges      Tightest
========================================  ==========  =========  ===========
T4 (u_shard1 R0)                          5,723       --         137%
u_shard1 MX                               5,995       --         140%
MX, blockage over the whole channel       4,179       2,152      135%
MX, blockage over the channel's east half 2,844       1,533      140%
The same with u_shard3's queue held (T5)  796         508        132%
T7 (link raised, below)                   1,952       1,308      122%
========================================  ==========  =========  ===========

Detailed routing of T5 left 22,791 violations. Two causes stood out in the
router's report:

- Rows reached the partitions, so the M1 and M2 rails ended at each
  partition's side and broke spacing to its obstruction (about 12,000
  markers, all on the supply nets).
- The partitions' abstracts covered every layer up to 0.023 um past the
  north edge, because a few strap ends and fill shapes of the partition
  cross it. Every pin on that edge lay under the obstruction, and the router
  could reach it only with a stack of vias from M7, a row of cuts closer
  than V5 and V6 allow. Where a channel strap on M5 stood in line with a
  pin, no way out was left at all.

Run T6 kept rows and the channel grid 0.54 um from partition sides and
1.08 um from their top and bottom edges, took out the channel strap pieces
in line with partition pins (137 pieces), cut each abstract's obstruction
back to the outline with the crossing strap ends added as obstructions of
their own, and put the update pins on tracks 0.1 um inside the notch, which
the router takes for an obstruction. Detailed routing left 6 violations,
all at the corners of u_shard1 and u_shard3 where the channel above the link
(y 118.8 to 129.6) met the ingress region (above y 127.44). There the
horizontal buses had to turn up through a 2.16 um overlap while u_shard1's
lanes turned down through the same gap. Three rounds of rerouting the named
nets ended at 9, 9 and 22 violations, and extraction refused the shorts.

Run T7 raised u_link to y 15.12, so that its top edge is level with the
shards' and one channel runs straight from the west edge to the ingress
region, and moved u_shard1 up to y 138.24 beside u_shard0. The link keeps
its pins, and the region under it takes the top's own logic by the child
order pins. Detailed routing then ended with no violation in 2.5 minutes.

=================  ==========  ==========  =========  =========
Run                Violations  Setup (ps)  Hold (ps)  Cells
=================  ==========  ==========  =========  =========
T5                 22,791      --          --         --
T6                 6           +36.0       +5.5       --
T7                 0           +83.9       +2.8       21,845
=================  ==========  ==========  =========  =========

Setup and hold of T6 are those of the global route stage after repair, and
those of T7 are the layout tool's, on extracted wires at the final stage,
before sign-off. The global route of T7 still counts 1,308 gcell edges
over the router's reduced capacity, and the router reports free tracks on
every one of them. The hold repair at the global route stage added 3,952
delay cells. A timing probe on T5's clock tree showed why: at the fast
corner the west merge's registers were clocked 299 ps after the clock
port and the shards' clock pins 127 ps after it, so responses from the
shards (143 ps from their clock pins) reached the merge about 20 ps early.
The tree's balance against the partitions' latency was not worked further.

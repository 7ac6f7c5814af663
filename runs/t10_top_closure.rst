.. ===========================================================================
.. t10_top_closure.rst    Runs T10a to T10f, the top on the closure RTL
.. ===========================================================================

==========================================
T10  Top routing on the OCO closure RTL
==========================================

The closure RTL (OCO groups safe for any client, and the reset bypass
wrapper) changed the shards, the link and the top's router. The partitions
rebuilt and signed off (runs R12 and L10), but the top, on the floorplan
and flow that routed clean in runs T8 and T9, no longer closes detailed
routing. Every failure sits in the junction of the four channels west of
u_link, where u_shard0's lanes come down to the link and the router's and
merges' buses cross.

Cause
=====

The first build (T10a) read the shards' placement answers and the link's
GROUP_CLOSED at the partitions' response ports. Those wires drew the
router and its table of closing groups from the west edge into the
junction (median x of the router's cells 59 um in T10a and 129 um in
T10c, against 3.6 um in T9).
The router's hold of OCO placements was also compared from the command
inputs within one cycle, a path of about 14 ps slack at global route whose
repair added buffers in the same place. Global routing ended 3,387 edges
over and detailed routing left 6,411 violations. With the hold compared
from the registered head (T10c) they fell to 2,000 and 711, and the final
stage's reroute rounds made it worse.

The answers and GROUP_CLOSED are now read where responses leave the
block, beside the router, with a table of sixteen groups (T10d). The router then stays at the west
edge (median x 3.9 um with eight entries), and setup at global route rose
to +48.9 ps, but the
junction still does not close.

Runs
====

The runs are listed in the following table. Violations are the detailed
router's count when it stopped; the final stage's reroute rounds destroy
the violating nets and route them again.

=====  ==========================================  ========  ==========  ==============
Run    Change                                      Overflow  Violations  Final stage
=====  ==========================================  ========  ==========  ==============
T10a   Answers at the partitions' ports, 0.55      3,387     6,411       not run
T10b   As T10a, placement density 0.45             1,404     43          did not close
T10c   Hold from the registered head, 0.55         2,000     711         1,739 (round 1)
T10d   Answers at the block's output, 16 groups    1,991     65          2,484 (round 3)
T10e   As T10d, placement density 0.50             2,676     17 to 726   stopped
T10f   As T10d, placement density 0.60             1,962     26          not run
=====  ==========================================  ========  ==========  ==============

Overflow is the first global route's total, before repair. T10a stopped
there until the flow let global routing go on with overflow.

A second detailed route on T10f's routed layout, keeping its wires, went
no lower than 22 violations and rose to over 700 on each new start. The
violations that stay are shorts on M3, M5 and M7 along the lower edge of
u_shard0 and u_shard1 (y = 138.0 to 138.5 um) between x = 127 and 139 um,
where the vertical channel's wires turn into the horizontal one, and a few
beside the south-east corner of u_shard1. T10a to T10f used the
committed flow; T10b, T10e and T10f differ from it in the placement
density alone.

T9, on the base RTL and the same flow, routed with no violation. The
detailed router's count in T10d went 7,780, 4,061, 2,412, 1,731, 1,050,
426, 132, 99, 55 and 65 before it stopped, against 2,968 to 12 in three
rounds for T9.

Not done
========

No top layout of the closure RTL is routed clean, so the top has no
sign-off run, flat timing or scan shift on it, and the clean-clone run of
``make signoff`` was not made. The remaining ideas, not yet tried, are to
keep the partitions' pins where the base revision had them (230 of the
shard's 507 pins moved by up to 3.7 um with the new netlist), and to give
the final stage a repair that continues the routing instead of destroying
the violating nets.

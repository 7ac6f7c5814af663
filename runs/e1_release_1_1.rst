.. ===========================================================================
.. e1_release_1_1.rst    Runs E1, E2 and C5, spares, decap and revision ID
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
top of both revisions again at commit 699a357, after the fix below, with
the same runs. The partitions of E2 equal E1's, since nothing of theirs
changed. C5 is the clean-clone ``make -k -j3 signoff RELEASE=--release``
of commit 699a357.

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
=======  ==============================  ================  ================

Cost
====

The figures below are sign-off's. C4's come from its run and excerpts;
E1's and E2's from the single-check runs above. Hold-delay cells are the
instances of the HB delay masters in the final layout, counted on release
1.0's layouts rebuilt from commit e213974, which equal C4's cell for cell.

=====================  ================  ==============  ===============  ============
Level                  Setup (ps)        Hold (ps)       HB cells         Power (mW)
                       C4 / E            C4 / E          C4 / E           C4 / E
=====================  ================  ==============  ===============  ============
stb_shard              +97.3 / +86.5     +5.6 / +5.1     3,212 / 3,481    42.0 / 42.3
stb_link               +154.6 / +165.5   +4.9 / +4.7     4,640 / 4,833    35.1 / 35.2
stb_top                +84.7 / +165.8    +1.05 / +1.06   589 / 621        210.0 / --
stb_shard, revision    +97.5 / +97.0     +4.50 / +5.2    3,558 / 2,960    42.2 / 42.2
stb_top, revision      +84.7 / +165.8    +1.05 / +1.06   589 / 621        210.8 / --
=====================  ================  ==============  ===============  ============

The shard lost 10.8 ps of setup and the top gained 81 ps, as its tree and
repair took other places around the spares. Hold moved by less than 1 ps
at every level. The top's power in E is only its own logic (7.07 mW), since
a run of single checks leaves the partitions' power out; C5 gives the
whole block's.

Checks seen to fail
===================

The floorplan check's spare rules were run on edited copies of E1's shard
placement: with no spares it reported "no spare cells", with cluster 3 or
10 removed "a register is 34.3 um (30.5 um) from the nearest spare
cluster", and with one XOR2 swapped for an XNOR2 "spare cluster 3 holds"
the wrong mix. The link's placement read 53.2% with its spares against the
plan's 50% +/- 3, and 52.7% without, so the check judges the design's own
cells and reports both.

Two failures of the flow itself were found on the way. The partitions'
benches read the top's RTL but did not list the tie wrapper, so sign-off
built no models for its cells and the shard's bench did not compile. The
four-state RTL run read no model of the tie cells either, and the
revision's four-state RTL run took the base top, whose ID differs from the
patched bench's. All three were fixed before C5.

Not run
=======

The decap's leakage and capacitance are not in any figure, since the kit
gives decap cells no Liberty view.

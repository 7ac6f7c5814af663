.. ===========================================================================
.. c7_release_1_1.rst    Runs E4, C6 and C7, release 1.1's sign-off
.. ===========================================================================

==============================================
E4, C6, C7  Store-entry wait and release 1.1
==============================================

These runs re-laid every level after three changes and gave release 1.1's
sign-off.

* Commit ef46937: a placement that finds no store candidate waits at issue
  while a placement refused for a full row may still be giving its entry
  back (finding ST-1; specification, section 3.4), in the base shard and
  in the revision's patch. The full run's last case places 511 triggers
  in shard 2 after a core reset, then a placement to a full row side and
  one to an empty side 1, 2, 3 and 4 cycles later. On the RTL before the
  change the simulator gave six mismatches at spacings 1 to 3 in both
  revisions ("STORE_FULL with at most 511 entries in use"), and none
  after it.
* Commit bfd7bee: the top's ECO times its inputs on clk for hold against
  the estimated mean clock arrival of every register of the block,
  written by each partition's hand-off at each corner. On the layouts of
  commit ef46937 flat timing failed hold by 6.1 ps at FF (md_data[7] to an
  ingress write pointer, reference pin 212.5 ps against a capture clock
  of 253.9 ps); with the change the estimate gave a shift of -13.6 ps at
  SS and -7.7 ps at FF, the ECO added 77 hold buffers and flat timing
  passed at +1.0 ps in both revisions (E4, working build).
* Commit 159a60d: the shard's spare clusters go in at 23 um (below).

E4 is the working build at commits bfd7bee and 159a60d: the single-check
runs that renewed the record (placement, size, routing, slack, constrained
and exceptions of all six configurations) and the own checks.

C6 is `make -k -j3 signoff RELEASE=--release` on a clean clone of commit
1161e93. It gave SIGNOFF PASS for the shard and the link (29 checks each)
and for the revised shard and link as release runs (30 each), and its own
checks failed: the floorplan check found a register of the shard 25.1 um
from the nearest spare cluster, against 25. The clusters had gone in at 25
um at placement, and the register and the cluster's cells moved in the
later stages. The make was stopped; the base top's run, already started,
went on and gave SIGNOFF PASS with 30 checks (setup +89.6 ps, hold +1.04
ps, IR drop 0.819%, 211.0 mW for the whole chip) on the layouts with the
25.1 um register. The shard's clusters now go in at 23 um (commit
159a60d): 18 clusters, and 22.8 um at the final shard.

C7 is `make -k -j4 SIGNOFF_CORES=4 signoff RELEASE=--release` on a clean
clone of commit 159a60d, with four whole runs side by side at four cores
each. Every level of both revisions gives SIGNOFF PASS, the revision's as
release runs, and every own check passes. The make took 3 hours 54 minutes and
exited 0.

=====================  ==========  ==========  ========  =======  ===========
Level                  Setup (ps)  Hold (ps)   Power mW  IR drop  Checks
=====================  ==========  ==========  ========  =======  ===========
stb_shard              +95.6       +4.64       42.1      0.196%   29 passed
stb_link               +168.5      +2.97       34.9      0.200%   29 passed
stb_top                +78.1       +0.75       210.4     0.972%   30 passed
stb_shard, revision    +106.8      +5.17       42.2      0.196%   30 passed
stb_link, revision     +168.5      +2.97       35.0      0.200%   30 passed
stb_top, revision      +78.1       +1.11       211.0     0.972%   31 passed
=====================  ==========  ==========  ========  =======  ===========

The tops' power is the whole chip's, with the partitions' from their own
runs. Mutants caught, all and control draw: shard 96.7% and 85%, link
96.7% and 95%, top 96.7% and 85%, revised shard 93.3% and 90%, revised
top 96.7% and 85%. Coverage of lines and branches: shard 100% and 100%, link
95.8% and 93.8%, top 100% and 100%, revised top 100% and 100%.

The own checks of C7 passed in both revisions: the floorplan and scan
targets (shard 48.6% placed without its spares, link 52.7%, revised shard
55.7%; SLVT 4.3%, 5.7% and 3.8% placed; farthest register from a spare
cluster 22.8, 16.3, 23.6 and 23.0 um at the shard, link, top and revised
shard; chains of at most 691 flops), the scan shift of every chain, the
four-state runs of the RTL and the netlists, and flat timing:

=====================  ============  ===========  ================  ========
Revision               Setup SS      Hold FF      Hold across       Verdict
                       func (ps)     func (ps)    the edges (ps)
=====================  ============  ===========  ================  ========
Base                   +78.1         +0.7         +10.5             PASS
Double-trigger         +78.1         +1.1         +3.4              PASS
=====================  ============  ===========  ================  ========

Hold inside the partitions, timed flat, is +3.9 ps in the shard (+4.64
alone), +5.5 ps in the revised shard (+5.17 alone) and +3.2 ps in the link
(+2.97 alone) at FF. The top's ECO estimated the block's mean at -12.2 ps
(SS) and -1.9 ps (FF) from the top's own and added 72 hold buffers; the
revision's ECO added 121 with the revised shard's views. The final top
holds 405 HB delay cells.

Excerpts of the six verdicts and of both flat timing runs are in
`runs/excerpts/*_c7.txt`.

Checks seen to fail
===================

The store-entry case failed on the RTL before commit ef46937 in both
revisions (six mismatches at spacings 1 to 3, none at 4). Flat timing
failed on the layouts of commit ef46937 before commit bfd7bee. The
floorplan check's reach rule failed on C6's shard at 25.1 um.

Not run
=======

C6's revised top was not run. The decap's leakage and capacitance are in
no figure, since the kit gives decap cells no Liberty view.

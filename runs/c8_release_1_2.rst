.. ===========================================================================
.. c8_release_1_2.rst    Run C8, release 1.2's sign-off
.. ===========================================================================

===============================================
C8  Cancel-ahead store-entry wait, release 1.2
===============================================

Run C8 re-laid every level after one change of the shard's RTL and gave
release 1.2's sign-off.

* Commit 99fb3fd: a placement that finds no store candidate and an empty
  free map also waits at issue while a client or link cancel is in the
  shard's read or compare stage, since a cancel that removes a trigger
  frees its entry through the release a cycle after the compare stage
  (finding ST-2; specification, section 3.4), in the base shard and in
  the revision's patch. The full run's case cancel_then_last_entry places
  512 triggers in shard 3 after a core reset, four on each side of every
  row, then a CANCEL of a buy trigger and a buy placement in shard 3 1, 2,
  3 and 4 cycles later. On the RTL before the change the simulator gave
  four mismatches in both revisions, at spacings 1 and 2 ("STORE_FULL with
  at most 511 entries in use"); the placement 3 or more cycles behind
  already found the entry. After the change the full run passes in both
  revisions.

C8 is `make -k -j4 SIGNOFF_CORES=4 signoff RELEASE=--release` on a clean
clone of commit 99fb3fd, with four whole runs side by side at four cores
each. Every level of both revisions gives SIGNOFF PASS, the revision's as
release runs, and every own check passes. The make took 4 hours 42
minutes (16,948 s) and exited 0.

=====================  ==========  ==========  ========  =======  ===========
Level                  Setup (ps)  Hold (ps)   Power mW  IR drop  Checks
=====================  ==========  ==========  ========  =======  ===========
stb_shard              +106.9      +5.61       42.1      0.196%   29 passed
stb_link               +168.5      +2.97       34.9      0.200%   29 passed
stb_top                +84.6       +1.07       210.5     0.490%   30 passed
stb_shard, revision    +101.4      +5.29       42.5      0.196%   30 passed
stb_link, revision     +168.5      +2.97       35.0      0.200%   30 passed
stb_top, revision      +85.7       +1.07       211.9     0.494%   31 passed
=====================  ==========  ==========  ========  =======  ===========

The link's layout is unchanged. The tops' power is the whole chip's, with
the partitions' from their own runs. Mutants caught, all and control draw:
shard 96.7% and 85%, link 96.7% and 95%, top 96.7% and 90%, revised shard
93.3% and 90%, revised top 96.7% and 90%. Coverage of lines and branches: shard
100% and 100%, link 95.8% and 93.8%, top 100% and 100%, revised top 100% and 100%.

The own checks of C8 passed in both revisions: the floorplan and scan
targets (shard 48.5% placed without its spares, link 52.7%, revised shard
55.8%; SLVT 5.2%, 5.7% and 6.5% placed; farthest register from a spare
cluster 22.4, 16.3, 24.1 and 22.8 um at the shard, link, top and revised
shard; chains of at most 691 flops), the scan shift of every chain, the
four-state runs of the RTL and the netlists, and flat timing:

=====================  ============  ===========  ================  ========
Revision               Setup SS      Hold FF      Hold across       Verdict
                       func (ps)     func (ps)    the edges (ps)
=====================  ============  ===========  ================  ========
Base                   +93.1         +1.1         +1.1              PASS
Double-trigger         +57.6         +1.1         +1.1              PASS
=====================  ============  ===========  ================  ========

Hold inside the partitions, timed flat, is +5.8 ps in the shard (+5.61
alone), +5.6 ps in the revised shard (+5.29 alone) and +3.2 ps in the link
(+2.97 alone) at FF. The top's ECO estimated the block's mean at -14.5 ps
(SS) and -6.3 ps (FF) from the top's own and added 172 hold buffers; the
revision's ECO read hold +1.10 ps with the revised shard's views and
repaired nothing, and set the ID's revision ties in metal. The final top
holds 486 HB delay cells in both revisions.

Excerpts of the six verdicts and of both flat timing runs are in
`runs/excerpts/*_c8.txt`.

Record and CI
=============

The record of sign-off figures, `runs/signoff.csv`, was then renewed from
C8's build with single-check runs of commit 99fb3fd (placement, size,
routing, slack, constrained and exceptions of all six configurations,
`signoff run --only ... --record`): each gave the figures of C8's whole
run, and the shard's cell area, slack and synthesized cells, the revised
shard's and both tops' moved to them; the link's were unchanged. The
power figures were not renewed, and C8's record checks had passed against
the earlier ones. `.ci/run` on a clean clone of commit 99fb3fd with an
empty home folder, run beside C8, exited 0 after 3,345 s.

Checks seen to fail
===================

The cancel-ahead case failed on the RTL before commit 99fb3fd in both
revisions (four mismatches at spacings 1 and 2, none at 3 and 4).

Not run
=======

The decap's leakage and capacitance are in no figure, since the kit gives
decap cells no Liberty view. The wait's link-cancel terms have no directed
test: a link cancel reaches the shard when the owed-cancel scan sends it,
which the bench does not time against a placement.

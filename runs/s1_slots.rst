.. ===========================================================================
.. s1_slots.rst    Run S1, slot count from trial synthesis
.. ===========================================================================

==========================================
S1  Slot count from trial synthesis
==========================================

The shard was synthesized at the slow corner with SLOTS at 6, 7 and 8, with
the project's synthesis script, four threads and the shard's functional
constraints. The results are given in the following table.

=======  ======  ==========  ============  ==============
SLOTS    Cells   Registers   Area (um2)    Against 22,000
=======  ======  ==========  ============  ==============
6        19,417  6,303       9,017         -11.7%
7        21,122  6,799       9,302         -4.0%
8        22,907  7,295       9,589         +4.1%
=======  ======  ==========  ============  ==============

The counts did not change between four and eight threads. SLOTS = 7 comes
nearest the estimate, 878 cells under it against 907 over it at 8, so the
shard's default became 7. The flow's own synthesis of the committed RTL
then gave 21,135 cells and 6,799 registers. Each update can now fire at most
seven triggers a side, and the index queue holds 56 indices.

The same change widened the scan ports. At eight chains a partition the
shard's chains held 914 flops and the link's 1,203, against about 700. With
12 chains a shard and 16 for the link they hold 566 to 567 and 603 to 604.

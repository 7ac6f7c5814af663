.. ===========================================================================
.. index.rst    Table of the implementation runs
.. ===========================================================================

==========================================
Guiyang-STB runs
==========================================

1  Run table
============

Every run that reached a stage of the flow or a sign-off verdict is listed
in the following table. Slack and hold are the worst at the slow and fast
corner with 5% OCV and the specification's uncertainty. Placed figures use
estimated wires and ideal clocks; routed figures are sign-off's, from
extracted parasitics. Overflow is the global router's count of edges over
capacity. The commit is that of the RTL and scripts the run used.

=====  ==========  ===========  ========  =========  ========  ===========  =====  ==========  =========
Run    Level       Stage        WNS (ps)  TNS (ps)   Hold      Overflow     DRC    Area (um2)  Commit
=====  ==========  ===========  ========  =========  ========  ===========  =====  ==========  =========
S1     stb_shard   synthesis    -38.5     --         --        --           --     9,302       9266774
P1     stb_shard   placement    +29.7     0          --        --           --     --          (tree)  
P1     stb_link    placement    +20.6     0          --        --           --     --          (tree)  
P1     stb_top     placement    +27.8     0          --        --           --     --          (tree)  
P2     stb_shard   placement    +14.4     0          --        --           --     4,161       9266774
P2     stb_link    placement    +132.1    0          --        --           --     5,623       9266774
P2     stb_top     placement    -26.1     -184.2     --        --           --     2,688       9266774
R3     stb_shard   route        +87.4     0          +4.6      152          0      4,991       (tree)  
L1     stb_link    route        +143.3    0          +5.2      0            0      6,083       (tree)  
T1     stb_top     global rt.   +100.2    0          +5.1      28,977       --     --          (tree)  
R7     stb_shard   sign-off     +114.8    0          +5.1      68           0      4,509       8a3ddc8
L3     stb_link    sign-off     +188.7    0          +4.4      0            0      6,091       8a3ddc8
T2     stb_top     global rt.   +154.4    0          +5.1      42,034       --     2,792       8a3ddc8
T3     stb_top     global rt.   +20.5     --         -63.1     17,962       --     --          09a734a
T4     stb_top     global rt.   +111.7    --         +5.8      5,723        --     --          c85d574  
R8     stb_shard   sign-off     +113.2    0          +4.8      72           0      4,473       67874c3
L4     stb_link    sign-off     +175.2    0          +3.1      0            0      6,077       67874c3
R10    stb_shard   sign-off     +113.2    0          +4.8      72           0      4,473       b4fda08
L6     stb_link    sign-off     +175.2    0          +3.1      0            0      6,077       c85d574
L8     stb_link    sign-off     +175.2    0          +3.1      0            0      6,077       72cfcaf
=====  ==========  ===========  ========  =========  ========  ===========  =====  ==========  =========

Synthesis slack (S1) is the synthesis tool's own estimate before placement,
and its area includes the four SRAMs. Runs P1, R3, L1 and T1 used the
working tree at SLOTS = 8 with eight scan chains a partition, before the
shard's RTL was committed, so their commit is given as (tree). The first
placements (P1) were not kept, so only their slack is recorded. T4 ran on
the RTL with the split response merge, committed after it, and its slack
and hold are those of the clock stage after repair. For the top (T1 to T4)
the overflow is the router's total when it stopped. The shard's 68 edges in
R7 are over the router's reduced capacity at the faces of the two row
SRAMs, and detailed routing closed them. R7 and L3 are whole sign-off runs
whose layout, timing and deck checks all passed; their verdict was SIGNOFF
FAIL on the testbench and the checks that need it (run B2). R8 is the
shard's whole run on the bench of run B3 and the pins of run T3: 27 checks
passed, among them the bench, gate-level runs, coverage (100% of lines and
branches), mutants (93.3% of the draw over all modules, 80% of the control
draw), power (41.9 mW) and IR drop (0.196% against 1.5%). Only the record
check failed, because no row of the shard had been recorded yet. L4 is the
link's whole run on the same bench: 26 checks passed, with coverage at 100%
of lines and branches, power 34.8 mW and IR drop 0.200%. The mutants caught
80% of the draw over all modules (24 of 30, against 85%) and 90% of the
control draw, and the record check failed as at the shard. R10 is the
shard's whole run at commit b4fda08, after the partitions' figures were
recorded: SIGNOFF PASS, with all 28 checks passing (mutants 93.3% and 85%,
coverage 100%, power 41.9 mW, IR drop 0.196%, clock slew 28.3 ps). L6 is
the link's whole run on the testbench that answers the mutant survivors: 27
checks passed, and the mutants caught 90% of both draws. Its only failure
was the open-items row for the link's mutants, which nothing failed under
any more and which was then removed. A rerun (L7) stopped its mutant check
on a bench script that the host reported busy (Text file busy), with every
other check passing, and the next whole run, L8, gave SIGNOFF PASS with all
28 checks. M1 and M2 are the top's mutant and coverage runs: M1 caught 25
of 30 before the testbench's answers to its survivors, and M2, on the split
merge (commit c85d574), caught 90% of the draw over all modules and 80% of
the control draw, with 100% of lines and 99.6% of branches covered.

2  Records
==========

A record of each run that decided something follows.

.. toctree::

   s1_slots
   r1_sram_clock
   r2_pins_on_straps
   t1_top_channels
   b1_bench_contract
   m1_mutants

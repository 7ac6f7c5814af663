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

====  ================  ==========  ========  ========  =====  ========  ======  ==========  =======
Run   Level             Stage       WNS (ps)  TNS (ps)  Hold   Overflow  DRC     Area (um2)  Commit
====  ================  ==========  ========  ========  =====  ========  ======  ==========  =======
S1    stb_shard         synthesis   -38.5     --        --     --        --      9,302       9266774
P1    stb_shard         placement   +29.7     0         --     --        --      --          (tree)
P1    stb_link          placement   +20.6     0         --     --        --      --          (tree)
P1    stb_top           placement   +27.8     0         --     --        --      --          (tree)
P2    stb_shard         placement   +14.4     0         --     --        --      4,161       9266774
P2    stb_link          placement   +132.1    0         --     --        --      5,623       9266774
P2    stb_top           placement   -26.1     -184.2    --     --        --      2,688       9266774
R3    stb_shard         route       +87.4     0         +4.6   152       0       4,991       (tree)
L1    stb_link          route       +143.3    0         +5.2   0         0       6,083       (tree)
T1    stb_top           global rt.  +100.2    0         +5.1   28,977    --      --          (tree)
R7    stb_shard         sign-off    +114.8    0         +5.1   68        0       4,509       8a3ddc8
L3    stb_link          sign-off    +188.7    0         +4.4   0         0       6,091       8a3ddc8
T2    stb_top           global rt.  +154.4    0         +5.1   42,034    --      2,792       8a3ddc8
T3    stb_top           global rt.  +20.5     --        -63.1  17,962    --      --          09a734a
T4    stb_top           global rt.  +111.7    --        +5.8   5,723     --      --          c85d574
R8    stb_shard         sign-off    +113.2    0         +4.8   72        0       4,473       67874c3
L4    stb_link          sign-off    +175.2    0         +3.1   0         0       6,077       67874c3
R10   stb_shard         sign-off    +113.2    0         +4.8   72        0       4,473       b4fda08
L6    stb_link          sign-off    +175.2    0         +3.1   0         0       6,077       c85d574
L8    stb_link          sign-off    +175.2    0         +3.1   0         0       6,077       72cfcaf
T5    stb_top           route       --        --        --     508       22,791  --          (tree)
T6    stb_top           route       +36.0     0         +5.5   --        6       --          (tree)
T7    stb_top           route       +83.9     0         +2.8   1,308     0       3,422       bdb65fb
R11   stb_shard         sign-off    +113.2    0         +4.8   72        0       4,473       437dd0d
L9    stb_link          sign-off    +175.2    0         +3.1   0         0       6,077       437dd0d
T8    stb_top           sign-off    +153.6    0         +6.9   1,272     0       3,422       95e80fa
F1    all               flat        +103.4    0         +4.0   --        --      --          95e80fa
T9    stb_top           sign-off    +147.2    0         +0.07  2,002     --      3,096       (tree)
R12   stb_shard         sign-off    +97.3     0         +5.6   --        0       4,578       0ff885b
L10   stb_link          sign-off    +154.6    0         +4.9   0         0       6,147       0ff885b
R13   stb_shard         sign-off    +97.3     0         +5.6   --        0       4,578       effb8db
T10d  stb_top           route       +48.9     --        +4.2   1,991     65      --          3c24fcf
T10f  stb_top           route       +44.5     --        +4.2   1,962     26      --          3c24fcf
T11a  stb_top           route       +118.0    --        +2.96  1,211     0       --          7666a29
T12   stb_top           sign-off    +124.0    0         +3.2   --        0       3,444       9ad87a2
L11   stb_link          sign-off    +154.6    0         +4.9   0         0       6,147       9ad87a2
T13   stb_top           sign-off    +43.9     0         +0.51  --        0       3,431       48262b8
L12   stb_link          sign-off    +154.6    0         +4.9   0         0       6,147       df70f75
T14   stb_top           sign-off    +76.2     0         +0.53  --        --      3,355       69241ba
C2    stb_shard         sign-off    +97.3     0         +5.6   --        0       4,578       5550536
C2    stb_link          sign-off    +154.6    0         +4.9   0         0       6,147       5550536
C2    stb_top           sign-off    +76.2     0         +0.53  --        0       3,355       5550536
C2    all               flat        +71.8     0         +1.0   --        --      --          5550536
D1    stb_shard         route       +75.7     --        +4.42  --        0       --          d98689a
D1    stb_top           ECO         +70.6     --        +1.05  --        --      3,355       d98689a
T15   stb_top           sign-off    --        --        -4.11  --        --      --          ee78b8c
T16   stb_top           sign-off    +84.7     0         +1.05  --        --      3,255       029b036
D3    stb_shard         sign-off    +97.5     0         +4.50  --        0       5,191       029b036
D3    stb_link          sign-off    +154.6    0         +4.9   0         --      6,147       029b036
D3    stb_top           sign-off    +84.7     0         +1.05  --        --      3,256       029b036
C3    stb_shard         sign-off    +97.3     0         +5.6   --        0       4,578       a2505bb
C3    stb_link          sign-off    +154.6    0         +4.9   0         0       6,147       a2505bb
C3    stb_top           sign-off    +84.7     0         +1.05  --        0       3,255       a2505bb
C3    all               flat        +85.3     0         +1.0   --        --      --          a2505bb
D4    stb_shard         sign-off    +97.5     0         +4.50  --        0       5,191       1cd967f
D4    stb_link          sign-off    +154.6    0         +4.9   0         0       6,147       1cd967f
C4    stb_shard         sign-off    +97.3     0         +5.6   --        0       4,578       e213974
C4    stb_link          sign-off    +154.6    0         +4.9   0         0       6,147       e213974
C4    stb_top           sign-off    +84.7     0         +1.05  --        0       3,255       e213974
C4    all               flat        +85.3     0         +1.0   --        --      --          e213974
C4    stb_shard_double  release     +97.5     0         +4.50  --        0       5,191       e213974
C4    stb_link_double   release     +154.6    0         +4.9   0         0       6,147       e213974
C4    stb_top_double    release     +84.7     0         +1.05  --        0       3,256       e213974
C4    all (revision)    flat        +87.9     0         +1.0   --        --      --          e213974
E1    stb_shard         checks      +86.5     0         +5.1   --        --      4,632       c8a530e
E1    stb_link          checks      +165.5    0         +4.7   0         --      6,219       c8a530e
E1    stb_top           checks      +134.6    0         +0.96  --        --      3,331       c8a530e
E1    stb_shard_double  checks      +97.0     0         +5.2   --        --      5,189       c8a530e
E2    stb_top           checks      +165.8    0         +1.06  --        --      3,343       699a357
C5    stb_shard         sign-off    +86.5     0         +5.1   --        0       4,632       699a357
C5    stb_link          sign-off    +165.5    0         +4.7   0         0       6,219       699a357
C5    stb_shard_double  release     +97.0     0         +5.2   --        0       5,189       699a357
E3    stb_shard         checks      +105.2    0         +5.5   --        --      4,593       f8a6118
E3    stb_link          checks      +168.5    0         +3.0   0         --      6,187       f8a6118
E3    stb_top           checks      +125.2    0         +1.03  --        --      3,299       f8a6118
E3    stb_shard_double  checks      +90.9     0         +5.7   --        --      5,210       f8a6118
E3    stb_top_double    checks      +125.2    0         +1.02  --        --      3,339       f8a6118
E3    stb_shard         sign-off    +105.2    0         +5.5   --        0       4,593       4248489
E3    stb_link          sign-off    +168.5    0         +3.0   0         0       6,187       4248489
E3    stb_top           sign-off    +125.2    0         +1.03  --        0       3,299       4248489
E3    all               flat        +96.3     0         -1.9   --        --      --          4248489
E3    all (revision)    flat        +83.5     0         -16.4  --        --      --          4248489
E4    all               flat        +98.6     0         +1.0   --        --      --          bfd7bee
E4    all (revision)    flat        +72.1     0         +1.0   --        --      --          bfd7bee
C6    stb_shard         sign-off    +111.4    0         +4.89  --        0       4,599       1161e93
C6    stb_link          sign-off    +168.5    0         +2.97  0         0       6,187       1161e93
C6    stb_shard_double  release     +122.4    0         +5.81  --        0       5,266       1161e93
C6    stb_link_double   release     +168.5    0         +2.97  0         0       6,187       1161e93
C6    stb_top           sign-off    +89.6     0         +1.04  --        0       3,316       1161e93
C7    stb_shard         sign-off    +95.6     0         +4.64  --        0       4,594       159a60d
C7    stb_link          sign-off    +168.5    0         +2.97  0         0       6,187       159a60d
C7    stb_top           sign-off    +78.1     0         +0.75  --        0       3,310       159a60d
C7    all               flat        +78.1     0         +0.7   --        --      --          159a60d
C7    stb_shard_double  release     +106.8    0         +5.17  --        0       5,203       159a60d
C7    stb_link_double   release     +168.5    0         +2.97  0         0       6,187       159a60d
C7    stb_top_double    release     +78.1     0         +1.11  --        0       3,319       159a60d
C7    all (revision)    flat        +78.1     0         +1.1   --        --      --          159a60d
C8    stb_shard         sign-off    +106.9    0         +5.61  --        0       4,623       99fb3fd
C8    stb_link          sign-off    +168.5    0         +2.97  0         0       6,187       99fb3fd
C8    stb_top           sign-off    +84.6     0         +1.07  --        0       3,341       99fb3fd
C8    all               flat        +93.1     0         +1.1   --        --      --          99fb3fd
C8    stb_shard_double  release     +101.4    0         +5.29  --        0       5,288       99fb3fd
C8    stb_link_double   release     +168.5    0         +2.97  0         0       6,187       99fb3fd
C8    stb_top_double    release     +85.7     0         +1.07  --        0       3,341       99fb3fd
C8    all (revision)    flat        +57.6     0         +1.1   --        --      --          99fb3fd
====  ================  ==========  ========  ========  =====  ========  ======  ==========  =======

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

T5 to T7 are the top's first detailed routes, recorded in their own
record. T7 routed with no violation and met setup and hold on the layout
tool's extracted timing. A whole sign-off run on T7's layout was
stopped after 28 of its checks had reported. It failed the shift-mode timing
from rst_n by 3.5 ns, the slew of four test_mode loads (368 ps against
320), the crossings and the inputs that were not yet listed, six timing
exceptions without a comment, the grid and IR drop (supply fill cut off
where channel straps had been taken out) and LVS (the mirrored partitions
misplaced in the GDS). Its other failures were open rows that nothing
failed under any more. T8 is the top's whole sign-off
run on the same floorplan once these were mended. It gives SIGNOFF PASS with all 29 checks: power
209.0 mW for the whole chip on the workload, IR drop 1.159% against 1.5%,
mutants 90% and 80%, coverage 100% of lines and 99.6% of branches, and no
DRC or LVS fault. Its overflow is the count of gcell edges over the
router's reduced capacity, each with free tracks left, as in T7. R11 and L9
are the partitions' whole runs on the frozen RTL and the regenerated GDS,
both SIGNOFF PASS with all 28 checks, and the top's levels check reads
them. F1 is the flat timing of all three levels' final netlists with each
level's SPEF at SS and FF in both modes, on the layouts of R11, L9 and T8:
setup +103.4 ps at SS and hold +4.0 ps at FF, both in the func mode, with
every loaded driver annotated. Its hold inside each block is within 0.1 ps
of the blocks' own runs, and hold across block edges is +21.9 ps. The
verdict lines of R11, L9 and T8 and the flat timing report are kept in
``runs/excerpts``.

T9 reran the top's clock, global route, route and final stages on T8's
layouts and RTL with the hold repair changed (record t9_top_hold): the
delay cells fell from 5,477 to 1,272, and sign-off's timing group passed
with setup +147.2 ps and hold +0.07 ps. Only the timing group was run, so
its overflow is the global route's and no DRC count is given. R12 and L10
are the partitions' whole runs on the OCO closure RTL. L10 gives SIGNOFF
PASS with all 29 checks (mutants 86.7% and 95%, coverage 96.3% of lines and
94.3% of branches, power 35.0 mW, IR drop 0.200%). R12 passed 28 checks and
failed only the record of its old cell area (4,472.7 against 4,577.8 um2),
which was then renewed with the placement and size checks alone (mutants
93.3% and 85%, coverage 100%, power 42.0 mW, IR drop 0.196%). R13 is the
shard's whole run after the renewal, with the testbench and top RTL of
commit 3c24fcf: SIGNOFF PASS with all 29 checks (mutants 96.7% and 85%). T10a to T10e
are the top's routes on that RTL, none of which closes (record
t10_top_closure); T10d is the best with the committed flow and T10f, at a
placement density of 0.60, the best of all, and their slack and hold are
those of global route. B4 is the design and bench check of every level on commit
3c24fcf: every run passes, the new close tests included. M3 and M4 are the
top's mutant and coverage runs with the tests for the survivors of M2
(record m1_mutants), M4 on commit 3c24fcf: 86.7% of the draw over all
modules and 85% of the control draw, with 100% of lines and branches. M5
is the same draw on the testbench of commit 05f8c2f, whose close tests
answer three of M4's survivors: 96.7% and 85%, with 100% coverage. K2 is
``make model`` on the models of commit bc63f20 with the admission model's
serialized ARM rule: both models pass and all nine broken variants fail as
expected (specification, section 11).

Run C1 is ``make signoff`` on a clean clone of commit 11ddbae, in 61
minutes on eight threads. It rebuilt every level from the RTL, and the
shard's final DEF and netlist and the top's final DEF came out equal, byte
for byte, to those of R11 and T8. The three whole runs gave SIGNOFF PASS
(their lock check had no locked copies beside that clone, so it was not
applicable there), and the own checks and flat timing passed.

T11a is the top on the closure RTL with the row channel raised to 11.88 um
(record t11_top_channel, which also lists the global-route runs T11b to
T11j); its slack and hold are the final stage's own, on extracted wires.
T12 is the top's whole sign-off run on that layout: every layout, timing,
deck and function check passed (DRC and LVS clean, mutants 96.7% and 85%,
power 210.1 mW, flat timing passed), but the slew at the reset bypasses'
test_mode pins was 442 ps against 320, and the open-items rows for the
top had nothing left under them, so the verdict was SIGNOFF FAIL. L11 is
the link's whole run on the testbench of commit 05f8c2f: 28 checks passed,
and its mutant draw caught 25 of 30 (83.3%, against 85%), so it failed.
T13 is the top with test_mode beside the resets: 29 checks passed, among
them the crossing check on the rst_n reset crossing through the bypass
wrapper, IR drop 1.168%, mutants 96.7% and 85% and coverage 100%; it
failed the levels check alone, on L11, and its power (175.0 mW) leaves out
the link for that reason. The partial run that renewed the top's recorded
figures before T13 is not listed.

L12 is the link's whole run on the testbench with the tests for its draw's
survivors (commit df70f75): SIGNOFF PASS with all 29 checks, mutants 96.7%
and 95%, coverage 95.8% of lines and 93.8% of branches, power 35.1 mW. T14
is the top with the hold repair limited to the ends that miss (commit
69241ba): 1,540 delay cells, and sign-off's size, placement, timing, power,
bench and routing checks recorded its figures (setup +76.2 ps, hold +0.53
ps, 210.0 mW for the whole chip); its whole run was stopped with the
machine overloaded, and the clean-clone run C2 takes its place. D1 is the
double-trigger revision built with ``make double`` on commit d98689a: the
revised shard on the base floorplan with the base's pins (26,482 cells
after synthesis, 55.6% placed, the row loop +72.8 and +49.1 ps beyond the
reserve at placement, routed with no violation, setup +75.7 and hold +4.42
ps on the flow's own extraction), and the top's ECO with the revised views,
which had nothing to repair. C2 is the base revision's half of ``make signoff`` on a clean clone of
commit 5550536: the three levels built from the RTL, their whole sign-off
runs and the own checks. The make was started as ``make -k -j2 signoff``
and then, to give the base first, as ``make -k -j3 signoff-stb_top
own-checks``; the first attempt at the top's run was killed by the host
when other runs took its memory, and the top's run was repeated alone with
the same command as its make target. The shard and the link give SIGNOFF
PASS with 28 checks each and the top with 29 (the lock check has no locked
copies beside a clone, so it is not applicable there). The top's final DEF
came out equal, byte for byte, to T14's. The own checks passed: floorplan
and scan targets at every level, scan shift of every chain (43,043 flops,
the longest chain 691), four-state runs of the RTL and of the netlists, and
flat timing with setup +71.8 ps at SS and hold +1.0 ps at FF (func), hold
across the blocks' edges +8.1 ps. The revision's half was not run.

D2 is the revision's design and bench check on
commit 5550536 (``signoff run signoff/stb_top_double.toml --only
design,bench``). M6 is the revision's mutant and coverage draw on the patched
RTL and the revision's testbench before its held-prefix test: 28 of 30
(93.3%) and 17 of 20 (85%), 100% of lines and branches; its one new
survivor, in the general compaction, got the held-prefix test, which was
seen to catch it by hand, and the draw was not run again.

T15 is the top with its clock and global route stages estimating wires
from the extraction rules (commit ee78b8c, record t11_top_channel): on
T14's placement the global route stage found 23 ends short of hold where
T14's had 513, and the delay cells fell to 670. Its sign-off timing check
read hold -4.11 ps at FF on 26 scan shift ends, which the flow's own
extraction had read at +1.09 ps, and the run was stopped there. T16
(commit 029b036) times the final stage's hold on OpenROAD's extraction:
709 delay cells in all, setup +84.7 ps and hold +1.05 ps at sign-off, cell
area 3,255 um2. Its figures were recorded with sign-off's size, placement,
slack, power, bench, routing, exceptions and constrained checks, and its
power again once a whole run of the base shard on the same build (SIGNOFF
PASS, 29 checks) had written the report that the top's power reads. Its whole run on the same build passed 25 checks, LVS, IR
drop, gate-level simulation and coverage among them, and was stopped
before its DRC and mutant draw to free the machine; C3 gives its verdict.
D3 is the revision's partitions signed off on the build of commit 029b036:
the revised shard passed 29 checks and failed only its record, which
lacked the timed endpoints that the record-only run had not measured
(setup +97.5 ps, hold +4.50 ps, IR drop 0.196%, 42.2 mW, mutants 93.3% and
90%, coverage 100% of lines and branches); the missing figure was then
recorded with the constrained check alone. The revision's link, whose
layout is the base's, passed every check up to its mutant draw in its
whole run on the same build (setup +154.6 ps, hold +4.9 ps, 35.1 mW, the
same as the base's), and that run was stopped in the draw to free the
machine; its record-only run gave its figures. The revision's top had its
figures recorded the same way (setup +84.7 ps, hold +1.05 ps, 22 delay
cells added by its ECO to T16's layout), all but its power, which its
record-only runs could not read from the revised partitions: the revised
shard's first whole run had failed its record, and the revised link's
whole run had been stopped. Second whole runs of both were started on the
same build, together with the base shard's (SIGNOFF PASS, 29 checks). They
passed every check up to their mutant draws (the link 22 checks, the shard
24), but a first clean-clone run of both revisions had been started beside
them, and the host ran out of memory: it killed the revised shard's draw
(an error, not a verdict), the revised link's run, and compilers in the
clean clone's runs, whose make was then lost with the shell that held it.
No verdict of that attempt is kept.

C3 is the base revision's half of ``make signoff`` on a clean clone of
commit a2505bb, beside the lock folder, so that the lock check compares the
limits: ``make -k -j3 signoff-stb_top own-checks``. The shard and the link
give SIGNOFF PASS with 29 checks each, and the top with 30 (setup +84.7 ps,
hold +1.05 ps, IR drop 1.489%, 209.9 mW for the whole chip, mutants 96.7%
and 85%, coverage 100% of lines and branches). In that make the own
checks' floorplan step ran before the layouts existed and failed to find
them (fixed in commit 1821131); ``make own-checks`` in the same clone,
once the layouts stood, passed: floorplan and scan targets at every level,
scan shift of every chain (12, 16 and 73 chains), four-state runs of the RTL
and of the netlists, and flat timing with setup +85.3 ps at SS and hold
+1.0 ps at FF (func), hold across the blocks' edges +1.5 ps. Excerpts are
in ``runs/excerpts/*_c3.txt``.

D4 is the revision's partitions signed off on the working build of commit
1cd967f, with no other run beside them: the revised shard gives SIGNOFF
PASS with 30 checks (setup +97.5 ps, hold +4.50 ps, IR drop 0.196%,
42.2 mW, mutants 93.3% and 90%, coverage 100% of lines and branches), and
the revised link SIGNOFF PASS with 30 checks (setup +154.6 ps, hold
+4.9 ps, IR drop 0.200%, 35.1 mW, mutants 96.7% and 95%, coverage 95.8% of
lines and 93.8% of branches). The revised top's power check, run alone with
``--record`` on the same build, read their reports and recorded 210.8 mW
for the whole chip, which closed the last open item of the revision's
record. A whole run of the revised top on the same build then passed
19 checks (lock, size, structure, equiv, placement, crossings, parasitics,
electrical, slack, corners, frozen, design, rtl, constrained, clocks,
exceptions, sdc, grid and lvs) and was stopped, to keep the host's memory,
when the first clean-clone attempt below started; C4 gives its verdict.

C4 is ``make -k -j3 signoff RELEASE=--release`` on a clean clone of commit
e213974 beside the lock folder, with an empty home folder, and nothing else
running on the host: every level of both revisions built from the RTL, a
whole sign-off run of each at 5 cores, and the own checks of both
revisions. The revision's three runs are ``signoff run --release`` (stage
"release" in the table), which runs every check. All six runs give SIGNOFF
PASS: the base shard and link with 29 checks each and the base top with 30
(setup +84.7 ps, hold +1.05 ps, IR drop 1.489%, 210.0 mW for the whole
chip, mutants 96.7% and 85%, coverage 100% of lines and branches); the
revised shard and link with 30 each, the frozen check passing on pins, pin
order and outline (revised shard: setup +97.5 ps, hold +4.50 ps, IR drop
0.196%, 42.2 mW, mutants 93.3% and 90%, coverage 100%; revised link: setup
+154.6 ps, hold +4.9 ps, 35.1 mW, mutants 96.7% and 95%, coverage 95.8% of
lines and 93.8% of branches); and the revised top with 31, its levels
check reading the revised partitions' passing reports (setup +84.7 ps,
hold +1.05 ps, IR drop 1.377%, 210.8 mW for the whole chip, mutants 96.7%
and 85%, coverage 100% of lines and branches). The top's DRC check ran its
deck on 216 of the die's 1,080 windows, as the command draws them. The
revision's ECO added 22 hold-delay cells to the base top's routed
database. The own checks passed for both revisions: floorplan and scan
targets (revised shard 55.3% placed and 59.6% routed, SLVT 3.1% placed, 12
chains of at most 578 flops), scan shift of every chain, four-state runs of
the RTL and the netlists, and flat timing: base setup +85.3 ps at SS and
hold +1.0 ps at FF (func), revision +87.9 ps and +1.0 ps, hold across the
blocks' edges +1.5 ps in both. The make took 4 hours 3 minutes and exited
0. Excerpts are in ``runs/excerpts/*_c4.txt``.

Three earlier clean-clone attempts at the same make reached no verdict at
every level, and none of their figures is used. The first, at every core
for each of three side-by-side runs, had a simulator compile killed by the
host for want of memory, after which whole runs under make were given 5
cores each (commit d855689). The second was stopped when the revision's
four-state run failed in the working build: the base's four-state bench
left the flag of its placements unknown, which the base ignores and the
revision reads, so the revision's market stop released no child order; the
revision's patch now drives the flag in that bench (commit e213974). The
third, on e213974, had given SIGNOFF PASS for the base shard and link when
the host was restarted and every run died with it; C4 is its repeat, with
a 24 GB swap file on the host.

E1, E2, C5 and E3 are the runs of release 1.1's spares, decap and revision
ID (record e1_release_1_1). The stage "checks" marks sign-off runs of
single checks (placement, size, routing, slack, constrained and exceptions,
with the record renewed), whose DRC column is empty. C5 is ``make -k -j3
signoff RELEASE=--release`` on a clean clone of commit 699a357. It gave
SIGNOFF PASS for the shard and the link with 29 checks each (shard 42.3 mW,
IR drop 0.196%, mutants 96.7% and 85%, coverage 100%; link 35.2 mW) and
for the revised shard as a release run with 30, and the top failed its
crossings check on the hclk chain's end, after which C5 was stopped.
Excerpts are in ``runs/excerpts/*_c5.txt``. E3 is every level again at commit
f8a6118, after the scan chain fix, and then the whole sign-off runs in the
working build at commit 4248489: SIGNOFF PASS for the shard (42.2 mW, IR
drop 0.196%, mutants 96.7% and 85%, coverage 100%) and the link (34.9 mW,
0.200%, 96.7% and 95%, 95.8% and 93.8%). The two tops ran every check but
levels in runs of their own, and the base top's levels check in a third;
the base top passed 28 checks, among them IR drop (0.48%), DRC, LVS,
mutants (96.7% and 85%) and coverage (100%), and failed only the record of
power, since a run without the levels check counts the top's own 6.9 mW
and not the partitions'. When this was written the revised top had passed
23 checks with none failed, and the revised partitions' runs had been
stopped for want of memory. The flat timing check failed on hold at the
top's input ports in both revisions (stage "flat"). The four-state runs
and the scan shift of every chain passed on E3's netlists.

E4, C6 and C7 are the runs of the shard's store-entry wait, the top's
input hold against the block's mean clock arrival and release 1.1's
sign-off (record c7_release_1_1). E4 is the working build: flat timing
passes at commit bfd7bee in both revisions. C6 is ``make -k -j3 signoff
RELEASE=--release`` on a clean clone of commit 1161e93: SIGNOFF PASS for
the shard, the link and, as release runs, the revised shard and link, and
for the base top, whose run went on after the make was stopped when the
floorplan check failed on a shard register 25.1 um from its nearest spare
cluster; the revised top was not run. C7 is ``make -k -j4
SIGNOFF_CORES=4 signoff RELEASE=--release`` on a clean clone of commit
159a60d: SIGNOFF PASS at every level of both revisions, the revision's as
release runs, and every own check passes. Release 1.1 is declared on it.
Excerpts are in ``runs/excerpts/*_c7.txt``.

Q2 measured when the resting leg's OCO_CANCELLED leaves, against the
releasing child order, with a probe of the testbench (record
q2_cancel_scan_probe). C8 is ``make -k -j4 SIGNOFF_CORES=4 signoff
RELEASE=--release`` on a clean clone of commit 99fb3fd, whose shard makes a
placement at a full store wait while a cancel ahead of it frees an entry
(finding ST-2): SIGNOFF PASS at every level of both revisions, the
revision's as release runs, and every own check passes, in 4 hours 42
minutes. Release 1.2 is declared on it (record c8_release_1_2). Excerpts
are in ``runs/excerpts/*_c8.txt``.

2  Records
==========

A record of each run that decided something follows.

.. toctree::

   s1_slots
   r1_sram_clock
   r2_pins_on_straps
   t1_top_channels
   t5_top_route
   b1_bench_contract
   m1_mutants
   t9_top_hold
   t10_top_closure
   t11_top_channel
   e1_release_1_1
   q1_document_probes
   q2_cancel_scan_probe
   c7_release_1_1
   c8_release_1_2

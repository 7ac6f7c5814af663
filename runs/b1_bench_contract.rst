.. ===========================================================================
.. b1_bench_contract.rst    Runs B1 and B2, testbench against the contract
.. ===========================================================================

==========================================
B1, B2  Testbench against the contract
==========================================

The first complete RTL was run under the top testbench through sign-off's
bench check. Six of twelve runs passed in B1 and seven in B2 (full, sides,
seq, rate, regs, latency, and reset_core in B2). The failures fell into
two groups.

The OCO runs (workload, oco, cancel, reset_both) reported child orders of
groups that the reference model held as closed, and OCO_CANCELLED
responses for groups that had not released. The bench closed groups whose
legs still rested, or whose losing fire was still queued, and expected
CLOSE to cancel resting legs. That followed an earlier text of the
interface. Writing the OCO lifecycle and the message model showed that a
CLOSE sent before a queued fire reached the link freed the group under
that fire, which then released the group's next use. The interface now
lets a client send CLOSE only after every placement of the group has had
its final outcome, and CLOSE no longer cancels resting legs. The bench's
model and its OCO runs follow the new text.

The bus-reset runs read the ID register in the first hclk cycle after
hresetn rose. The slave takes transfers only from the third rising edge of
hclk, after its two-stage reset synchronizer, so the read returned 0 with
OKAY. The interface now states that edge, and the runs access the slave
from it on.

Run B3 (commit 759b603) took the bench to the current text of the
interface. All twelve runs pass at every level, as the following table
shows, with 2.8 s of simulation in all.

=============  ========  =======
Run            Cycles    Verdict
=============  ========  =======
workload       6,806     PASS
oco            5,125     PASS
full           2,820     PASS
cancel         3,232     PASS
sides          587       PASS
seq            1,314     PASS
rate           3,209     PASS
reset_core     22,514    PASS
reset_bus      3,852     PASS
reset_both     1,830     PASS
regs           2,226     PASS
latency        1,589     PASS
=============  ========  =======

The workload printed 1,000 updates per 1,000 cycles (2,000 in 2,000),
1,000 child orders per 1,000 cycles (450 in 450) and a latency of 15
cycles in every shard. The rate run released 400 OCO child orders in 400
cycles while all 400 losing legs were cancelled in shard 0. Planted faults
were seen to fail: with the OCO suppression removed from the link, the
workload, oco and cancel runs fail ("OCO group 10 released 2 child orders
between two CLOSEs"), and with the ROW_FULL and STORE_FULL priority swapped
in the shard, the full run fails. The other checks added in B3 (NOT_FOUND
fields, reset-edge outputs, writes to read-only registers, saturation
after a SEQ_LO load) were not seen to fail on a bad design.

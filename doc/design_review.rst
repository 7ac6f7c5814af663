.. ===========================================================================
.. design_review.rst    Guiyang-STB design review findings and covers
.. ===========================================================================

==========================================
Guiyang-STB design review
==========================================

1  Scope
========

The architecture plan was reviewed before any design work, against the
requirements and the plan alone, by working concrete cases through it and
recomputing its budgets. That review gave findings DR-01 to DR-12. A second
review of the revised plan gave findings RC-1 to RC-6. Every finding below
has a failing case that was worked through, and every fix is part of the
plan, the Guiyang-STB interface and the Guiyang-STB specification. Later
work that changes the architecture is reviewed the same way and added here.

2  Findings
===========

The findings are listed in the following table. Each cover names the run
that last exercised it (the run records list them) and its result.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Both legs' shard, index and 32-bit sequence need 86 bits or more,
       but a group has one 64-bit fakeram_256x64 word with no write mask.
     - High
     - The group word keeps the state and an 18-bit location per leg. A
       link cancel names row, side, index, group and leg, and the shard
       checks group and leg in the store entry.
     - cancel (passes, run B3), OCO message model (passes)
   * - DR-02
     - A cancel to a leg whose fire is still queued finds nothing, the
       group is freed and reused, and the queued fire then releases it, so
       both legs of the first pair are released.
     - High
     - Every cancel is answered by a cancel-done, and a group is freed only
       after both legs have ended and every cancel sent for it has been
       answered. RC-1 replaced this with an explicit CLOSE. Under CLOSE the
       case stays closed because a client sends CLOSE only after every leg
       of the group has had its final outcome (Guiyang-STB specification,
       section 5.4), and a queued fire has none yet.
     - oco (passes, run B3), OCO message model (passes; a client that
       closes before the final outcome fails it)
   * - DR-03
     - Prints on three instruments of one shard in three cycles each cross
       8 slots, and 24 fires meet a queue of 16.
     - High
     - An index queue with a whole batch reserved for each update in
       flight and the unused part returned at compare, sized by RC-6.
     - full, workload (pass, run B3)
   * - DR-04
     - OCO placements at half a leg per cycle take the single admission
       slot with their arms, and child orders fall to 0.5 per cycle.
     - Medium
     - Control messages take a second admission lane beside the fire lane,
       with a same-group compare between the two.
     - rate, workload (pass, run B3), link admission model (passes)
   * - DR-05
     - With a 32-bit sequence compared modulo 2^32, a trigger placed
       2^31 + 0x20 placements after a resting one is taken as older.
     - Medium
     - A 38-bit sequence compared unsigned, a saturating counter and
       placements rejected with SEQ_SATURATED once it has saturated.
     - seq (passes, run B3)
   * - DR-06
     - With a shard's fire queue full and ord_ready low, an OCO arm has no
       room. Dropping it breaks suppression, and holding the command stalls
       link cancels until the system deadlocks.
     - High
     - Arm and disarm travel on a credited control lane, an OCO placement
       issues only with a control credit, and link cancels have an issue
       slot of their own.
     - oco, full (pass, run B3), OCO message model (passes)
   * - DR-07
     - A core reset during a waiting AHB write returns OKAY for a write that
       never happened, and a registered ready is still 1 on the edge where
       its logic enters reset.
     - Medium
     - rst_n clears only the bridge's core half, and such an access ends
       with ERROR and no effect. Each ready is cleared one stage ahead of
       the logic that it guards.
     - reset_core, reset_bus, reset_both, regs (pass, run B3)
   * - DR-08
     - The west channel had to carry 622 wires against 462, which is 60% of
       770 tracks, and only about 670 tracks remain after rails and straps.
     - High
     - One shared update bus, one shared command bus, and the responses of
       u_shard1, u_shard3 and the link merged east of x 128, about 300
       wires in all.
     - routing of stb_top (runs T1 to T7: the responses are merged east
       of the link, and the top routes with no violation once the link's
       top edge is level with the shards', run T7) and the top's whole
       sign-off run (T8)
   * - DR-09
     - Row SRAM data sampled inside the compare cycle left the SRAM path
       3 ps of slack before OCV, and a 10% derate on typical-only SRAM views
       is below the kit's SS to TT ratio of about 1.4.
     - High
     - The row SRAM output is registered, the loop runs from row register
       to row register, and SRAM delays at SS are stated as estimates.
     - placed timing of stb_shard, base revision (row loop +218.9 ps over
       the reserve, run P2); double-trigger revision not built
   * - DR-10
     - With a skid register on ord at the top and the SRAM output register,
       one crossed trigger in a far shard took 19 cycles.
     - Medium
     - Child orders leave from the link's output register straight to the
       ord ports, transport is one stage each way, and the budget is 15 of
       18 cycles.
     - latency (15 cycles in every shard, run B3)
   * - DR-11
     - Counting macros in utilization, 8% more logic takes the shard to
       51.4% instead of 54%, and the first floorplan left a 68 um gap
       between u_link and u_shard1.
     - Medium
     - Utilization is cell area over the area less macros, the shard is
       about 12,100 um2 and the link about 7,800 um2, and every facing gap
       is 12 um.
     - floorplan check in CI (passes, run P2)
   * - DR-12
     - About 4,000 top flip-flops on the planned 4 chains give 1,000 per
       chain against a limit of about 700.
     - Medium
     - Each level's chain count is set from its first synthesis and frozen
       with the pins.
     - chain-length check in CI (passes, run P2); scan shift simulation of
       every chain of the final netlists, 12, 16 and 73 chains of at most
       654 flops (passes, runs R11, L9 and T8)
   * - RC-1
     - Leg B is cancelled and placed again in the same group, A releases,
       and the new B arms a group that the old rule had freed when both
       legs ended, so it releases too.
     - High
     - A cancelled or rejected leg does not end the group. Only an explicit
       CLOSE frees it, after every cancel sent for it has been answered.
     - oco (passes, run B3), OCO message model (passes)
   * - RC-2
     - Arms for released groups need a cancel to a shard whose cancel
       channel is full, while that shard's cancel-done waits for a
       control-lane credit, so both lanes stop.
     - High
     - Cancel-done has a return lane of its own, the link bounds
       outstanding cancels to 4 per shard and always takes cancel-done, and
       an arm for a released group only marks an owed cancel.
     - OCO message model (passes), oco, rate (pass, run B3)
   * - RC-3
     - A late client cancel removes another client's trigger that has
       reused the store index.
     - High
     - A client cancel names index and handle and removes the trigger only
       if its store entry holds that handle. Otherwise it answers
       NOT_FOUND.
     - cancel (passes, run B3)
   * - RC-4
     - An empty bid side, sent as a price of 0 or all ones, fires every
       sell stop of the instrument.
     - High
     - The market update has a present bit per side, carried to the
       shards, and an absent side fires nothing.
     - sides (passes, run B3)
   * - RC-5
     - Cancels to one shard halve the child-order rate, because a
       single-port row SRAM removes one leg per two cycles and a full cancel
       channel holds releases.
     - Medium
     - One owed-cancel bit per group is set at release and cleared when the
       cancel is sent, so a full channel or a busy bank never holds a fire.
     - rate (passes, run B3), link admission model (passes)
   * - RC-6
     - With 3 x 2 x SLOTS entries reserved in batches, only two updates
       issue in three cycles while fired indices drain.
     - Medium
     - The index queue has 4 x 2 x SLOTS entries.
     - full, workload (pass, run B3)

The names in the last column are testbench runs, selected by name as a
plusarg, the two Murphi models of the OCO protocol, and flow runs.

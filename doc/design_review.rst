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
review of the revised plan gave findings RC-1 to RC-6. A review of the
signed-off base revision gave findings CL-1 to CL-5, and the change that
answers CL-1 and CL-2 was reviewed again before its RTL (OC-1 to OC-10).
The two Murphi models found OC-11 to OC-13 in the same change. The
double-trigger change was reviewed in the specification before its RTL, by
working its rules through the pipeline, the index queue, the commands and
the OCO lifecycle (DT-1 to DT-9), and then by a fresh reviewer given only
the interface, the specification and the change (DT-10 to DT-15). Release
1.0 was reviewed for tapeout by reading its flow scripts, integration
notes and run records (RV-1 to RV-5). Placement tests at the ports of
release 1.1 found ST-1 and ST-2. Every finding below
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
       the reserve, run P2); double-trigger revision, with the armed state
       in the loop, +72.8 ps (buy) and +49.1 ps (sell) over the reserve at
       placement (run D1), and its shard's whole sign-off run (C4)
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

   * - CL-1
     - Legs A and B of a group rest in two shards. A fires and is
       released, and the client sends CLOSE before B's OCO_CANCELLED. The
       link drops the owed cancel and frees the group, B stays live, and
       when B crosses a second child order leaves. A CLOSE that overtakes
       the ARM of a leg placed just before it does the same.
     - High
     - The client rules become advice. The top passes a CLOSE to the link
       only once every earlier placement of each shard is answered, and
       holds a placement into a closing group until GROUP_CLOSED. CLOSE
       cancels every record of the group, and the group is freed only when
       no record is left and every cancel is applied, each after the fire
       of its leg (specification, sections 3.4, 4.3, 5 and 6).
     - oco+close (passes, run B4), OCO message model and link admission
       model (pass, run K2; the old CLOSE fails the message model)
   * - CL-2
     - The test-mode bypass of rst_n was mapped into one OA222 whose
       consensus term still names rst_n, so the crossing stood as scheme
       other on a written reason.
     - Medium
     - The bypass of both resets is a wrapper of kept library cells in the
       shared library, and the rst_n crossing is a checked reset crossing.
     - Crossing check of the routed top, on the rst_n reset crossing
       through the wrapper (passes, run T13); four-state runs of the RTL
       and of the netlists (pass, runs B4 and T13's own checks)
   * - CL-3
     - Run T8 added 5,477 hold-delay cells to a top of 13,008 cells.
     - Medium
     - Hold repair no longer pads ends that meet hold, input ports get
       their hold delay once at the port instead of at every load, the
       tree is balanced on wires estimated from the extraction rules, and
       the final stage times hold on the extraction that sign-off uses.
     - Records T9 (1,272 cells on the base RTL) and t11_top_channel (1,540
       in T14; 709 in T16, of which 38 at the global route, 253 at the
       input ports and 327 ends of scan shift hops at the clock stage,
       with their paths); above the few hundred asked by the ports and the
       scan hops, listed
   * - CL-4
     - Mutants of the cancel scan's reset, the link's response credits and
       the refused AHB access change only cycle counts and survive.
     - Low
     - The interface states the link's response rate and what a refused
       access leaves behind, and the rate and reset_bus runs check them.
       The cancel scan's reset changes no port (record M3).
     - rate, reset_bus (pass, runs M3 and M4); the cancel scan's reset
       still survives (run T13)
   * - CL-5
     - The link is placed at 52.6% against the 50% its outline was fixed
       for.
     - Note
     - The outline stays. The floorplan check reports the placed
       utilization after CL-1.
     - Floorplan check (52.7% placed, run L10)
   * - OC-1
     - With ord_ready at 0, cancel-done answers held behind undecided fires
       overflow the link's queue if the window reopens on arrival.
     - High
     - A cancel counts against the window of 4 until its answer is
       applied.
     - Link admission model (passes, run K2)
   * - OC-2
     - A snapshot compare of the CLOSE hold is lost when later answers run
       the count past it while the CLOSE waits for a table entry.
     - High
     - Down-counters that stop at 0.
     - OCO message model (passes, run K2), oco+close (passes, run B4)
   * - OC-3
     - A not-found answer counted at the index queue, or a fire arriving in
       the cycle of the answer, lets the answer overtake its leg's fire.
     - High
     - A fire counts as decided at its compare, and the link's snapshot
       includes a fire arriving in the same cycle.
     - OCO message model (the variants without either hold fail),
       oco+close (passes, run B4)
   * - OC-4
     - A CLOSE could finish while a replayed ARM of its group waits.
     - Medium
     - The second admission lane issues nothing while an ARM is in
       flight, CLOSE included.
     - Link admission model (passes; the variant without it fails, run K2)
   * - OC-5
     - An OCO placement held at the command head blocks every command
       behind it, which the change had said were not held.
     - Medium
     - The interface states that the head blocks.
     - oco+close (passes, run B4)
   * - OC-6
     - OCO_CANCELLED still meant only that the other leg released.
     - Low
     - The interface lists every reason.
     - Interface, section 5
   * - OC-7
     - The lifetime properties did not allow for a decided child order
       waiting for ord_ready, or for a core reset.
     - Low
     - The interface states both.
     - oco+close (passes, run B4)
   * - OC-8
     - Counter widths were not given, and up to 84 fires can be decided
       and unsent in a shard at SLOTS = 8.
     - Low
     - 8-bit counts in the shard, per-entry down-counts in the link, and
       per-shard counts of at most 10 in the top.
     - oco+close, rate (pass, run B4)
   * - OC-9
     - With test_mode at 1 the synchronizers' outputs and the bypass's
       functional input cannot be tested by scan.
     - Low
     - None. Listed as a weakness.
     - --
   * - OC-10
     - One client's duplicate legs can stall every shard's control lane
       while ord_ready is 0.
     - Low
     - None. Listed as a weakness.
     - --
   * - OC-11
     - A single answer count over all shards lets a quiet shard's later
       answer stand in for a busy shard's earlier one, so the CLOSE
       overtakes that leg's ARM.
     - High
     - Per-shard counts.
     - OCO message model (the global-count variant fails P1, run K2)
   * - OC-12
     - A one-entry replay register loses an ARM that is already in S1 or
       issuing.
     - High
     - At most one ARM in flight.
     - Link admission model (the variant fails, run K2)
   * - OC-13
     - A DISARM can clear the last record of a closing group, which then
       never finishes.
     - Medium
     - The finish rule is applied after CLOSE, DISARM and cancel-done, and
       each waits for GROUP_CLOSED room.
     - Link admission model (passes, run K2)
   * - DT-1
     - Under the base rule a row is written back only after a fire, an
       insertion or a removal. A print that only arms a flagged slot is
       forwarded to a print of the instrument in the next cycle, which fires
       it, but a print four cycles later reads the SRAM row with the slot
       unarmed and arms it again.
     - High
     - A row is written back whenever an armed bit changes (specification,
       section 12.2).
     - double run of the revision's testbench (arm then fire 0 to 8
       cycles apart, prints spread over cycles)
   * - DT-2
     - With the crossed mask kept as the batch mask, a print that arms a
       flagged leg counts a decided fire that never leaves the shard. The
       shard's next not-found cancel answer waits for it for good, and every
       CLOSE of a group with a leg in that shard hangs.
     - High
     - Only fired slots are in the batch mask and in the decided count
       (section 12.2).
     - double run (link cancels after arm-only prints in double_oco); not
       injected on its own
   * - DT-3
     - The base insertion writes a new slot with flag and armed at 0 and
       puts the flag only in the store entry, so a flagged placement rests
       unflagged and fires on the first crossing update, top of book
       included.
     - High
     - A new slot takes its flag from the placement, and insertion, removal
       and compaction move whole slots (section 12.2).
     - double run (arm and fire, all 128 fire patterns of a row)
   * - DT-4
     - ARM and DISARM name both the OCO control messages and the
       double-trigger state. A client cancel of an armed flagged leg could
       be taken to need no DISARM. The link then keeps a stale record, and
       a replacement of the leg takes the spare record and is cancelled as
       a second live leg.
     - Medium
     - Arming sends nothing to the link, and a client cancel of a flagged
       OCO leg sends DISARM as in the base, armed or not (section 12.3).
     - double run (client cancel of an armed flagged leg, then the leg
       placed again)
   * - DT-5
     - The draft let a flagged OCO leg's fire win only if it came
       before the link's cancel reached the shard. A cancel waiting in the
       shard's queue behind a firing print loses to it, and the leg is then
       suppressed at the link instead.
     - Low
     - The race is decided at the compare (section 12.3).
     - double run (a firing print racing the other leg's release)
   * - DT-6
     - The Guiyang-STB interface, sections 3 and 4, still gives the base
       firing rule for every trigger and calls the flag ignored, so a
       testbench written from it expects a flagged trigger to fire on the
       first crossing update.
     - Medium
     - The interface gives the flagged rules of the revision (sections 3
       and 4), and the revision's testbench was written from them.
     - Interface, sections 3 and 4
   * - DT-7
     - The specification gave the store entry's flag as 0 in the base
       revision, but the base shard writes the command's flag there. No
       port shows the bit.
     - Low
     - The specification gives the flag as placed (section 2.2).
     - --
   * - DT-8
     - A stream of prints of one instrument that arms and disarms a flagged
       slot at every print costs a write-back per print and holds that
       shard to one update in two cycles.
     - Low
     - None. Listed as a weakness (section 12.5). Spread over the shards,
       the three free cycles in four absorb the write-backs.
     - --
   * - DT-9
     - The draft said that the armed state reaches no port, but a
       scan shift reads the row registers.
     - Note
     - No functional port or register shows the armed state (section
       12.3).
     - --

   * - DT-10
     - The batch was described as both rows as read with a fire mask, while
       the queue reserves 2 x SLOTS entries an update and gives back what
       did not fire: five prints in a row that fire one slot each overfill
       the queue and lose fires.
     - High
     - Only the fired indices are written, packed buy row first and lowest
       slot first, so the give-back is exact and unmasked positions cost
       no cycle (specification, section 12.2).
     - double run (back-to-back prints across the shards); not injected
       on its own
   * - DT-11
     - The interface gives no flagged rule and the ID register does not
       change, so a client cannot tell which behaviour a part has.
     - Medium
     - The interface states the flagged rules for the revision. The ID
       register's revision field tells the revisions apart (RV-3).
     - Interface, sections 3, 4 and 8
   * - DT-12
     - Under a CLOSE of a group that has not released, a flagged leg that
       fires before its cancel gives the group's child order, not an
       OCO_CANCELLED as "in the same way" suggested.
     - Low
     - Stated in section 12.3.
     - double run (CLOSE racing the firing print of a flagged leg)
   * - DT-13
     - The latency figure's update only arms a flagged trigger.
     - Low
     - The figure is taken on the firing print.
     - latency (base run)
   * - DT-14
     - The revision's area row used the plan's first outline.
     - Low
     - Recomputed for the final outline: about 52%.
     - Floorplan check of the revision (run C4: the revised shard fills
       55.3% at placement, above the recomputed 52%, since its logic grew
       23.5% where 8% was estimated; the check passes)
   * - DT-15
     - A print in the next cycle fires the armed slot only if it crosses.
     - Low
     - Reworded in section 12.2.
     - double run (a disarm-only print followed by a crossing print)
   * - RV-1
     - No level holds a spare gate or flop, so a fault found after the
       masks are made can be mended only by a full respin.
     - High
     - Clusters of 15 spare cells at every level of both revisions, with
       every register within 25 um of one (specification, section 9.5).
       The hand-off lists them by name, cell and place.
     - Floorplan check of both revisions, which judges each cluster's mix,
       the reach and the share (run E3: 0.68% to 2.04% of the cells,
       farthest register 24.2 um)
   * - RV-2
     - The rows are filled with filler only, so a block of 210 mW at
       850 MHz has no on-die decoupling but the cells' own.
     - Medium
     - Decap before detailed routing, beside the clock tree, in each
       level's busiest region and in half of the other gaps (section 9.5).
     - Routing, DRC and LVS checks of every level with the decap in (run
       E3: 38.6% to 50.9% of the free row area)
   * - RV-3
     - The ID register reads 0x5354_4201 in both revisions, so software
       cannot see whether the double-trigger option is present.
     - Medium
     - A revision field in ID bits 7:0 (0x01 base, 0x02 revision), driven
       by a kept tie pair per bit and set in metal by the revision's top
       ECO (section 12.6).
     - ID reads of both benches, and the rtl and equiv checks of the
       revision's top on its ECO netlist
   * - RV-4
     - A client CANCEL of an armed flagged trigger that meets the print
       firing it was untested, and the specification called the order
       free.
     - Medium
     - The shard applies the two in issue order, and the one that waits
       for its turn leaves a cycle later (section 12.4). The reference
       model checks that order.
     - double run of the revision (cancel one cycle before, in the cycle
       of and one cycle after the print, plain and OCO, eight cases; all
       pass)
   * - RV-5
     - The reference model allowed three child orders between a
       GROUP_CLOSED and its lifetime's own, a bound that no document gave,
       while the link holds four decided child orders.
     - Low
     - The bound is four, from the link's admission limit (section 5.4),
       and the model checks it.
     - close run, case 14 (reaches four of four; passes)
   * - ST-1
     - With entry 511 the only free one, a placement one to three cycles
       behind a placement refused for a full row found no candidate and an
       empty free map while the refused placement's entry was on its way
       back, issued without an entry and was refused STORE_FULL.
     - Medium
     - A placement waits at issue while such an entry may be on its way
       back (section 3.4), in the base and in the revision's patch.
     - full run, case full_row_then_last_entry (spacings 1 to 4, both
       revisions; fails at 1 to 3 before the change, passes after)
   * - ST-2
     - At a full store, a placement one or two cycles behind a CANCEL
       that removes a trigger of its shard found no candidate and an empty
       free map while the removed trigger's entry was on its way back,
       issued without an entry and was refused STORE_FULL.
     - Medium
     - A client or link cancel in the read or compare stage also counts
       as an entry on its way back, so the placement waits at issue
       (section 3.4), in the base and in the revision's patch.
     - full run, case cancel_then_last_entry (spacings 1 to 4, both
       revisions; fails at 1 and 2 before the change, passes after)

The names in the last column are testbench runs, selected by name as a
plusarg, the two Murphi models of the OCO protocol, and flow runs.

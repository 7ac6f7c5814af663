.. ===========================================================================
.. spec.rst    Guiyang-STB specification and floorplan
.. ===========================================================================

==========================================
Guiyang-STB specification
==========================================

1  Design
=========

Guiyang-STB is the synthetic stop and one-cancels-other (OCO) trigger book of
the broker order gateway, and the chip's only trigger book. It holds client
stop, stop-limit and OCO triggers for the chip's 256 hot instruments,
compares them with every top-of-book and last-trade update, and releases one
child order for each trigger that the market crosses. It is built in ASAP7
for an 850 MHz core clock. This document describes the base revision. The
double-trigger option is delivered as a second revision of the frozen base
and is described in section 12.

The design has three levels, listed in the following table. Level names,
instance names and macros are fixed. Cell counts are estimates until the
first synthesis.

============  ======================  =========  ==========================
Level         Instances               Cells      SRAMs
============  ======================  =========  ==========================
stb_shard     u_shard0 to u_shard3    22,000     2 fakeram7_64x256 (rows),
                                      each       2 fakeram_256x128 (store)
stb_link      u_link                  18,000     4 fakeram_256x64 (groups)
stb_top       top                     9,000 own  none directly
============  ======================  =========  ==========================

Each shard owns 64 instruments. Instrument ``i`` belongs to shard ``i[7:6]``
and uses row ``i[5:0]`` there. For every instrument a shard holds a buy row
and a sell row of SLOTS price-sorted slots, and each slot points at an entry
of the shard's 512-entry trigger store. On each update the shard compares
both rows of the instrument with the update's reference prices, fires every
crossed slot, compacts the rows, and sends the fires to the link in
placement-sequence order. The link admits fires from the four shards oldest
first, suppresses the losing leg of each OCO group, has the losing leg
removed from its shard, and formats the child orders. The top routes
updates and commands, stamps placement sequences, merges responses and holds
the registers.

SLOTS, the number of slots per row and side, could be 6 to 8 with 8
planned. Trial synthesis set it to 7, the value whose shard comes nearest
the 22,000-cell estimate (section 10.2). Every SRAM keeps its size whatever
SLOTS is. One update can fire at most SLOTS triggers on each side.

The ports, field layouts, responses and registers are specified in the
Guiyang-STB interface and are not repeated here.

2  Data formats
===============

2.1  Row slot
-------------

A row is one 256-bit word of a row SRAM, addressed by the row number. The
buy SRAM holds buy rows and the sell SRAM sell rows. Slot ``k`` occupies row
bits ``[32k+31:32k]``. Valid slots are packed from slot 0, buy rows in
ascending and sell rows in descending stop price. A placement is inserted
behind any slot of equal stop price. Invalid slots and the bits above
``32 x SLOTS`` are 0. The slot fields are given in the following table.

==========  ===========  =================================================
Bits        Name         Description
==========  ===========  =================================================
[31]        valid        Slot holds a trigger
[30]        flag         Double-trigger flag (0 in the base revision)
[29]        armed        Double-trigger armed (0 in the base revision)
[28:20]     index        Store index
[19:0]      stop         Stop price
==========  ===========  =================================================

2.2  Store entry
----------------

The store holds one 128-bit entry per trigger in two fakeram_256x128 banks,
selected by index bit 8. An entry is allocated at placement from a 512-bit
free map, the lowest free index as the map stood a cycle earlier, and freed
when its fire leaves the shard or its slot is removed.
The entry fields are given in the following table.

==========  ===========  =================================================
Bits        Name         Description
==========  ===========  =================================================
[19:0]      limit        Limit price (stop-limit only)
[43:20]     qty          Quantity
[67:44]     handle       Client handle
[77:68]     group        OCO group
[78]        oco          OCO enable
[79]        leg          OCO leg
[117:80]    seq          Placement sequence
[118]       side         0 buy, 1 sell
[119]       type         0 stop, 1 stop-limit
[125:120]   row          Row (local instrument)
[126]       flag         Double-trigger flag, as placed
[127]       --           Unused, 0
==========  ===========  =================================================

2.3  Group word
---------------

The link keeps one 64-bit word for each of the 1,024 OCO groups in four
fakeram_256x64 banks, selected by group bits 1:0 and addressed by group bits
9:2. A record stands for a leg that the link believes may still rest: its
ARM has been admitted, and neither a DISARM nor a cancel of the link has
removed the record since. The released state is not in the word but in a
register array (section 4.2). The word's fields are given in the following
table.

==========  ===========  =================================================
Bits        Name         Description
==========  ===========  =================================================
[0]         closing      A CLOSE has been admitted and not yet finished
[3:1]       pending      Cancels sent and not yet applied, 0 to 7
[23:4]      record0      Record of leg 0
[43:24]     record1      Record of leg 1
[63:44]     spare        Record of a second live leg of either number
==========  ===========  =================================================

A record is 20 bits, as listed below.

==========  ===========  =================================================
Bits        Name         Description
==========  ===========  =================================================
[0]         valid        The record holds a leg
[1]         leg          Leg number (spare record only, 0 in the others)
[3:2]       shard        Shard number
[9:4]       row          Row
[10]        side         Side
[19:11]     index        Store index
==========  ===========  =================================================

3  Shard
========

3.1  Pipeline
-------------

A shard processes one operation per cycle in a single pipeline. An
operation is an update, a placement, a client cancel or a cancel from the
link. Link cancels have an issue slot of their own and never wait behind a
held command. Every operation reads both rows of its instrument from the
buy and sell SRAMs in parallel, and an operation that changes a row writes
it back. The row SRAMs have one port, so a write-back takes the read slot of
its cycle. This is the only stall on updates while the fire path has room.

The pipeline stages of an update are listed in the following table, with
their cycles in the latency budget of section 10.1.

=========================================  ======  =======================
Stage                                      Cycles  Register at its end
=========================================  ======  =======================
Input register                             1       update or command
Row read                                   2       SRAM output register
Compare, fire mask, compaction             1       row register
Index queue and store read                 3       store output register
Ordering by sequence                       1       fire output register
=========================================  ======  =======================

The row SRAM output is registered before the compare, because the SRAM views
are typical only and their delay at SS is an estimate. Compare, fire mask,
compaction and the forwarding of the new row to the next operation on the
same instrument close in one cycle, from the row register back to itself.
Forwarding also covers rows that are waiting for write-back, so that no
operation reads a stale row.

3.2  Compare and fire
---------------------

The top turns each market update into a buy reference and a sell reference,
each with a present bit (Guiyang-STB interface, section 10). A buy slot
fires when the buy reference is present and at or above its stop price. A
sell slot fires when the sell reference is present and at or below its stop
price. A side whose reference is absent fires nothing, so a withdrawn bid
can never fire the sell stops. Because rows are sorted, the crossed slots
form a prefix of each row, and compaction shifts the row down by their
count. A placement never fires on its own. The next update of its instrument
does. Flagged triggers of the double-trigger revision follow section 12.1
instead, and in a row that holds them the fired slots need not form a
prefix.

3.3  Index queue
----------------

Fired slots give store indices, which wait in an index queue of
``4 x 2 x SLOTS`` entries (56 at SLOTS = 7) ahead of the store read. An
update issues only while a whole batch of ``2 x SLOTS`` entries is free
beyond the room reserved by updates already in flight, and it gives back at
compare what it did not fire. Three updates can be between issue and compare
at once, and the indices of an earlier batch drain at one per cycle. With
three batches, an update could then issue in only two cycles of three. The
fourth batch lets an update issue every cycle while a batch drains.

The store is read for each index, the fires of one update are ordered by
placement sequence, and they leave on the fire lane one per cycle.

3.4  Commands
-------------

A placement is inserted into the row of its side and takes a free store
entry. A full row is rejected with ROW_FULL and a full store with
STORE_FULL. A placement takes its entry at issue. One refused for a full
row gives it back from the compare stage, as does a client or link cancel
that removes a trigger, so the entry reaches the free map and the
allocation candidate about four cycles after that command issued. While
such an entry may be on its way back (a placement holding an entry, or a
client or link cancel, in the read or compare stage, or a release in
flight), a placement that finds no candidate and an empty free map waits
at issue, so it is refused STORE_FULL only when all 512 entries are in
use. A client cancel names the instrument, side, store index and
client handle. It removes the trigger only if a valid slot of that row and
side holds that index and the store entry holds that handle. Otherwise it
answers NOT_FOUND, so a late cancel never removes another client's trigger
that has reused the index.

A link cancel names row, side, index, group and leg. It removes the trigger
only if a valid slot of that row and side holds that index and the store
entry holds that group and leg with oco = 1. A removal frees the store
entry, compacts the row and sends OCO_CANCELLED on the response lane.

The answer to a link cancel waits in a four-entry cancel-done queue until
every fire that the shard decided at a compare before the cancel's own
compare has left the fire port. The shard counts fires decided at the
compare stage and fires sent, and each queue entry holds the decided count
of its cancel. Answers leave in the order of the cancels, so a not-found
answer never overtakes the fire of the leg that it names.

3.5  Lanes to the link
----------------------

Each shard has four lanes to the link, listed in the following table. Their
formats are given in the Guiyang-STB interface, section 10.

============  ==========  ==========  =====================================
Lane          Direction   Flow        Messages
============  ==========  ==========  =====================================
fire          to link     credit, 8   Fires, one per cycle
control       to link     credit, 8   ARM, DISARM
cancel        from link   bounded, 4  Link cancels
cancel-done   to link     none        Answer to each cancel, in order
============  ==========  ==========  =====================================

An OCO placement issues only while the shard holds a control-lane credit
and can send a response at once. Its ARM and its ACCEPTED then leave the
shard in the cycle in which it completes. Section 5.4 gives the reasons.

The cancel-done lane has no flow control. The link bounds the cancels that
it has sent to one shard and not yet seen answered to 4, which is the depth
of the shard's cancel queue, and it takes every cancel-done in the cycle it
arrives.

4  Link
=======

4.1  Admission
--------------

The link merges the four fire lanes and admits the oldest head first, the
one with the lowest placement sequence among the heads present. It releases
at most one child order per cycle and sustains one per cycle with ord_ready
at 1, whatever the control traffic. Control messages and CLOSE commands take
a second admission lane beside the fire lane. A same-group compare between
the two lanes, with bypass, keeps the effects of one group in admission
order, so a suppression is atomic.

Child orders leave from the link's output register, which drives the
``ord_*`` ports of the top directly. The child-order format is given in the
Guiyang-STB interface, section 6.

4.2  Group state
----------------

Two register arrays of 1,024 bits keep the group state that the fire lane
needs, so that the fire lane never waits for an SRAM bank:

* the released flag, set when a fire releases the group;
* the owed-cancel bit, set when the group has a record whose cancel is
  wanted and not yet sent.

A fire reads and writes only these two arrays. A record's cancel is wanted
when the group is released or closing, and the spare record's cancel is
always wanted.

4.3  Cancels
------------

A cancel engine takes groups whose owed-cancel bit is set. It reads the
group word when that bank is free and sends a cancel for each wanted record
whose shard has fewer than 4 cancels outstanding, at most one to each shard
in a visit (record 0, record 1, then the spare), while pending is below 7.
It clears each record that it cancels and adds the cancel to pending. The
owed bit is cleared when no wanted record is left. A full cancel channel or
a busy bank therefore delays only the cancel, never a fire. The engine's
scan copies one block of 32 owed bits a cycle and offers its groups one at
a time, so at an idle block it reaches a newly owed group within 32 cycles,
and the resting other leg of a released group gets its OCO_CANCELLED
within 48 cycles of the releasing child order, or 80 when both legs are on
one shard (Guiyang-STB interface, section 7).

A cancel counts as outstanding from its sending until its answer is
applied, so each shard's cancel-done queue of 4 takes every answer without
flow control. An answer is applied only after every fire of its shard's
lane that reached the link in the same cycle or earlier has passed the
release decision. The link counts, per lane, the fires that arrived and
the fires that were decided, and each cancel-done queue entry holds the
arrival count of its cycle. The entry waits while that count lies between
the lane's decided and arrived counts, since later fires can be decided
while it waits for the bank. Applying an answer subtracts one from the
group's pending count, whether the cancel removed its leg or found nothing.
With the shard's rule of section 3.4, the fire of a cancelled leg, if it
fired, has been decided when its cancel is applied.

5  OCO group lifecycle
======================

5.1  Messages
-------------

An OCO group holds two legs, 0 and 1, which are placed as ordinary
triggers with oco = 1. The messages that act on a group are listed in the
following table.

================  ==========================  ===============================
Message           Path                        Meaning
================  ==========================  ===============================
ARM               shard to link, control      An OCO leg rests in its row
DISARM            shard to link, control      A client CANCEL removed an OCO
                                              leg
fire              shard to link, fire         An OCO leg crossed
cancel            link to shard, cancel       Remove a leg at this location
cancel-done       shard to link, cancel-done  The cancel removed the leg, or
                                              found nothing
OCO_CANCELLED     shard or link to client     A leg was removed by a link
                                              cancel (shard) or its fire was
                                              suppressed (link)
CLOSE             client to link              End the group
GROUP_CLOSED      link to client              The group is free
================  ==========================  ===============================

5.2  States
-----------

A group is in one of three states. It is FREE after reset and after CLOSE
has finished. It is ARMED once an ARM has been admitted and no fire has
released it. It is RELEASED once a fire has been admitted, whether or not
its ARM has arrived. RELEASED is read from the released flag, and the word
keeps the rest: the closing bit, the pending count and three records. A
lifetime of a group runs from one FREE state to the next, and a leg belongs
to the lifetime in which its ARM is admitted.

A cancelled or rejected leg does not end the group, and neither does a
fired or suppressed one. Only CLOSE frees a group, and only once no record
is valid and no cancel sent for the group is unapplied. Every leg of the
lifetime is then known to be gone, and its fire, if any, has been decided,
so the legs of a lifetime release at most one child order between them for
any order and timing of client commands.

5.3  Transitions
----------------

The transitions are listed in the following table, where ``x`` is the leg
that the message names. Records are matched on leg, shard, row, side and
index.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - State
     - Message
     - Action
   * - any
     - ARM x
     - Record the leg in record x if that is free, else in the spare
       record if that is free. Otherwise the ARM waits in a one-entry replay
       register and is issued again, taking turns with owed visits. The
       second admission lane issues nothing while an ARM is in S1, in S2 or
       in the replay register, so at most one ARM is in flight, the
       register never overflows and no CLOSE or DISARM overtakes a
       replayed ARM. The lane therefore admits at most one ARM every three
       cycles. Set the owed bit if the record's cancel is wanted
       (RELEASED, closing, or the spare record). The first ARM of a FREE
       group makes it ARMED.
   * - FREE or ARMED
     - fire x
     - Child order. Set the released flag and the owed bit. A closing
       group that has not released is released as well.
   * - RELEASED
     - fire x
     - Suppress the fire and send OCO_CANCELLED for x.
   * - any
     - DISARM x
     - Clear one record whose leg and location equal the DISARM's,
       record x ahead of the spare record. A fired leg and a replacement
       that took its index can both match, and clearing one is safe
       because the other's cancel is applied only after its fire.
   * - any
     - owed visit
     - Cancel wanted records as section 4.3 gives, clearing each and
       adding one to pending. Leave the owed bit set while a wanted record
       remains.
   * - any
     - cancel-done
     - Subtract one from pending, once the lane's earlier fires are
       decided (section 4.3).
   * - FREE
     - CLOSE
     - GROUP_CLOSED at once.
   * - ARMED or RELEASED
     - CLOSE
     - Set closing and the owed bit, so every record is cancelled.
   * - closing
     - no valid record and pending 0
     - Clear the word and the released flag, send GROUP_CLOSED. The group
       is FREE. The rule is applied after every operation, so a CLOSE, a
       cancel-done or a DISARM can finish the group, and each of them
       issues only with room for a GROUP_CLOSED.

A release cancels every record, the winner's own included. The cancel of
the winner's record is answered not found, unless a replacement of the
winning leg already rests at the same index, in which case that
replacement is removed with OCO_CANCELLED, as it would be in any case once
its ARM met the released group. A DISARM clears a record only if the
location matches, so a late DISARM never clears the record of a later
placement.

The link admits a CLOSE only after every control message that was in its
four control queues when the CLOSE arrived, and never while the replay
register holds an ARM. A CLOSE for a group that is already closing waits
until the group is FREE, and then finishes at once. At most four CLOSEs
wait at once.

5.4  Ordering rules
-------------------

The lifecycle depends on four ordering rules between lanes that have no
common queue. None of them depends on the client.

1. Every leg placed before a CLOSE has its ARM admitted before the CLOSE.
   The top passes a CLOSE to the link only once every placement it sent to
   a shard before the CLOSE has been answered (section 6). A shard sends an
   OCO leg's ARM in the cycle of its ACCEPTED, and both cross one top
   stage, so the ARM is then in the link's control queue or one stage
   behind it, and the link admits the CLOSE only after it.
2. No leg enters a closing group from a placement after its CLOSE. The top
   holds an OCO placement to a group whose CLOSE is not yet answered at
   its command head until GROUP_CLOSED (section 6). Without this rule, such
   a leg could fire before its ARM is admitted and count in the closing
   lifetime, and then take part in the next one.
3. A cancel's answer is applied after the fire of its leg, if any, has been
   decided (sections 3.4 and 4.3). Without this rule, a not-found answer
   could free the group ahead of a queued fire, which would then release
   the next lifetime.
4. The ACCEPTED of a leg leaves the block before its OCO_CANCELLED. The
   ACCEPTED reaches the top's response merge within two cycles of the
   placement, while a suppressed fire of the leg cannot reach the east
   merge in fewer than eight, and a link cancel is sent only after the ARM
   is admitted. Each merge sends responses in order of arrival (section 6).

A child order that the link has decided can still wait for ``ord_ready``
when its lifetime's GROUP_CLOSED leaves. The link holds at most four
decided child orders, in its output register and three skid entries, and
admits a fire only while these and the fires in its admission and release
registers number fewer than four. A lifetime's child order therefore
leaves at most four child orders after its GROUP_CLOSED, itself included,
and the testbench checks that bound.

A client that follows the advice of the Guiyang-STB interface, section 7,
sees the clean outcomes. Other clients get safe outcomes: a second live
leg of one number, and a leg placed while its group closes, are cancelled
with OCO_CANCELLED. Such a client can fill the replay register, and with
the cancel window full and ``ord_ready`` at 0 that stalls the control lanes
of every shard until ``ord_ready`` returns.

6  Top
======

The top holds the update ingress, the command router, the response merge,
the register block with its bridge to the AHB clock, the reset
synchronizers, and the pipeline stages that carry every bus between
partitions. The ingress has a skid buffer on the market-update port and one
queue per shard, fed on credits. It forms each shard's update from the
market update, with a reference price and a present bit per side.

The router stamps the sequence on each placement and routes placements and
cancels by instrument and CLOSE to the link.

The router counts, for each shard, the placements sent to it and not yet
answered. An answer is an ACCEPTED, or a REJECTED for a full row or store,
of an instrument of that shard, seen where responses leave the block,
beside the router. A CLOSE waits in a CLOSE register with four
down-counters, loaded with those counts when it enters. Each drops with its
own shard's answers and stops at 0, and the CLOSE goes to the link once all
four are 0. A single count over all shards would not serve, because a later
placement answered by a quiet shard would stand in for an earlier one still
queued at a busy shard. Answers are read at the block's output rather than
at the partitions' ports, which only makes the wait longer, so that the
router stays beside its command pins. Commands behind the CLOSE keep going
to the shards, and a second CLOSE waits at the command head while the
register is full.

The router keeps the groups of up to sixteen CLOSEs whose GROUP_CLOSED has
not yet left the block, and a CLOSE goes to the link only with a free
entry. Sixteen entries cover the round trip, so that back-to-back CLOSEs
are limited by the link's response rate. An OCO placement to a group in
that table or in the CLOSE register waits at the command head until no
entry names the group, each GROUP_CLOSED leaving the block clearing one
entry of its group. The group is compared from the registered head, so
every OCO placement spends at least one cycle at the head. Back-to-back OCO
placements leave at one in two cycles while the link's control queues have
room, and at one in three, the link's ARM rate (section 5.3), once they are
full. Other commands leave at one a cycle.

The sequence counter is 38 bits
and starts at 0 after a core reset. It saturates at ``2^38 - 1``, so at most
``2^38 - 1`` placements are stamped per core reset. Once it has saturated,
placements are rejected with SEQ_SATURATED until the next core reset, and a
write of SEQ_LO does not end that state. At one placement per cycle the
limit is reached after 323 s, and at 10^6 placements a second after about
76 hours. A command that the top rejects itself (SEQ_SATURATED or
BAD_COMMAND) is answered by the top at once, so it can overtake earlier
responses of its instrument.

The responses are merged in two steps, as the plan places them. The east
merge takes the responses of u_shard1, u_shard3 and the link, each through
a four-deep queue on credits, in order of arrival, and sends one stream
west on eight credits, which cover its round trip of five cycles. The west
merge takes that stream, the responses of u_shard0 and u_shard2 and the
top's own rejects, in order of arrival, and round-robin among responses
that arrive in the same cycle. A response from u_shard0 reaches rsp_valid
three cycles after its partition sends it, and one from u_shard1 six.
The order between responses to different instruments is therefore free,
as the interface states, and rule 2 of section 5.4 holds.

The registers are given in the Guiyang-STB interface, section 8. Their
counters count transfers at the top's ports.

The bridge between hclk and clk uses a four-phase request and acknowledge,
and its data is held stable for the whole request. The bus half starts a
request only for a core register, only while its synchronized view of the
core says that the core is out of reset and sweep, and only after the
acknowledge of the previous request has fallen. A waiting access whose view
of the core drops ends with ERROR. The core half acts on a rising edge of
its synchronized request and starts after a reset as if the request were
already high, so a request left over from before a core reset is never
executed.

7  Clocks and modes
===================

The clocks and their margins are listed in the following table. Partitions
have only clk.

==========  =====  =========  ========  ===================  ===============
Clock       Mode   Period     Domain    Setup uncertainty    Hold
==========  =====  =========  ========  ===================  ===============
clk         func   1,176 ps   core      35.3 ps (3%)         8 ps
hclk        func   2,500 ps   AHB bus   75 ps (3%)           8 ps
clk, hclk   shift  10,000 ps  scan      300 ps (3%)          8 ps
==========  =====  =========  ========  ===================  ===============

clk and hclk are asynchronous. Crossings between them are bounded by a
maximum delay without clock latency and have no hold check. They are never
declared as clock groups. The crossings are the bridge's request and
acknowledge, the core status seen by the bus half, the bridge's address,
data and read data, which the handshake holds stable, and the two reset
inputs.

Setup is met at SS, 0.63 V and 100 C, with 5% on-chip variation. Hold is
checked at SS and at FF. The SRAM views are typical only. They carry a 10%
derate at sign-off, but the kit's SS to TT ratio for logic is about 1.4, so
SRAM delays at SS are estimates and every SRAM output is registered. At
placement, the base revision's row loop (row register to row register)
keeps at least 150 ps of setup slack for the double-trigger logic.

The external delays are given in the following table and apply in the func
mode.

=======================  ========  ==========
Interface                Clock     Delay
=======================  ========  ==========
Market updates           clk       470 ps
Commands, responses      clk       590 ps
Child orders             clk       530 ps
AHB-Lite                 hclk      1,250 ps
=======================  ========  ==========

The two modes are func and shift. In shift, clk and hclk run at 10,000 ps
with scan_en and test_mode at 1. Full scan uses ASAP7 SDFH flip-flops,
which have no asynchronous reset, so every flip-flop has a synchronous reset
or none. Clock gates are ICG cells with their test
enable tied to scan_en. Clock gates, synchronizers and SRAMs are
instantiated only through wrapper modules.

8  Resets
=========

8.1  Each reset alone
---------------------

Each reset acts on its own domain only, through a two-stage synchronizer in
that domain. The effects are listed in the following table.

========  ================================  =================================
Reset     Clears                            Keeps
========  ================================  =================================
rst_n     Shards, link, the top's core      The AHB bus half. ID stays
          logic, the bridge's core half,    readable. Core-register accesses
          CTRL, the sequence counter and    end with ERROR until the sweep
          the counters. Triggers, groups    is done.
          and queued child orders are
          lost.
hresetn   The bridge's bus half.            Every core state, triggers,
                                            groups and registers. An access
                                            in progress takes full effect or
                                            none.
========  ================================  =================================

md_ready and cmd_ready are cleared by the third rising edge of clk after
rst_n falls, so a transfer can still take place on that edge. The rest of
the core enters reset at the fourth edge, after which ord_valid and
rsp_valid are 0, and no transfer takes place until the readies rise after
the sweep. With test_mode at 1 these are the first and the second edge
after the pin. Each ready output is cleared one stage ahead of the logic
that it guards, so no port accepts a transfer on the edge where that logic
enters reset. A bus access to
a core register that is waiting when the core enters reset, or that starts
while the core is in reset or sweep, ends with a two-cycle ERROR and has no
effect. After hresetn rises the slave starts with hreadyout at 1. With both
resets asserted, both halves are cleared.

8.2  Minimum length
-------------------

rst_n must be held for at least 8 cycles of clk, and hresetn for at least
8 cycles of hclk and at least 3 clk cycles plus 3 hclk cycles. The
following table derives the figure for rst_n.

===================================================  ========
Step                                                 Cycles
===================================================  ========
Two-stage synchronizer                               2
Top's stage and the partition's input register       2
Ready-clearing stage ahead of the logic              1
Margin                                               3
Minimum length                                       8
===================================================  ========

With this length every flip-flop of the core domain is in reset at the same
time for at least three cycles. A partition's sweep-done flag from before
the reset has also fallen back at the top before the top's own logic leaves
reset, so the top never raises a ready on a stale flag.

For hresetn, 8 cycles of hclk are 20 ns, and the bridge's handshake sets
the second bound. A request that the core half sampled just before it fell
is served two clk cycles later, and its acknowledge then rises and falls:
three clk cycles in all, and the hclk synchronizer's cycles for the fall to
reach the bus half. With hresetn held for 3 clk cycles plus 3 hclk cycles
(127.5 ns with clk at 40 ns), a request cut by the reset has been served or
dropped, and its acknowledge has fallen, before the bus half leaves reset,
so the bus half starts clean.

8.3  Sweep
----------

After rst_n rises, each shard clears its 64 rows in both row SRAMs, one row
per cycle, in 64 cycles. The link clears its 1,024 group words, one address
in all four banks per cycle, in 256 cycles. The free map, the released flags
and the owed-cancel bits are registers and clear in the reset itself. Each
partition raises sts_ready when its sweep is done. md_ready and cmd_ready
rise when every partition reports done, at most 300 cycles after rst_n
rises (about 5 cycles of reset chain, 256 of sweep and 3 to return the flag
and set the ready).

9  Floorplan
============

9.1  Partition sizes
--------------------

Utilization is standard-cell area over the partition's area less its
macros. The SRAM areas are 1,556 um2 for fakeram7_64x256 (33.25 x 46.8 um),
1,404 um2 for fakeram_256x128 (16.72 x 84.0 um) and 702 um2 for
fakeram_256x64 (16.72 x 42.0 um). Partitions are sized for 50% utilization
from the estimated cell area, as derived in the following table.

==========================  ==========  ==========  ============  ===========
Partition                   SRAM area   Cell area   Outline       Utilization
==========================  ==========  ==========  ============  ===========
stb_shard                   5,921 um2   3,050 um2   110 x 110 um  49.4%
stb_link                    2,809 um2   2,500 um2   110 x 71 um   50.0%
stb_shard, double-trigger   5,921 um2   4,525 um2   120.96 um sq  52%
==========================  ==========  ==========  ============  ===========

A shard of 12,100 um2 leaves 6,179 um2 for its cells, and the link of
7,810 um2 leaves 5,001 um2. The double-trigger revision adds about 8% of
logic, mostly in the shards. In the final outline of 120.96 um square the
shard's 4,190 um2 of cells at 48.1% grow to about 4,525 um2, or about 52%,
and the shard's utilization is reported again when the revision is placed.

The first synthesis came out larger than the estimates, so the outlines
were drawn from the synthesized cell area with the scan flops swapped in,
as the following table shows. Both sides sit on the 0.432 um site grid and
the 2.16 um grid of rows and M4 tracks. The outlines become final at RTL
freeze.

==========  ==========  =================  ===============  ==================
Partition   SRAM area   Cells, synthesis   Outline          Utilization placed
==========  ==========  =================  ===============  ==================
stb_shard   5,921 um2   21,135             120.96 x 120.96  48.1%
stb_link    2,809 um2   27,879             120.96 x 112.32  52.5%
==========  ==========  =================  ===============  ==================

9.2  Top outline
----------------

The top is an L with a notch of a third of its width and height at the
northeast corner, where the market-data decoder sits. The plan drew it at
366 x 246 um around 110 um partitions. Around the synthesized partitions it
is 398.304 x 265.680 um with the notch from (265.536, 177.120), as the
following table gives in um from the lower-left corner.

================  ===========  ==============================================
Object            Orientation  Lower-left corner
================  ===========  ==============================================
u_shard2          R0           (6.048, 6.480)
u_link            R0           (138.672, 15.120)
u_shard3          MY           (271.320, 6.480)
u_shard0          MX           (6.048, 139.320)
u_shard1          MX           (138.672, 139.320)
================  ===========  ==============================================

Mirrored partitions are placed on the tracks, which moves u_shard3 by
0.024 um from the drawn grid. The channels are 11.664 um between columns
and 11.88 um between rows, and the die edge keeps 5.4 to 6.48 um. The row
channel was 10.8 um until the OCO closure RTL, whose wires through the
junction west of u_link did not route in it (runs T10d and T10f). Raised by
1.08 um, which keeps rows and the upper shards' pins on the top's tracks,
it routed with no violation (run T11a). The link, lower than a shard, stands with its top edge level with
the shards' (y 127.44), so that one channel runs straight from the west edge
to the ingress region between u_shard3 and the notch, and a region of
8.64 um under the link holds the top's logic by the child-order pins.
u_shard1 is mirrored like u_shard0, as the plan draws it, so that its lanes
leave its east edge at y 149 to 169, below the notch, and its commands,
responses and updates face the channel. Unmirrored, its lanes ran down the
5.9 um strip beside the notch, which overflowed (runs T4 and T5). The top's
utilization over the L less the partitions is given in section 10.2.

9.3  Pins and routing
---------------------

Shard ports sit on two edges in R0. The north edge carries, west to east,
commands, responses, clock and scan, and updates. The fire, control, cancel
and cancel-done lanes sit at the north end of the east edge. The link takes
the lanes of u_shard0 and u_shard2 on its west edge and those of u_shard1
and u_shard3 on its east edge, commands and responses at the west end of
its north edge, and drives ``ord_*`` from its south edge. The plan put
u_shard1's lanes on the link's north edge. They moved to the east edge
because that channel also carried u_shard1's own ports, and the move halved
the top's congestion (run T2). Updates enter the top on the notch's two
inner edges near the inner corner. Commands and responses enter on the
west edge, child orders, AHB, clocks and resets on the south edge, and the
scan ports on the north edge.

Partitions route on M1 to M6 and the top adds M7. M7 runs vertically, so the
top crosses a partition only from north to south, and every east-west bus
uses a channel. At the pitches of M2 (seven tracks per 270 nm cell row), M4
(48 nm) and M6 (64 nm), a 12 um channel has about 750 horizontal tracks, and
about 670 remain usable after rails and straps. A channel is planned for at
most 60% of those, about 400 wires. The west channel load of the plan is
derived from the partition port widths in the following table.

==============================  ==========================  =======
Bus                             Wires                       Count
==============================  ==========================  =======
Update bus, shared              49 data, 2 valid, 2 credit  53
Command bus, shared             149 data, 5 valid, 5        159
                                credit
Response bus, merged            64 data, 1 valid, 1 credit  66
Total                                                       278
==============================  ==========================  =======

The responses of u_shard1, u_shard3 and the link are merged east of the
link, so that only one response bus enters the west channel. The queue of
u_shard3's responses is held over u_shard3, beside the pins it takes, and a
soft placement blockage keeps the merge's other queues out of the east half
of the channel, where the command, update and response buses pass. The
east half of the channel between u_shard2 and u_shard0 and its junction
with the west vertical channel hold no rows.

Rows and the channel grid keep 0.54 um from each partition's sides and
1.08 um from its top and bottom edges. Each partition pin on M5 needs a free
track straight out of the block, so channel straps in line with such pins
are left out. A partition's abstract covers its outline on M1 to M6, and
the few strap ends that cross the outline by 0.023 um are kept as
obstructions of their own, because one obstruction over them all covered
every pin on that edge (run T6). The update pins sit on tracks 0.1 um
inside the notch, which the router treats as an obstruction.

SRAMs sit on partition edges away from the port edges where the edges
allow, with their pins (all on the macro's left edge, on M4) facing the
logic that reads them, and the row SRAMs nearest the compare logic. Every
edge of the link carries ports, so its four group SRAMs stand along the
south edge, two on each side of the child-order pins.

9.4  Clock distribution
-----------------------

clk and hclk enter on the south edge. Each partition builds its own clock
tree from its clk pin. The top's tree drives its own flip-flops and the
partitions' clk pins, and is balanced against the partitions' insertion
delays, because every bus between partitions is a flip-flop to flip-flop
path through one top stage. hclk reaches only the bridge's bus half and the
AHB port registers in the top.

9.5  Spare cells and decap
--------------------------

Every level carries spare cells for metal-only changes. They stand in
clusters of one mix, which is given in the following table, on a square
grid (22 um in the shard, 20 um in the link, 40 um at the top), and
clusters are added at placement until every register of the level lies
within 25 um of one (23 um in the shard, whose registers and clusters move
up to 2 um in the later stages), so that every register stays within 25 um
of a cluster in the final layout. At the top the grid points fall in the channels and margins where the
top's own logic sits. The spares are about 1% of a partition's cells.

=====================  =======  ========================================
Cell                   Count    Use
=====================  =======  ========================================
INVx1                  2        Inversion, select of the AO22
BUFx2                  2        Repeater, delay
NAND2x1, NOR2x1        2 each   Gates of two inputs
AOI22x1, OAI22x1       1 each   Gates of four inputs
XOR2x1                 1        Compare, parity
AO22x1                 1        2:1 select with an inverter, since the
                                library has no multiplexer
DFFHQNx1               2        Flip-flops on the level's clock tree
TIELOx1                1        Ties every input of the cluster low
=====================  =======  ========================================

Spare cells are inserted after the scan chains are stitched, so no chain
contains them, and before the clock tree, which takes the spare flip-flops
as sinks and balances them with the registers. They are kept from
optimization and fixed in place. Their outputs are left open.

Decap cells fill the free row area before detailed routing in a planned
order. Gaps beside the clock tree's buffers and inverters are filled first,
then gaps in each level's busiest region (the shard's row compare and
write-back, the link's admission, the top's ingress and router), and then
half of every other gap of ten sites or more. Filler takes the rest.

10  Budgets
===========

10.1  Latency
-------------

The latency of one crossed trigger without contention, from the update's
transfer at md (cycle 0) to ord_valid, is budgeted for a far shard in the
following table. The limit is 18 cycles.

===============================================  ======  ========
Step                                             Level   Cycles
===============================================  ======  ========
Ingress register                                 top     1
Transport to the far shard                       top     1
Input register                                   shard   1
Row read and output register                     shard   2
Compare, fire mask, compaction                   shard   1
Index queue, store read and output register      shard   3
Ordering and fire output register                shard   1
Transport to the link                            top     1
Input and admission                              link    2
OCO decision and child-order register            link    2
Total                                                    15
===============================================  ======  ========

The 3 cycles left are the only reserve for carrying updates from the notch
to the far shards.

10.2  Area, power and cells
---------------------------

SLVT cells are at most 35% of the cells of each level, and LVT is not
limited. The static IR drop limit of 3% per rail is shared as 1.5% within
each partition and 1.5% at the top, because the drops of the levels add. IR
analysis counts 6 mW for each fakeram7_64x256, 8 mW for each fakeram_256x128
and 5 mW for each fakeram_256x64. The cell estimates are 22,000 per shard,
18,000 for the link and 9,000 for the top's own logic. The shard's first
synthesis at the slow corner gave the counts in the following table, and
SLOTS = 7 comes nearest the estimate.

=======  ======  ==========  ============  ===========
SLOTS    Cells   Registers   Area (um2)    Estimate
=======  ======  ==========  ============  ===========
6        19,417  6,303       9,017         -11.7%
7        21,122  6,799       9,302         -4.0%
8        22,907  7,295       9,589         +4.1%
=======  ======  ==========  ============  ===========

The area includes the four SRAMs at their Liberty areas (5,787 um2, against
5,921 um2 by their LEF outlines). The link's first synthesis gave 27,568 cells with
9,624 registers, 53% over its estimate. Its 1,024-bit released and
owed-cancel arrays alone take about 11,800 cells, and the four 8-deep fire
queues about 8,400. The top's own logic gave 11,742 cells with 4,651
registers, 30% over its estimate. Every figure comes from the synthesis
runs of this revision, recorded in the run table.

The top's own logic takes 3,422 um2 of cells in the routed layout of run
T8, which is 15.6% of the L's 94,063 um2 less the partitions' 72,112 um2.
With the partitions the L is 80.3% full. After synthesis of the frozen RTL
the top's own logic has 13,008 cells with 5,305 registers (run T8).

The split of each cycle between a partition port and the top stage beside it
is set in the partition constraints.

10.3  Throughput
----------------

The testbench measures three figures, defined with their targets in the
following table.

======================  =============================================  =======
Figure                  Definition                                     Target
======================  =============================================  =======
updates_per_kcycle      Updates accepted per 1,000 cycles over a       1,000
                        window in which md_valid is held at 1, with
                        updates spread over the four shards
orders_per_kcycle       Child orders per 1,000 cycles from the first   1,000
                        to the last child order of a burst of at
                        least 400 fires spread over the shards, with
                        ord_ready held at 1
trigger_latency_cycles  Cycles from the md transfer of an update that  <= 18
                        crosses exactly one trigger, with no other
                        traffic, to the first cycle of ord_valid with
                        its child order. The figure is the maximum
                        over one trigger in each shard. For a
                        flagged trigger it is the firing print
======================  =============================================  =======

A shard accepts one update per cycle less one cycle for each row
write-back. Spread over four shards, the md port's one update per cycle
leaves each shard three free cycles in four for write-backs.

11  Verification
================

The self-checking top-level testbench is the single bench for all levels.
It is written from this specification and the Guiyang-STB interface, never
by the RTL's author, and it checks every port against a reference model of
the book. Its runs are listed in the following table. A run is selected
by its name as a plusarg.

==============  =============================================================
Run             Purpose
==============  =============================================================
workload        Sustained random mix on all shards, checked against the
                reference model. Measures updates_per_kcycle and writes the
                activity for power analysis.
oco             OCO lifecycles: release, suppression, leg replacement, late
                arms, held fire lanes, CLOSE with cancels outstanding and
                group reuse, also with ord_ready and rsp_ready held low.
                Then CLOSE while both legs rest, just after a release, just
                after a placement and racing each leg's fire, placements
                around GROUP_CLOSED, a leg placed twice or replaced on
                another instrument, and a client that sends any command at
                any time, and a CLOSE while the link holds four decided
                child orders. The lifetime properties of section 5.2 are
                checked at every GROUP_CLOSED and on every group at the
                end.
full            Full rows and a full store, and back-to-back crossing updates
                on three instruments of one shard with full rows.
cancel          Client cancels by index and handle, link cancels, and both
                after store-index reuse.
sides           Absent bid, ask and trade prices, both sides, and the price
                limits 0 and 2^20 - 1.
seq             Sequence preset near 2^32 and near saturation through
                SEQ_HI and SEQ_LO, ordering and SEQ_SATURATED.
rate            orders_per_kcycle, with OCO placements and cancels to one
                shard running alongside.
reset_core      rst_n alone at its minimum length, in mid-traffic, from a
                random start state, and in each cycle of a bridge transfer.
reset_bus       hresetn alone under the same conditions.
reset_both      Both resets together and overlapping.
regs            Every register, sizes, ERROR responses, counters and CTRL.
latency         trigger_latency_cycles for one trigger in each shard.
double          The double-trigger revision's testbench only, run with
                sides (sides+double): arm and fire, disarm, updates between
                prints, cancel while armed, a client cancel one cycle
                before, in the same cycle as and one cycle after the firing
                print, all 128 fire patterns of a row, flagged OCO legs,
                full rows of armed slots and a core reset with armed slots
                (section 12).
==============  =============================================================

Every reset run includes an access in the first cycle after each reset
ends.
The acceptance check that no group ever releases both legs is asserted in
every run.

Two Murphi models check the OCO protocol, and ``make model`` runs them
outside CI. The OCO message model follows the messages of section 5.1 as
queues, with the top's CLOSE hold, the shards and the link, and a message
that a state does not expect is an error. The link admission model follows
the link's fire lane and second admission lane cycle by cycle, with the
register arrays, the group banks and their bypasses, the cancel engine and
the cancel-done hold.

The message model has two shards with two store entries each, one group,
three OCO placements, one client cancel, one CLOSE and one cancel in flight
per shard. With one CLOSE the group has two lifetimes, so a leg can still
be armed in the lifetime after GROUP_CLOSED. The client follows no rule,
and the client and the market can stop at any point, after which every
CLOSE must complete. Shards, store entries, legs and handles are symmetric
in the model, and a placement that no check can read any more is dropped
from the state. To stay within five minutes the model leaves out plain
placements, a second CLOSE and the link's wait for a free group, other
groups, instruments and sides, and every response to the client except the
placement answers that the router counts. An owed visit sends its cancels
one step at a time, so every order of them is explored. The run explores
4,629,271 states in about 200 s on four threads, three quarters of it in
the liveness check of P3. An ARM admitted while the group closes cannot
occur: a run in which it is an error explores the same 4,629,271 states
without one.

Each rule that keeps OCO groups safe without client rules is removed in
one variant of the message model, and every variant must fail on the
property that the rule protects, as the following table lists. A variant runs on one thread, so its trace
is a shortest one.

==========================================  =====  =====  =========
Rule removed                                Fails  Steps  States
==========================================  =====  =====  =========
CLOSE keeps its records and owed cancels    P2     9      3,090
Not found waits for earlier fires (shard)   P2     14     122,541
Cancel-done waits for earlier fires (link)  P2     15     215,283
CLOSE waits for placement answers           P1     19     1,485,662
CLOSE counts answers per shard              P1     22     41,218
OCO placement held for a closing group      P1     19     8,836
Spare record                                P3     9      3,299
==========================================  =====  =====  =========

Without the per-shard count or the closing-group hold, a leg of the next
lifetime can also be removed by the closing lifetime's cancel, at the same
depth as the double release. These two variants therefore report every
error and run at their smallest sizes, two OCO placements on one store
entry per shard and no client cancel, with one plain placement for the
global count. Without the spare record a second live leg waits in the
replay register for good once the client and the market stop, so the
control lanes and every later CLOSE stall, which the model reports as a
deadlock.

The link admission model has two fire lanes and two shards, one group, one
store index per shard, a cancel window of one per shard, two output slots,
three OCO placements, two fires and one CLOSE. The four control lanes and
the CLOSE queue are one queue in the model. The control lane issues nothing
while an ARM is in S1, in S2 or in the one-entry replay register, and the
replayed ARM takes turns with owed visits while cancel-done applications
keep their priority. A group is freed by a CLOSE, a DISARM or a cancel-done
once closing is set, no record is valid and pending is 0. Each cancel-done
waits until the fires of its lane that were undecided when it arrived,
including one arriving in the same cycle, have been decided. Every S2
operation is compared with a sequential reference in admission order, and
the model checks that a group is never freed while one of its fires,
cancels or ARMs is still in the link, that no group releases twice in one
lifetime, that no queue or output overflows and that nothing deadlocks.
Because a CLOSE is admitted only with no ARM in flight and the router holds
later placements, an ARM never reaches a closing group, which the model
asserts. The run explores 2,947,323 states in about 90 s on four threads,
and 14 covers are hit. Client cancels and so DISARM, a second group or
CLOSE, the router and the shards' own ordering (checked by the message
model) are left out at these sizes.

Two variants of the admission model let the control lane issue behind an
ARM in flight, and each must fail as the following table lists.

==========================================  ======================  =====  =======
Variant                                     Fails                   Steps  States
==========================================  ======================  =====  =======
One-entry replay register                   ARM lost                18     340,880
Three-entry replay queue, CLOSE not held    ARM left for next life  24     424,482
==========================================  ======================  =====  =======

The first runs with five placements, one fire and no CLOSE, the second with
one fire.
The models run outside CI, and each counterexample becomes a testbench case.

Mutants run from the first landing whose testbench passes, and a surviving
mutant gets a better test. Coverage is collected from RTL freeze. The
project's own checks are a scan shift simulation through every chain, a
short four-state simulation in which no control output is unknown after
reset, flat timing across the hierarchy, and a floorplan check in CI
(utilization, keep-outs, pin sides, macro orientation, chains and routing
layers). Sign-off runs at every level with the sign-off command.

The interface gives 8 scan chains to each level, 48 in all. A chain holds at
most about 700 flip-flops, so each level has room for about 5,600. The top
alone has about 4,000 flip-flops of pipeline, queues and counters, and the
first synthesis confirms each level's count before the pins are frozen. No
chain ends on a synchronizer's first stage. Scan flip-flops are swapped in
after the floorplan and stitched by location after global placement, and
every partition's chains come out to top ports.

12  Double-trigger revision
===========================

The base revision ships without the option, which awaits compliance
approval. The double-trigger revision is a patch on the frozen RTL and
testbench. A placement with flag = 1 makes a flagged trigger. A flagged
trigger arms on the first last-trade print of its instrument that crosses
it, and fires only if the next last-trade print of its instrument also
crosses. If that print does not cross, the trigger disarms and waits for a
new crossing print. Unflagged triggers behave as in the base.

12.1  Arm and fire
------------------

A print is a last-trade update whose trade price is present. Its trade
price is the reference of both sides, so a print at price P crosses the buy
slots with a stop at or below P and the sell slots with a stop at or above
P, as in section 3.2. A top-of-book update, or a last-trade update without
a trade price, is not a print. The effect of one update on a flagged slot
is given in the following table.

=====================================  ==============  ===================
Update                                 armed = 0       armed = 1
=====================================  ==============  ===================
Print that crosses the slot            Set armed       Fire
Print that does not cross the slot     None            Clear armed
Top of book, or no trade price         None            None
=====================================  ==============  ===================

A print never arms and fires the same slot. The next print is the next
print of the same instrument applied to the row, in acceptance order.
Updates of other instruments, including the same row number in another
shard, and top-of-book updates of the same instrument leave the armed bit
as it is.

One print can arm some flagged slots, fire or disarm others, and fire
unflagged slots, in both rows of its instrument at once. All of these
changes are made in one compare, each changed row is written back once, and
the fired slots of both rows, if any, form the update's one batch.

12.2  Row, index queue and order
--------------------------------

Slots stay in stop-price order whatever their armed state. Compaction
removes the fired slots and packs the kept ones from slot 0 in their
previous order, so the stop-price order and the order among equal stops
hold. Vacated slots are written as 0. Insertion, removal and compaction
move whole 32-bit slots, flag and armed included. A new slot takes its flag
from the placement, with armed at 0. The store entry's flag bit is written
at placement, and no port carries it.

An update changes the row when it fires a slot or changes an armed bit.
Such a row is written back and forwarded like any other changed row
(section 3.1). A print that only arms or disarms must therefore be written
back. Forwarding alone would serve a print in the next cycle and hide the
loss until a later print reads the SRAM row.

When the next print of the instrument issues in the cycle after the arming
print, it takes the new row, armed bits included, from the compare stage,
and fires the slot if it crosses, and otherwise clears its armed bit. A print that issues later takes the row waiting for
write-back or the SRAM row, and so does a print that comes after updates of
other instruments.

The batch of an update writes into the queue only the store indices of its
fired slots, packed buy row first and lowest slot first, as in the base, so
the reservation of section 3.3 gives back exactly what was not fired and a
position outside the fire mask costs no read cycle. Only fired slots are in
the mask. An armed or disarmed slot is
never read from the queue and does not count as a decided fire for the
cancel-done hold of section 3.4, because a count with no fire behind it
would hold every later not-found answer of the shard, and every CLOSE that
waits for one. The queue is read lowest slot first, buy row before sell
row, and the ordering stage sorts the fires of one update by placement
sequence, so fires leave in ascending sequence whatever their positions in
the rows. The reservation of ``2 x SLOTS`` entries per update and the limit
of SLOTS fires per side are unchanged.

12.3  Commands, OCO legs and reset
----------------------------------

A placement is inserted among armed slots by stop price, behind slots of
equal stop, and the slots that it passes keep their armed bits. Armed slots
are occupied, so a row of SLOTS triggers rejects a placement with ROW_FULL
whatever their state. A new flagged trigger is never armed at placement,
even if the last print crossed its stop. It arms on the first crossing
print applied after it.

A client cancel or a link cancel removes a flagged trigger whether or not
it is armed, with the checks and answers of section 3.4, and the armed
state goes with it. A client cancel of a flagged OCO leg sends DISARM as in
the base, armed or not. Between a cancel and the print that would fire an
armed trigger the order is free, as between any command and update, and the
answer tells which came first (section 12.4).

The armed state belongs to the slot. Arming and disarming send nothing to
the link, and the ARM and DISARM control messages keep their OCO meaning. A
flagged OCO leg releases its group only when it fires. When the other leg
releases the group first, the link cancels the flagged leg like any record,
armed or not, and the leg gets OCO_CANCELLED. If a print fires the leg at a
compare before that cancel's compare, even while the cancel waits in the
shard's queue, the fire is suppressed with OCO_CANCELLED and the cancel
answers not found after the fire. Under a CLOSE of a group that has not
released, the first fire before the cancel's compare gives the group's one
child order instead, as section 5.3 gives for any leg. A flagged leg therefore gets at most one OCO_CANCELLED, as any leg
does.

A core reset loses flagged triggers with the rest of the book, and the
sweep clears every slot, armed bits included. No print after the reset can
fire a trigger that was armed before it.

The armed state reaches no functional port and no register, and the
revision adds none. Only a scan shift can read it. The child order of a
flagged trigger has the base format, and the counters count it as any fire.

12.4  Cancel and firing print
-----------------------------

A client cancel of an armed flagged trigger and the print that would fire
it take effect in the order in which they issue into the shard's pipeline.
If the cancel issues first, it answers CANCELLED and the print finds no
slot, so no child order follows. If the print issues first, the trigger
fires and gives its child order, and the cancel answers NOT_FOUND. The
trigger never gives both, and never neither. For a flagged OCO leg, a
CANCELLED sends DISARM and leaves the group as it was, while a fire
releases the group as any leg's fire does.

The issue order is the base shard's (section 3.1). A link cancel at the
head of its queue issues first. The heads of the command queue and the
update queue otherwise take turns. When both can issue in one cycle, the
command goes first if the shard's last issued operation was an update, and
the update goes first if it was a command. A command and an update each
take two cycles from the block's ports to the shard's input queues while
the top's queues are empty, so the two reach an idle shard in the same
relative cycles in which they crossed the ports. The outcomes at an idle
shard are given in the following table.

===========================  ===========================  ==================
Cancel reaches the shard     Shard's last operation       Outcome
===========================  ===========================  ==================
A cycle before the print     Either                       CANCELLED
In the cycle of the print    Update                       CANCELLED
In the cycle of the print    Client command               Child order,
                                                          NOT_FOUND
A cycle after the print      Either                       Child order,
                                                          NOT_FOUND
===========================  ===========================  ==================

The one of the two that waits for its turn issues a cycle later than it
would alone, and its answer or child order leaves a cycle later. The
revision's reference model applies these rules to every such race that
meets an idle shard, and accepts either outcome, but never both or
neither, when other traffic may have reordered the two.

12.5  Build
-----------

The compare needs the update's kind bit (Guiyang-STB interface, section
10), which the base shard does not keep. The prefix compaction of section
3.2 is replaced by the general one, which deepens the one-cycle row loop.
That is why the base keeps 150 ps of slack on the loop. A print that only
arms or disarms now costs a write-back, which the three free cycles in four
of section 10.3 absorb while updates are spread over the shards. Prints of
one instrument that arm or disarm at every print hold its shard to one
update in two cycles. The revision adds about 8% of logic, mostly in the
shards, and keeps the outlines, pins, SRAMs and SLOTS. Each changed level
is rebuilt from the base's floorplan database, and its sign-off holds pins
and outline frozen against the base.

The revision's testbench adds a run for the rules of this section, with
back-to-back prints of one instrument, prints separated by updates of
other instruments and by top-of-book updates, prints that arm and fire in
one row, cancels and CLOSEs of armed legs, full rows of armed slots and a
core reset with armed slots, and client cancels that reach the shard one
cycle before, in the same cycle as and one cycle after the print that
fires an armed trigger, of a plain trigger and of an OCO leg.

12.6  Identification
--------------------

The revision field of the ID register (bits 7:0) reads 0x02 in this
revision and 0x01 in the base, so software can tell whether the option is
present. Each bit is driven by one of a kept pair of tie cells. The
revision's top is built from the base top's routed layout, and its ECO
sets the field in metal alone, by moving bits 0 and 1 to the other cell of
their pairs.

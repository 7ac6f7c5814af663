.. ===========================================================================
.. interface.rst    Guiyang-STB ports, fields and registers
.. ===========================================================================

==========================================
Guiyang-STB interface
==========================================

1  Overview
===========

Guiyang-STB is the stop and OCO trigger book of the broker gateway. It takes
market updates and trigger commands, and releases child orders. Every
external interface except AHB-Lite is a valid/ready stream on ``clk``. A
transfer happens on a rising edge of ``clk`` where valid and ready are both
1. A source must hold valid and data stable until the transfer. Every ready
output comes straight from a flip-flop.

Prices are 20-bit unsigned ticks. Quantities and client handles are 24 bits.
OCO groups are 10 bits and placement sequences 38 bits. Instrument ``i``
(8 bits) belongs to shard ``i[7:6]`` and uses row ``i[5:0]`` in that shard.
Reserved fields are ignored on input and driven 0 on output.

2  Top-level ports
==================

The ports of ``stb_top`` are listed in the following table.

==============  =====  =========  ==========================================
Port            Dir    Width      Description
==============  =====  =========  ==========================================
clk             in     1          Core clock, 1,176 ps
rst_n           in     1          Core reset, active low, asynchronous
hclk            in     1          AHB clock, 2,500 ps
hresetn         in     1          AHB reset, active low, asynchronous
md_valid        in     1          Market update valid
md_ready        out    1          Market update ready
md_data         in     128        Market update, section 3
cmd_valid       in     1          Command valid
cmd_ready       out    1          Command ready
cmd_data        in     128        Command, section 4
rsp_valid       out    1          Response valid
rsp_ready       in     1          Response ready
rsp_data        out    64         Response, section 5
ord_valid       out    1          Child order valid
ord_ready       in     1          Child order ready
ord_data        out    128        Child order, section 6
hsel            in     1          AHB-Lite slave select
haddr           in     32         AHB-Lite address
htrans          in     2          AHB-Lite transfer type
hwrite          in     1          AHB-Lite write
hsize           in     3          AHB-Lite size (only word transfers)
hburst          in     3          AHB-Lite burst (ignored)
hprot           in     4          AHB-Lite protection (ignored)
hmastlock       in     1          AHB-Lite lock (ignored)
hwdata          in     32         AHB-Lite write data
hready          in     1          AHB-Lite ready in
hrdata          out    32         AHB-Lite read data
hreadyout       out    1          AHB-Lite ready out
hresp           out    1          AHB-Lite response (0 OKAY, 1 ERROR)
scan_en         in     1          Scan shift enable
test_mode       in     1          Test mode
scan_in         in     73         Scan chain inputs
scan_out        out    73         Scan chain outputs
==============  =====  =========  ==========================================

Scan chains 0 to 11 belong to ``u_shard0``, 12 to 23 to ``u_shard1``, 24 to
35 to ``u_shard2``, 36 to 47 to ``u_shard3``, 48 to 63 to ``u_link`` and 64 to
72 to the top's own logic, with the ``hclk`` flops on chain 72. The counts keep
every chain under 700 flops. In the RTL every scan output is 0.

3  Market updates
=================

A market update names one instrument. A top-of-book update carries the best
bid and best ask, each with its own valid bit. A last-trade update carries
the trade price. The fields of ``md_data`` are given in the following table.

==========  ======  ========================================================
Bits        Name    Description
==========  ======  ========================================================
[7:0]       instr   Instrument
[8]         kind    0 top of book, 1 last trade
[9]         pv_a    Top of book: bid present. Last trade: trade present
[10]        pv_b    Top of book: ask present. Last trade: ignored
[30:11]     px_a    Top of book: best bid. Last trade: trade price
[50:31]     px_b    Top of book: best ask. Last trade: ignored
[127:51]    --      Reserved
==========  ======  ========================================================

Each update gives a reference price for each side of its instrument.

=========================  ==========================  =====================
Side                       Reference price             Present when
=========================  ==========================  =====================
Buy stops, top of book     best ask (px_b)             pv_b = 1
Sell stops, top of book    best bid (px_a)             pv_a = 1
Buy stops, last trade      trade price (px_a)          pv_a = 1
Sell stops, last trade     trade price (px_a)          pv_a = 1
=========================  ==========================  =====================

A buy stop fires when its side's reference is present and at or above the
stop price. A sell stop fires when its side's reference is present and at
or below the stop price. A side whose reference is absent fires nothing, so
a withdrawn bid never fires the sell stops. Every update is accepted, even
one that fires nothing. Updates of one instrument are applied in acceptance
order. A placement never fires on its own; it can fire on the first update
of its instrument accepted after the placement's response.

The base revision ignores the double-trigger flag of a placement (section
4), so a flagged trigger fires as above. In the double-trigger revision a
flagged trigger fires only on two crossing prints of its instrument in a
row. A print is a last-trade update with pv_a = 1, and its trade price is
the reference of both sides. The effect of an update on a flagged trigger is
given in the following table.

=================================  ==================  ==================
Update of the instrument           Trigger not armed   Trigger armed
=================================  ==================  ==================
Print that crosses the trigger     Arms it             Fires it
Print that does not cross it       None                Disarms it
Top of book, or no trade price     None                None
=================================  ==================  ==================

The two prints are successive prints of the instrument in acceptance order,
so one print never arms and fires the same trigger. Updates of other
instruments and top-of-book updates in between leave the armed state as it
is. One print can fire unflagged triggers and arm, fire or disarm flagged
ones on both sides, and its fires leave in ascending placement sequence.
Arming and disarming give no output, and no port or register shows the
armed state. A core reset loses armed triggers with the rest of the book,
so no print after the reset fires a trigger armed before it.

4  Commands
===========

The fields of ``cmd_data`` are given in the following table. Fields that an
opcode does not use are ignored.

==========  ========  ======================================================
Bits        Name      Description
==========  ========  ======================================================
[3:0]       opcode    1 PLACE, 2 CANCEL, 3 CLOSE; other values are rejected
[11:4]      instr     Instrument (PLACE, CANCEL)
[12]        side      0 buy, 1 sell (PLACE, CANCEL)
[13]        type      0 stop (market child), 1 stop-limit (limit child)
[33:14]     stop      Stop price (PLACE)
[53:34]     limit     Limit price (PLACE, stop-limit only)
[77:54]     qty       Quantity (PLACE)
[101:78]    handle    Client handle (every opcode)
[102]       oco       1 for an OCO leg (PLACE)
[112:103]   group     OCO group (PLACE with oco = 1, CLOSE)
[113]       leg       OCO leg, 0 or 1 (PLACE with oco = 1)
[114]       flag      Double-trigger flag (PLACE), section 3
[123:115]   index     Store index from the ACCEPTED response (CANCEL)
[127:124]   --        Reserved
==========  ========  ======================================================

Every command gets exactly one final response (section 5), and OCO legs can
get one OCO_CANCELLED response later.

PLACE
  The top stamps the next placement sequence on the command and routes it to
  the instrument's shard. The shard inserts the trigger into the row of its
  side in stop-price order and allocates a store entry, then answers
  ACCEPTED with the store index. The index is the lowest one that is free,
  so in a shard with no fire or cancel in flight successive placements take
  0, 1, 2 and so on, and a removed trigger's index is the next one taken.
  A placement refused for a full row holds its entry until its answer
  leaves the block, so a placement accepted before then can take the next
  index. A full row (SLOTS triggers) gives REJECTED with reason ROW_FULL,
  and a full store (512 triggers) reason STORE_FULL.
  Once the sequence counter has reached 2^38 - 1, every placement is
  rejected with reason SEQ_SATURATED until the next core reset, so at most
  2^38 - 1 placements are stamped between two core resets. A placement
  rejected with SEQ_SATURATED or BAD_COMMAND uses no sequence number. One
  rejected by its shard has used one.

  In the double-trigger revision a flagged trigger rests unarmed, even if
  the last print crossed its stop, and the first crossing print applied
  after the placement arms it. Armed triggers hold their places in the row,
  so a row of SLOTS triggers gives ROW_FULL whatever their state, and a
  placement leaves the armed state of the other triggers as it is.

  A flagged OCO leg releases its group only when it fires. When the other
  leg releases the group first, the flagged leg gets OCO_CANCELLED, armed or
  not, and never fires. A flagged leg gets at most one OCO_CANCELLED, as any
  leg does.

CANCEL
  Removes the trigger of that instrument and side whose store index is
  ``index`` and whose store entry holds ``handle``. The answer is CANCELLED,
  or NOT_FOUND when no such trigger is in the row (it has fired, was
  cancelled, or the index now holds another client's trigger). The client
  handle must be unique to one placement among all triggers that can still
  be in the book or owe a response. A cancelled OCO leg does not end its
  group (section 7). A flagged trigger is removed whether or not it is
  armed, with the same answers, and it never fires after CANCELLED.

CLOSE
  Ends the current lifetime of OCO group ``group`` (section 7). The top
  passes the CLOSE to the link once every placement that it sent to a
  shard before the CLOSE has been answered. The link then cancels every leg
  of the group that may still rest, waits until each cancel is answered and
  every fire of those legs has been decided, frees the group and answers
  GROUP_CLOSED. A CLOSE of a free group answers at once: at an idle block
  its GROUP_CLOSED leaves 17 cycles after the CLOSE's transfer. An OCO placement
  that names a group whose CLOSE has not yet been answered waits at the
  top's command head until GROUP_CLOSED, and the commands behind it wait
  too.

Requests that meet on one resource resolve as follows.

* Two commands on the same instrument take effect in acceptance order.
  A shard applies its commands in acceptance order, and its updates in
  acceptance order; only a command and an update can take effect in either
  order.
* Between a command and an update of the same instrument the order is free,
  and the response tells which came first. CANCELLED means the trigger was
  removed before any update fired it. NOT_FOUND means it had fired or was
  gone. An update accepted after a placement's ACCEPTED response left the
  block is applied after the placement.
* A CANCEL that names an index reused by another placement answers
  NOT_FOUND, because the handle in the store entry differs.

5  Responses
============

The fields of ``rsp_data`` are given in the following table.

==========  ========  ======================================================
Bits        Name      Description
==========  ========  ======================================================
[3:0]       code      Response code, next table
[27:4]      handle    Client handle of the command or trigger
[36:28]     index     Store index (ACCEPTED, CANCELLED, OCO_CANCELLED)
[44:37]     instr     Instrument (every code but GROUP_CLOSED)
[45]        side      Side (every code but GROUP_CLOSED)
[49:46]     reason    Reject reason (REJECTED)
[59:50]     group     OCO group: ACCEPTED, REJECTED, CANCELLED and
                      OCO_CANCELLED of an OCO leg, and GROUP_CLOSED; 0 in
                      every other response
[63:60]     --        Reserved
==========  ========  ======================================================

The response codes and reject reasons are listed below.

=====  ===============  ====================================================
Code   Name             Meaning
=====  ===============  ====================================================
1      ACCEPTED         Placement rests in the book
2      REJECTED         Placement or command refused, see reason
3      CANCELLED        Client cancel removed the trigger
4      NOT_FOUND        Client cancel found no matching trigger
5      OCO_CANCELLED    The link removed this leg from its row or
                        suppressed its fire: the other leg released, the
                        group is being closed, or a second live leg of the
                        same number was placed
6      GROUP_CLOSED     CLOSE finished, the group is free
=====  ===============  ====================================================

======  ===============  ===================================================
Reason  Name             Meaning
======  ===============  ===================================================
1       ROW_FULL         The side's row holds SLOTS triggers
2       STORE_FULL       The shard's 512 store entries are in use
3       SEQ_SATURATED    The sequence counter has reached 2^38 - 1
4       BAD_COMMAND      Unknown opcode
======  ===============  ===================================================

A top reject (SEQ_SATURATED, BAD_COMMAND) carries the command's own instr
and side fields, whatever its opcode.

The top merges responses in two steps, each in order of arrival. The
responses of u_shard1, u_shard3 and the link are merged east of the link
into one stream, which is merged near the west edge with the responses of
u_shard0 and u_shard2 and the top's own rejects. Between responses that
reach a merge in the same cycle the order is free, and so is the order
between responses of different partitions. A shard's responses of one instrument
leave in the order of their commands, and the ACCEPTED response of a
trigger always leaves before its OCO_CANCELLED response. The top's own
rejects (SEQ_SATURATED, BAD_COMMAND) can overtake earlier responses.

The link's responses (GROUP_CLOSED, and OCO_CANCELLED for a suppressed fire)
leave at a sustained rate of at least three in five cycles while rsp_ready
is 1 and no shard response competes with them, for example for CLOSEs of
free groups sent back to back.

6  Child orders
===============

Each fired trigger that is not suppressed gives one child order. The fields
of ``ord_data`` are given in the following table.

==========  ========  ======================================================
Bits        Name      Description
==========  ========  ======================================================
[23:0]      handle    Client handle
[31:24]     instr     Instrument
[32]        side      0 buy, 1 sell
[33]        type      0 market (from a stop), 1 limit (from a stop-limit)
[53:34]     limit     Limit price (0 for a market order)
[77:54]     qty       Quantity
[115:78]    seq       Placement sequence
[126:116]   trig      Trigger id: [126:125] shard, [124:116] store index
[127]       --        Reserved
==========  ========  ======================================================

The fires of one update leave in ascending placement sequence. A fire of an
earlier update of the same shard leaves before a fire of a later one. Across
shards the link admits the oldest waiting fire first, so the order is by
sequence among fires waiting at the same time, and otherwise free. The block
releases at most one child order a cycle and sustains one a cycle while
``ord_ready`` is 1 and fires are waiting, whatever commands and cancels are
in flight.

7  OCO groups
=============

An OCO group holds two legs, 0 and 1, placed as ordinary triggers with
``oco = 1``. The link keeps the group's state. A lifetime of a group runs
from reset, or from a GROUP_CLOSED of the group, to its next GROUP_CLOSED,
and a leg belongs to the lifetime in which the link records it. Every leg
placed before a CLOSE belongs to that CLOSE's lifetime or an earlier one.

The group is free after reset. The first leg's ARM makes it ARMED. The
first fire of either leg releases the group and gives a child order. From
then on the group is RELEASED: a fire of the other leg is suppressed, a
resting other leg is cancelled, and so is a leg of either number placed
later. At an idle block with rsp_ready at 1, the resting other leg's
OCO_CANCELLED leaves within 48 cycles of the releasing child order, or 80
when both legs are on one shard. The owed-cancel scan reaches the group's
block of 32 groups within 32 cycles and sends at most one cancel to each
shard in a visit, in the order leg 0's record, leg 1's record, spare
record, the winner's own included, so each record ahead of the leg on its
shard adds a pass of 32 cycles. The cancel, its removal in the shard and
the response take 16 cycles more.
Other groups that owe cancels, a full cancel window or a busy link bank
delay it further, and a fire of that leg meanwhile is suppressed. Each suppressed or cancelled leg gets one OCO_CANCELLED response.
Cancelling a leg by CANCEL, or a rejected placement, does not end or free
the group, so a replaced leg stays bound to the group's released state.

The following hold for any order and timing of commands:

* The legs of one lifetime release at most one child order between them.
* When GROUP_CLOSED leaves, no leg of the lifetime rests and every fire of
  those legs has been decided. A child order that was released before the
  CLOSE finished can still wait for ``ord_ready`` and leave later, and an
  OCO_CANCELLED of a leg on another partition can reach the client after
  GROUP_CLOSED, since the order between partitions is free. Such an
  OCO_CANCELLED is the link's answer to a suppressed fire, and it leaves
  at most six link responses after the GROUP_CLOSED, since the link's two
  response queues of four take turns. With rsp_ready at 1 and no shard
  response competing, the link's responses leave at three in five cycles
  or faster (section 5), so it follows within 12 cycles; each shard
  response that reaches a merge ahead of it adds a cycle.
* Every CLOSE gets GROUP_CLOSED while ``ord_ready`` and ``rsp_ready``
  return to 1, unless a core reset ends it first.

A client that follows three rules sees the clean outcomes: it sends CLOSE
only after every placement of the group has had its final outcome
(REJECTED, CANCELLED, OCO_CANCELLED or a child order), it places a leg
again only after the earlier placement of that leg has had its final
outcome and on the same instrument, and it places no leg of a group between
the group's CLOSE and its GROUP_CLOSED. Otherwise the outcomes stay safe.
A CLOSE that overtakes a fire can end the lifetime with its one child
order or with both legs cancelled. A second live leg of one number is
cancelled with OCO_CANCELLED, and a leg replaced on another instrument may
be cancelled as such a second leg, depending on the order in which the
link sees the old leg's removal and the new leg.

8  Registers
============

The AHB-Lite slave accepts word transfers (hsize = 2). Other sizes, and
addresses not listed below, end with a two-cycle ERROR response. Addresses
are ``haddr[7:0]``; the upper bits are ignored. The registers are listed in
the following table. All but ID are core registers.

=======  ===========  ======  ==============================================
Offset   Name         Access  Description
=======  ===========  ======  ==============================================
0x00     ID           RO      0x5354_4201 in the base revision and
                              0x5354_4202 in the double-trigger revision.
                              Bits 7:0 are the revision field
0x04     CTRL         RW      [0] enable, reset 1. At 0, md_ready and
                              cmd_ready are held at 0
0x08     STATUS       RO      [0] sweep done, [1] sequence saturated
0x0C     SEQ_LO       RW      Sequence counter bits [31:0]. A write loads
                              the counter with {SEQ_HI staging, wdata}
0x10     SEQ_HI       RW      Read: counter bits [37:32]. Write: staging
                              for the next SEQ_LO write
0x20     S0_UPDATES   RO      Updates accepted for shard 0
0x24     S0_FIRES     RO      Child orders sent from shard 0
0x28     S0_OCO       RO      OCO_CANCELLED responses for shard 0
0x2C     S0_REJECTS   RO      REJECTED responses whose instr is in shard
                              0, top rejects included
0x30     S1\_...      RO      Shard 1, as 0x20 to 0x2C
0x40     S2\_...      RO      Shard 2
0x50     S3\_...      RO      Shard 3
=======  ===========  ======  ==============================================

Bits that the table does not list read 0, and writes to them are ignored.
Writes to read-only registers are ignored and end OKAY. Counters are 32
bits and wrap. Sequence saturation (STATUS bit 1) holds until the next core
reset, even if SEQ_LO is written. Core reset clears the counters and the
sequence counter and sets CTRL to its reset value. An access to a core register while the core is in reset
or in its sweep, or one that is waiting for the core when the core enters
reset, ends with a two-cycle ERROR response and has no effect. A SEQ_LO write
and a placement that reach the sequence counter on one edge give the
written value.

9  Resets and sweep
===================

``rst_n`` is held for at least 8 cycles of clk. ``hresetn`` is held for at
least 8 cycles of hclk and at least 3 clk cycles plus 3 hclk cycles (127.5
ns with clk at 40 ns), so that a request cut by the reset has been served
or dropped, and its acknowledge has fallen, before the bus half leaves
reset. ``rst_n`` resets the core domain only and ``hresetn`` the AHB bus
half only. Each passes a two-stage synchronizer. The bus half enters and
leaves its reset at the third rising edge of hclk after ``hresetn``
changes. md_ready and cmd_ready are cleared by the third rising edge of clk
after rst_n falls, so a transfer can still take place on that edge. The
rest of the core enters reset at the fourth edge, after which ord_valid and
rsp_valid are 0, and no transfer takes place until the readies rise after
the sweep. With test_mode at 1 these are the first and the second edge
after the pin.
The sweep clears the shards' rows (64 cycles) and the link's OCO groups (256
cycles). md_ready and cmd_ready rise at most 300 cycles after rst_n rises.
Triggers, groups and queued child orders are lost in a core reset.

An AHB reset ends any access in progress on the bus side. A write cut by
hresetn takes effect completely, with its own address and data, or not at
all. An access that ends with ERROR has no effect in the core. During the
AHB reset hreadyout is 1 and hresp 0. The slave
takes transfers from the third rising edge of hclk after hresetn rises, and
the master keeps htrans IDLE until then. Core registers answer ERROR until the
core's ready status has crossed into the hclk domain, at most 4 hclk cycles
after md_ready rises. After hresetn alone, core registers answer from the
first transfer that the slave takes.

10  Partition ports
===================

Partition ports are driven and captured by flip-flops. Flow control between
levels uses credits: a receiver returns one credit (a one-cycle pulse on
``*_credit``) for each entry it frees, and the sender starts with the
receiver's depth after reset. The top carries every bus between partitions
through one pipeline stage, credits included.

The ports of ``stb_shard`` are listed in the following table.

==============  =====  =======  ============================================
Port            Dir    Width    Description
==============  =====  =======  ============================================
clk             in     1        Core clock
rst_n           in     1        Synchronous reset, active low
upd_valid       in     1        Update for this shard
upd_data        in     49       Update, next tables
upd_credit      out    1        Update credit (depth 8)
cmd_valid       in     1        Command for this shard
cmd_data        in     149      Command, next tables
cmd_credit      out    1        Command credit (depth 8)
rsp_valid       out    1        Response
rsp_data        out    64       Response as section 5, instr[7:6] = 0
rsp_credit      in     1        Response credit (top depth 4)
fire_valid      out    1        Fire
fire_data       out    135      Fire, next tables
fire_credit     in     1        Fire credit (link depth 8)
ctl_valid       out    1        Control message
ctl_data        out    29       Control message, next tables
ctl_credit      in     1        Control credit (link depth 8)
cxl_valid       in     1        Cancel from the link
cxl_data        in     27       Cancel, next tables
cxd_valid       out    1        Cancel done
cxd_data        out    12       Cancel done, next tables
sts_ready       out    1        Sweep done
scan_en         in     1        Scan shift enable
scan_in         in     12       Scan chain inputs
scan_out        out    12       Scan chain outputs
==============  =====  =======  ============================================

The link bounds its cancels to a shard to 4 outstanding (sent and not yet
applied after their answer on cxd), so the shard's cancel queue of 4 and
the link's cancel-done queue of 4 never overflow. Cancel and cancel-done
have no credit ports, and the link takes every cancel-done in the cycle it
arrives. A shard sends a cancel's answer only after every fire that it
decided before the cancel's compare has left its fire port, so an answer
never overtakes the fire of the leg that it names.

``upd_data`` carries the update as the shard uses it.

==========  ===========  ===================================================
Bits        Name         Description
==========  ===========  ===================================================
[5:0]       row          Row (instrument bits 5:0)
[6]         kind         0 top of book, 1 last trade
[7]         buy_valid    Buy reference present
[27:8]      buy_price    Buy reference (ask or trade)
[28]        sell_valid   Sell reference present
[48:29]     sell_price   Sell reference (bid or trade)
==========  ===========  ===================================================

``cmd_data`` carries a client command with its sequence.

==========  ==========  ====================================================
Bits        Name        Description
==========  ==========  ====================================================
[1:0]       op          0 PLACE, 1 CANCEL
[7:2]       row         Row
[8]         side        Side
[9]         type        Type
[29:10]     stop        Stop price (PLACE); [18:10] store index (CANCEL)
[49:30]     limit       Limit price
[73:50]     qty         Quantity
[97:74]     handle      Client handle
[98]        oco         OCO leg
[108:99]    group       OCO group
[109]       leg         OCO leg number
[110]       flag        Double-trigger flag
[148:111]   seq         Placement sequence
==========  ==========  ====================================================

``fire_data`` carries a fired trigger's store entry.

==========  ==========  ====================================================
Bits        Name        Description
==========  ==========  ====================================================
[5:0]       row         Row
[6]         side        Side
[7]         type        Type
[27:8]      limit       Limit price
[51:28]     qty         Quantity
[75:52]     handle      Client handle
[76]        oco         OCO leg
[86:77]     group       OCO group
[87]        leg         OCO leg number
[125:88]    seq         Placement sequence
[134:126]   index       Store index
==========  ==========  ====================================================

``ctl_data`` carries ARM (an OCO leg was accepted) and DISARM (an OCO leg
was removed by a client CANCEL).

==========  ==========  ====================================================
Bits        Name        Description
==========  ==========  ====================================================
[1:0]       kind        0 ARM, 1 DISARM
[11:2]      group       OCO group
[12]        leg         OCO leg number
[18:13]     row         Row
[19]        side        Side
[28:20]     index       Store index
==========  ==========  ====================================================

``cxl_data`` names the leg that the link cancels. The shard removes it only
if that index is still in that row and side and its store entry holds that
group and leg with oco = 1. On removal the shard frees the store entry and
sends OCO_CANCELLED on rsp.

==========  ==========  ====================================================
Bits        Name        Description
==========  ==========  ====================================================
[5:0]       row         Row
[6]         side        Side
[15:7]      index       Store index
[25:16]     group       OCO group
[26]        leg         OCO leg number
==========  ==========  ====================================================

``cxd_data`` answers each cancel, in the order the cancels arrived.

==========  ==========  ====================================================
Bits        Name        Description
==========  ==========  ====================================================
[9:0]       group       OCO group
[10]        leg         OCO leg number
[11]        removed     1 removed, 0 not found
==========  ==========  ====================================================

The ports of ``stb_link`` are listed in the following table. ``N`` is the
shard number 0 to 3, and each shard's ports carry the formats above.

==============  =====  =======  ============================================
Port            Dir    Width    Description
==============  =====  =======  ============================================
clk             in     1        Core clock
rst_n           in     1        Synchronous reset, active low
fireN_valid     in     1        Fire from shard N
fireN_data      in     135      Fire
fireN_credit    out    1        Fire credit (depth 8)
ctlN_valid      in     1        Control message from shard N
ctlN_data       in     29       Control message
ctlN_credit     out    1        Control credit (depth 8)
cxlN_valid      out    1        Cancel to shard N
cxlN_data       out    27       Cancel
cxdN_valid      in     1        Cancel done from shard N
cxdN_data       in     12       Cancel done
cmd_valid       in     1        CLOSE command
cmd_data        in     34       [9:0] group, [33:10] handle
cmd_credit      out    1        Command credit (depth 4)
rsp_valid       out    1        Response (OCO_CANCELLED, GROUP_CLOSED)
rsp_data        out    64       Response as section 5
rsp_credit      in     1        Response credit (top depth 4)
ord_valid       out    1        Child order, straight to the top's port
ord_data        out    128      Child order
ord_ready       in     1        Child order ready, straight from the top
sts_ready       out    1        Sweep done
scan_en         in     1        Scan shift enable
scan_in         in     16       Scan chain inputs
scan_out        out    16       Scan chain outputs
==============  =====  =======  ============================================

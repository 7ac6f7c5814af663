.. ===========================================================================
.. t9_top_hold.rst    Run T9, the top's hold repair
.. ===========================================================================

==========================================
T9  Top hold repair
==========================================

Run T8 signed the top off with 5,477 delay cells on 13,008 cells of its own.
The following table gives them by the stage that added them, with the ends
under the stage's hold margin before its repair.

==========  ===========  ============  ===========
Stage       Hold margin  Ends missing  Delay cells
==========  ===========  ============  ===========
Clock tree  5 ps         1,871         1,675
Global      5 ps         167           2,698
ECO         3 ps         2             1,104
==========  ===========  ============  ===========

The cells have two causes. The repair pads ends that already meet a
positive margin, and about 1,000 input-port ends into the ingress queues
and the router miss hold because of the clock tree's length and the
derates. T9 removes the first with a margin just under zero and the second
with delay cells at the input ports.

Margin padding
==============

At the global route and the ECO the repair added far more cells than there
were missing ends. The global route stage put them on 1,366 ends and the
ECO on 1,102, one cell each. Both stages were rerun from T8's databases
with the same margin, first as the flow has it and then with the repair
limited to the ends that miss it. At the global route that gave 2,698 and
218 cells, for a worst hold of +5.15 and +5.06 ps and the same setup
slack. With a margin above zero, the repair also pads ends that already
meet that margin, and this padding made 3,800 of T8's cells.

The clock stage and the global route stage now repair hold to a margin just
under zero (-0.01 ps). The ECO keeps its margin of 3 ps on extracted wires.

The clock tree
==============

The tree was read after the clock stage and before its repair, at both
corners in one session. The partition clock pins and the top's registers
arrive as the following table gives (late latency, ps).

============================  ======  ======
Sink                          SS      FF
============================  ======  ======
u_shard0..3/clk               194-205 118-131
u_link/clk                    163     104
Top registers, mean of group  400-411 241-248
============================  ======  ======

The partitions' timing views give their own trees as follows (ps, from the
clock pin, at the smallest input slew).

=========  =====================  =====================  =====================
View       SS (min, max)          TT (min, max)          FF (min, max)
=========  =====================  =====================  =====================
stb_shard  117, 189               87, 139                69, 111
stb_link   152, 236               115, 177               94, 144
=========  =====================  =====================  =====================

The builder balances each partition pin at the view's largest latency, and
it does so at both corners: the top's registers lie 196 ps (SS) and 113 ps
(FF) after the shards' pins, against 189 and 111 ps in the view. The west
merge is clocked 118 to 135 ps after the shards' pins at FF, at the clock
stage and at the global route, so the 170 ps of the earlier probe on T5's
tree is not seen on T8's. The boundary stages need little delay: 9 ends
from the partitions had under 5 ps at the clock stage, and 219 had under
10 ps at the global route, where the worst missed by 5.1 ps.

The tree is deep. u_shard3 lies furthest from the clock port, and its pin
can't be reached in much under 190 ps at SS. With the shard's 195 ps inside,
the whole tree must reach about 400 ps. Built without the partitions, the
top's registers alone came to 316 to 331 ps. The derates of 5% early and
late then cost 0.1 times the latency wherever a clock path is not shared.

The 1,927 ends under 5 ps at the clock stage fall into two groups, as the
following table shows.

======================================  =====  ==========  ========  ========
Ends                                    Count  Mean slack  Capture   CRPR
======================================  =====  ==========  ========  ========
Input ports to ingress and router (SS)  1,063  -29.3 ps    377 ps    0
Scan shift, register to register (FF)   853    +2.0 ps     244 ps    -19.8 ps
Partitions to top stages (FF)           9      +2.2 ps     244 ps    -8.9 ps
======================================  =====  ==========  ========  ========

An input port's minimum delay counts from a reference register's early
latency, and a capture is timed at its own late latency, with no common
path credited between them. The worst path of the clock stage shows this.

::

    345.6   u_ingress.g_queue[0]..data[19]/CLK  (reference, early)
    374.9   data arrival time                   (md_data[25], input buffer)
    407.2   u_ingress.g_queue[1]..g_entry[0].data[23]/CLK  (late)
    -45.6   slack (VIOLATED)                    (Corner: SS)

The same session with derates set to 1.0 left 657 ends under 5 ps, none of
them a scan path, and a worst slack of -6.0 ps. The delay that the tree
forces is therefore in the derates on a tree that the floorplan makes about
400 ps long, and no setting of the builder changed that. The following
table lists the tries, with the latest sink that the builder reports and
the delay cells of the clock stage's repair. The last three rows repair
only the ends that miss the margin, and compare with the row above them.

=============================================  ===========  ===========
Tree (clock stage)                             Latest (ps)  Delay cells
=============================================  ===========  ===========
T8 as built (max skew 25 ps)                   398          1,675
No skew limit                                  388          1,384
Max skew 60 ps, useful skew 40 ps              388          1,492
Sink clusters of 40 um at most                 392          1,570
Sink clusters of 32 sinks                      407          1,899
Root buffer BUFx16f                            395          1,773
Partitions on a trunk of their own             580          --
T8 as built, missing ends only                 398          1,309
Ingress gates one level up                     398          1,287
Ingress gates two levels up                    398          1,572
=============================================  ===========  ===========

The skew limits and cluster sizes moved the count by noise alone. Taking
the ingress queues' gates higher clocks the registers that take md_data
earlier, but it shifts the mean that port budgets count from, and scan
paths out of those registers then miss instead. The partitions' own trunk
reached their pins no sooner (168 to 199 ps at SS), and the top's tree
behind it missed its slew limit at the gated branches, which are not
balanced when the trees are named.

Delay at the input ports
========================

With the margin alone the clock stage still added 1,631 cells, most of them
one at each input-port end. md_data reaches all 16 entries of the four
ingress queues, and every entry misses by about the same amount, so the
delay belongs on the port's own net ahead of its fanout.

The clock stage therefore adds a chain of delay cells between each input
port that misses hold and its port buffer, after the setup repair and
before the general hold repair. The chain grows one size a round (HB1 to
HB4, then a second cell) until the port's worst hold slack at SS and FF
reaches 20 ps. In a first run with a target of 5 ps, global routes and
extracted wires took up to 13 ps from these ends, and port ends reached the
ECO at -8.0 ps. A port grows only while its setup slack at SS is 75 ps
above the design's worst, since one step added up to 68 ps there.

On the same tree, 996 port ends missed hold after the setup repair. The
following table gives the chains that the step built on 173 ports (49 of
md_data, 124 of cmd_data), 249 cells in all.

==========  =====
Chain       Ports
==========  =====
HB1         6
HB2         18
HB3         37
HB4         36
HB4, HB1    76
==========  =====

The setup floor held back ord_ready, which got no cell, and cmd_data[10]
and cmd_data[11], which stopped at HB1 with -14.5 and -11.9 ps. The general
repair takes their loads. The worst setup from a treated port was 213.6 ps
at SS, against 140.1 ps for the design. The worst path of the clock stage
above now runs as follows (FF, its worst corner after the step).

::

      0.7  213.0 v md_data[25] (in)
     31.9  244.9 v port_hold3899/Y (HB4xp67_ASAP7_75t_L)
     12.3  257.2 v port_hold4065/Y (HB1xp67_ASAP7_75t_L)
     21.4  278.6 v input2644/Y (BUFx2_ASAP7_75t_L)
      1.3  279.9 v u_ingress.g_queue[3]..g_entry[0].data[23]/D
     22.2   slack (MET)

Results
=======

The following table gives the ends under the margin before each stage's
hold repair and the delay cells added, for T9 with the margin alone and
with the delay at the ports. The clock stage's ends are counted before the
port step, and its cells include 7 that the setup repair added.

==========  =============  ===========  =============  ===========
Stage       Ends (margin)  Cells        Ends (ports)   Cells
==========  =============  ===========  =============  ===========
Clock tree  1,153          1,631        1,152          732
Global      55             555          129            540
ECO         0              0            --             0
Total                      2,186                       1,272
==========  =============  ===========  =============  ===========

At the clock stage 249 cells are the ports' chains and 476 are the general
repair's, on 159 ends. No port end missed hold at the global route or the
ECO. The top has 17,581 cells and 3,096 um2 (18,495 and 3,140 with the
margin alone). On extracted wires the worst hold was +0.41 ps and the worst
setup +135.9 ps, so the ECO's repair round did not run. Sign-off's timing
group gave the figures in the following table.

==============  ===========  ==========  =======
Run             Setup (ps)   Hold (ps)   Verdict
==============  ===========  ==========  =======
T8              +153.6       +6.9        PASS
T9, margin      +146.7       +4.8        PASS
T9, ports       +147.2       +0.07       PASS
==============  ===========  ==========  =======

The worst setup path at sign-off starts at rst_n, whose budget the step
does not touch. The worst hold end is a scan path at FF, as before, from
u_merge_west.u_stream_queue.g_entry[0].data[28] to g_entry[4].data[61]/SI.
The flow's last report gave that end +0.72 ps, so sign-off read it 0.65 ps
lower, and the top now passes hold with almost nothing in hand.

Ends that remain
================

After the port step the clock stage still has 156 scan shift ends that miss
hold, by up to 7.4 ps at FF. Each runs from a register's QN straight to the
next SI, between a free leaf and a leaf behind a clock gate, which the
builder balances coarsely. The worst one shows the skew.

::

    210.1   u_merge_west.reject_group[3]/CLK       (launch, free leaf)
    241.8   data arrival time                      (QN to SI, 31.7 ps)
    246.9   u_merge_west.g_queue[0]..g_entry[0].data[58]/CLK  (behind u_gate)
    -10.7   clock reconvergence pessimism
     -7.3   slack (VIOLATED)                       (Corner: FF)

On global routes the tree's latencies change, and 130 ends miss before the
repair of that stage: 78 scan ends and 52 ends of the top's boundary
stages behind the partitions' outputs (20 of u_shard0's responses into the
west merge, 14 of u_shard1's fire data, 6 of its control data and a few
more). No input port is among them. The worst is a response of u_link,
whose capture register is clocked 183 ps after the link's pin.

::

    105.1   u_link/clk                             (launch, FF)
    273.9   data arrival time                      (u_link/rsp_data[42], view)
    287.8   u_merge_east.link_data_stage[42]/CLK   (capture)
    -13.3   clock reconvergence pessimism
    -14.7   slack (VIOLATED)                       (Corner: FF)

The general repair puts about three cells on each of these ends, because it
also pads ends that meet hold by a few ps. In a rerun of the clock stage's
repair, 155 missing ends drew 477 cells, and 301 of them went to scan ends
that met hold by 0 to 5 ps. The global route stage added 534 buffers for
124 ends, since the delay cells are barred there. The following table gives
tries of the general repair alone, at the clock stage on the tree with the
first port step (target 5 ps), and at the global route on a clock stage
database with the port step.

=====================================================  ===========  ===========
Hold repair                                            Clock stage  Global
=====================================================  ===========  ===========
Margin -0.01 ps (flow)                                 477          465
Margin -2 ps (-0.35 ps left)                           151          --
Margin -0.01 ps, delay cells freed                     --           411
Margin -0.01 ps, missing ends only                     177          168
=====================================================  ===========  ===========

Only the last row cuts the count without leaving ends that miss. Its option
is the layout tool's own, no OpenROAD option, so it would go with the
tool's settings, whose files are inputs of every stage of every level. With
it the top would come to about 600 delay cells by these counts.

The ECO runs only when the routed worst hold is below zero, and then repairs
to 3 ps. In a run with the setup floor at 40 ps, routing left 14 scan ends
under 3 ps (worst -1.8 ps), and the ECO added 767 buffers. Sign-off
then failed on slew at two scan_in nets into u_shard2 (365 and 350 ps
against 320 ps), which the ECO's own check passed. The same database
repaired to -0.01 ps took 2 cells for a worst hold of +1.6 ps. The run
above reached the ECO at +0.41 ps, so the ECO did not run. Whether it runs
therefore turns on a fraction of a ps at the scan ends.

Not checked
===========

The rest of sign-off did not run, and the GDS was not streamed again.
Flat timing with the partitions' netlists, the scan shift and four-state
runs, and the proof of the new netlist were not run. The slew failure of
the 40 ps run was not traced to the ECO's cells, and the 13 ps that the
port target allows for was seen on one run only.

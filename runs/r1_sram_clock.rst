.. ===========================================================================
.. r1_sram_clock.rst    Run R1, SRAM clock pins and hold
.. ===========================================================================

==========================================
R1  SRAM clock pins and hold repair
==========================================

The first clock tree of the shard hung the four SRAM clock pins (25 fF each)
straight on register leaf nets. Those leaves slowed down (one BUFx4 leaf
reached 74 ps), and hold repair at the fast corner stopped at its limit of
5,076 buffers with 6,177 endpoints still short: 4,084 scan inputs, 1,686
data pins behind input ports and 475 SRAM inputs. The fakeram inputs need
50 ps of hold, while their setup slack at the slow corner is 110 to 140 ps
and the read data has over 700 ps.

The SRAM clock pins are now disconnected before the tree is built, and each
is fed by its own BUFx6f taken from the tree three levels above its nearest
register leaf, which clocks the SRAM about two buffer delays ahead of its
flops. The hold margin of the repair went from 10 to 5 ps. Delaying the
SRAM clock instead (four buffers after the leaf) made SRAM input hold worse
by 130 ps and was reverted.

==========================================  ============  ===========  ===========
Tree                                        Hold buffers  Ends short   Utilization
==========================================  ============  ===========  ===========
SRAM pins on register leaves, margin 10 ps  5,076 (cap)   6,177        71.1%
Own buffer three levels up, margin 5 ps     3,749         3,735        69.7%
==========================================  ============  ===========  ===========

The second tree met hold (R3: +4.6 ps after extraction). The link took the
same scripts; its hold buffers fell from 4,966 to 4,318 once the hold-delay
cells were allowed for hold repair only. Hold slack at sign-off stays at 4
to 5 ps at both partitions, and input-port paths drive most of the hold
buffers, because the capture flops behind clock gates sit late against the
mean clock arrival while the minimum input delay is 0.

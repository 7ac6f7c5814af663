.. ===========================================================================
.. m1_mutants.rst    Runs M1 to M3, mutants of the top testbench
.. ===========================================================================

==========================================
M1-M3  Mutants of the top testbench
==========================================

The first mutant run of the top (M1) caught 25 of the 30 mutants drawn over
all modules, one short of the bar of 85%, and passed the control draw. The
survivors and the tests that answer them are listed in the following
table.

=====  ===================================================  ==================================================
No.    Mutant                                               Answer
=====  ===================================================  ==================================================
12     Store allocation compare, bit 0 inverted             The interface now states lowest-index allocation;
                                                            the full run checks indices 0 to 511, reuse after
                                                            removal and both banks. Caught.
29     Released flag of group 617 stuck at 1                The reset_core run uses all 1,024 groups after a
                                                            core reset in mid-traffic. Caught.
14     Reset of the link's cancel scan held off             Survives, and no port test can catch it. Only
                                                            the scan's visit flag loses its reset. A visit
                                                            held across a core reset is taken in the link's
                                                            first ready cycle for group 0, which the reset and
                                                            sweep have cleared, while nothing else asks for
                                                            the bank. Every run gave the same port trace with
                                                            and without it.
19     Link response credits, bit 1 inverted                The interface states a sustained rate of three link
                                                            responses in five cycles (section 5). The rate run
                                                            sends 64 CLOSEs of free groups back to back and
                                                            allows 107 cycles for their GROUP_CLOSED. Caught.
23     Refused AHB access also loads the request registers  The interface states that a refused access leaves
                                                            a cut write alone for clk periods up to 40 ns
                                                            (section 9). The reset_bus run cuts a SEQ_LO write
                                                            at 20 bus cycles with clk at 40 ns and follows it
                                                            with a refused halfword CTRL write. Caught.
=====  ===================================================  ==================================================

With those tests the same draw caught 27 of 30 and 17 of 20 in the control
draw. Run M2 repeated the check on the split response merge (commit
c85d574), where the draw moved: 90% of the draw over all modules and 80% of
the control draw, with 100% of lines and 99.6% of branches covered. The
link's own run draws from the link's modules alone. It caught 24 of 30 in
run L4, and 90% of both draws in run L6 on the testbench with these
answers, so the link's open row was removed.

Run M3 answered the three survivors of M2 that change only cycle counts.
Each mutant was first applied through the draw's own mutated netlist, which
selects one mutant by number, and the changed testbench was run on it. The
figures are given in the following table.

==============================================  ===========  ===========  =========
Check                                           Design       Mutant       Bound
==============================================  ===========  ===========  =========
64 GROUP_CLOSED, first to last (cycles)         94           157 (19)     107
CTRL after a refused write, clk at 40 ns        1            0 (23)       1
Cut SEQ_LO writes that took effect, of 20       7            0 (23)       --
Port trace of all 12 runs                       --           same (14)    --
==============================================  ===========  ===========  =========

With the mutant of row 23, the refused halfword write loads the request
registers while the cut write is still on its way to the core, so the core
writes the SEQ_LO data into CTRL and clears the enable. Cut writes at bus
cycles 13 to 19 reach the core after the bus half has left its reset. At
1,176 ps the core takes the cut write within three clk cycles, long before
the bus half can start another access, so the mutant shows only with clk
slowed.

The draw with these tests caught 29 of 30 over all modules and 16 of 20 in
the control draw, with the survivor of row 14 left. The rate of link
responses was measured for GROUP_CLOSED alone. OCO_CANCELLED of a suppressed
fire leaves through the same queue and credits but was not measured.

.. ===========================================================================
.. m1_mutants.rst    Runs M1 and M2, mutants of the top testbench
.. ===========================================================================

==========================================
M1, M2  Mutants of the top testbench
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
14     Reset of the link's cancel scan held off             Still survives. After a core reset the sweep has
                                                            cleared every group, so a stale visit cancels
                                                            nothing; only cycle counts change.
19     Link response credits, bit 1 inverted                Still survives. The link then uses two of its four
                                                            credits and never sends without one; only cycle
                                                            counts change, and the interface sets no
                                                            throughput for link responses.
23     Refused AHB access also loads the request registers  Still survives. The error response still wins, and
                                                            the core acts only on a new request, so no port
                                                            shows a difference within the interface's reset
                                                            lengths.
=====  ===================================================  ==================================================

With those tests the same draw caught 27 of 30 and 17 of 20 in the control
draw. Run M2 repeated the check on the split response merge (commit
c85d574), where the draw moved: 90% of the draw over all modules and 80% of
the control draw, with 100% of lines and 99.6% of branches covered. The
link's own run draws from the link's modules alone. It caught 24 of 30 in
run L4, and 90% of both draws in run L6 on the testbench with these
answers, so the link's open row was removed.

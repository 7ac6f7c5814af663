.. ===========================================================================
.. q2_cancel_scan_probe.rst    Run Q2, the resting leg's cancel by shard
.. ===========================================================================

==============================================
Q2  The resting leg's cancel, by shard and leg
==============================================

Run Q2 measured the time from a releasing child order to the resting other
leg's OCO_CANCELLED that the Guiyang-STB interface, section 7, and the
specification, section 4.3, bound at 48 cycles, or 80 when both legs are on
one shard. It ran the top's RTL of both revisions at commit 99fb3fd (the
revision through its patch) in the simulator with one probe task added
to a scratch copy of the top testbench, listed at the end of this record.
Each case places 64 groups, spread over the 32 scan blocks, with the
releasing leg a buy stop on shard 0 and the other leg resting, then fires
the releasing legs one at a time at an idle block, with rsp_ready and
ord_ready at 1 and a random wait of 0 to 40 cycles between releases; the
reference model checked every response.

===========================  ============  =============  ===============
Case                         Releasing     Resting leg    Cycles, both
                             leg                          revisions
===========================  ============  =============  ===============
Legs on different shards     leg 0         shards 1 to 3  14 to 47
Legs on different shards     leg 1         shards 1 to 3  13 to 47
Both legs on shard 0         leg 1         shard 0        13 to 45
Both legs on shard 0         leg 0         shard 0        46 to 77
===========================  ============  =============  ===============

The link sends at most one cancel to a shard in a visit of the scan,
record 0 first, and cancels the winner's own record too. With both legs on
one shard and leg 0 releasing, the first visit cancels leg 0's own record
and leg 1's cancel waits a pass of 32 cycles for the next; the 80 cycles
of the documents are two passes and the 16 cycles of the cancel, its
removal and the response, a bound from that order, of which Q2 saw up to
77. In every case each released group gave one child order and one
OCO_CANCELLED, and the bench passed.

The probe task, as a difference against the testbench of commit 99fb3fd:

.. code-block:: diff

   --- a/tb/stb_top_tb.sv
   +++ b/tb/stb_top_tb.sv
   @@ -1755,6 +1755,28 @@
                expect_final(fillers[k], RSP_ACCEPTED);
        endtask
    
   +
   +    // Probe: releasing child order to the resting leg's OCO_CANCELLED
   +    task automatic test_probe_f();
   +        int a[64], b[64];
   +        int same = 1, rel = 0;
   +        void'($value$plusargs("same=%d", same));
   +        void'($value$plusargs("rel=%d", rel));
   +        init_prices();
   +        for (int i = 0; i < 64; i++) begin
   +            int g = (i * 16 + i) % 1024;
   +            leg_ok(a[i], instr_at(0, i), 0, 1005, g, rel);
   +            leg_ok(b[i], same ? instr_at(0, (i + 32) % 64) : instr_at(1 + i % 3, i), 0, 900000, g, 1 - rel);
   +            $display("PROBE group=%0d release=%0d rest=%0d", g, a[i], b[i]);
   +        end
   +        wait_quiet();
   +        for (int i = 0; i < 64; i++) begin
   +            send_update(make_tob(instr_at(0, i), 1, 900, 1, 1100));
   +            wait_quiet();
   +            wait_cycles(urange(0, 40));
   +        end
   +    endtask
   +
        // A placement accepted after a CANCEL that removes a trigger of its shard
        // takes effect after that removal, so at a full store it finds the freed
        // entry and is ACCEPTED with its index (interface sections 4 and 5;
   @@ -3618,6 +3640,7 @@
                "workload":     test_workload();
                "oco":          test_oco();
                "full":         test_full();
   +            "probe_f":      test_probe_f();
                "cancel":       test_cancel();
                "sides":        test_sides();
                "seq":          test_sequence();

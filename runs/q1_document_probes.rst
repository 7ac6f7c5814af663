.. ===========================================================================
.. q1_document_probes.rst    Run Q1, port timings behind the interface text
.. ===========================================================================

==========================================
Q1  Port timings behind the interface text
==========================================

Run Q1 gave the cycle figures that the Guiyang-STB interface, sections 4
and 7, and the specification, section 4.3, state for the owed-cancel scan
and for a CLOSE of a free group. It ran the top's RTL (commit ef46937) in
the simulator with probe tasks added to a scratch copy of the top
testbench; the probes are not part of the bench and are listed at the end
of this record. Each probe runs at an idle block with rsp_ready and
ord_ready at 1, with the reference model checking every response.

========  ====================================================  ==========
Probe     Measured at the ports                                 Cycles
========  ====================================================  ==========
probe_a   Child order of a releasing leg (shard 0) to the       17 to 47
          OCO_CANCELLED of the other, resting leg (shard 1),
          64 groups spread over the 32 scan blocks, with
          random waits between releases
probe_e   CLOSE transfer of a free group to its GROUP_CLOSED    17
          (8 groups)
probe_b   GROUP_CLOSED ahead of an OCO_CANCELLED of its         none seen
          lifetime: suppressed fires of 16 to 32 groups in
          shards 1 and 3, CLOSEs in both orders and after 0
          to 40 cycles, with 0 to 200 placements crowding the
          east merge (probe_b, probe_c), and resting legs
          firing while their CLOSE's cancels are in flight
          (probe_d)
========  ====================================================  ==========

The spread of probe_a, 30 cycles, is the scan's pass over 32 blocks; the
interface gives 48 cycles, a pass plus the 16 cycles of the shortest case.
probe_d breaks the bench's rule that an update waits for an open command
on its instrument, so the bench reports that rule; its responses were read
from the trace. No probe saw an OCO_CANCELLED leave after its lifetime's
GROUP_CLOSED; the interface's bound of six link responses, and 12 cycles
without competing shard responses, comes from the link's two response
queues of four, which take turns, and the link's response rate of three in
five cycles (interface, section 5), not from a measurement.

The probe tasks, as a difference against the testbench of commit ef46937:

.. code-block:: diff

   --- a/tb/stb_top_tb.sv
   +++ b/tb/stb_top_tb.sv
   @@ -1583,6 +1583,100 @@
                end
        endfunction
    
   +
   +    task automatic test_probe_a();
   +        int a[64], b[64];
   +        init_prices();
   +        for (int i = 0; i < 64; i++) begin
   +            int g = (i * 16 + i) % 1024;
   +            leg_ok(a[i], instr_at(0, i), 0, 1005, g, 0);
   +            leg_ok(b[i], instr_at(1, i), 0, 900000, g, 1);
   +        end
   +        wait_quiet();
   +        for (int i = 0; i < 64; i++) begin
   +            send_update(make_tob(instr_at(0, i), 1, 900, 1, 1100));
   +            wait_quiet();
   +            wait_cycles(urange(0, 40));
   +        end
   +    endtask
   +
   +    task automatic test_probe_b();
   +        int a[32], b[32], f[$];
   +        init_prices();
   +        for (int i = 0; i < 32; i++) begin
   +            leg_ok(a[i], instr_at(1 + 2 * (i % 2), i), 0, 1005, 100 + i, 0);
   +            leg_ok(b[i], instr_at(1 + 2 * (i % 2), i), 0, 1003, 100 + i, 1);
   +        end
   +        wait_quiet();
   +        relax_settle = 1;
   +        for (int i = 0; i < 32; i++)
   +            push_md(make_tob(instr_at(1 + 2 * (i % 2), i), 1, 900, 1, 1010));
   +        wait_cycles(0);
   +        for (int i = 0; i < 32; i++) begin
   +            close_group(100 + i, instr_at(1 + 2 * (i % 2), i), instr_at(1 + 2 * (i % 2), i));
   +            for (int k = 0; k < 0; k++) f.push_back(place(instr_at(2 * (k % 2), 40 + (i % 20)), 0, 0, 900000 + k));
   +        end
   +        wait_quiet();
   +    endtask
   +
   +
   +    task automatic test_probe_c();
   +        int a[32], b[32], f[$];
   +        int wait_n = 0, fill_n = 100, groups = 16, order = 0;
   +        void'($value$plusargs("pw=%d", wait_n));
   +        void'($value$plusargs("pf=%d", fill_n));
   +        void'($value$plusargs("pg=%d", groups));
   +        void'($value$plusargs("po=%d", order));
   +        init_prices();
   +        for (int i = 0; i < groups; i++) begin
   +            leg_ok(a[i], instr_at(1 + 2 * (i % 2), i), 0, 1005, 100 + i, 0);
   +            leg_ok(b[i], instr_at(1 + 2 * (i % 2), i), 0, 1003, 100 + i, 1);
   +        end
   +        wait_quiet();
   +        relax_settle = 1;
   +        for (int k = 0; k < fill_n / 2; k++) f.push_back(place(instr_at(1 + 2 * (k % 2), 40 + (k / 2) % 20), 0, 0, 900000 + k));
   +        for (int i = 0; i < groups; i++)
   +            push_md(make_tob(instr_at(1 + 2 * (i % 2), i), 1, 900, 1, 1010));
   +        wait_cycles(wait_n);
   +        for (int i = 0; i < groups; i++) begin
   +            int j = order ? groups - 1 - i : i;
   +            close_group(100 + j, instr_at(1 + 2 * (j % 2), j), instr_at(1 + 2 * (j % 2), j));
   +        end
   +        for (int k = 0; k < fill_n / 2; k++) f.push_back(place(instr_at(1 + 2 * (k % 2), 40 + (k / 2) % 20), 1, 0, 10 + k));
   +        wait_quiet();
   +    endtask
   +
   +
   +    task automatic test_probe_d();
   +        int a[32], b[32], f[$];
   +        int wait_n = 0, fill_n = 100, groups = 16;
   +        void'($value$plusargs("pw=%d", wait_n));
   +        void'($value$plusargs("pf=%d", fill_n));
   +        void'($value$plusargs("pg=%d", groups));
   +        init_prices();
   +        for (int i = 0; i < groups; i++) begin
   +            leg_ok(a[i], instr_at(1, i), 0, 900000, 100 + i, 0);
   +            leg_ok(b[i], instr_at(3, i), 0, 1005, 100 + i, 1);
   +        end
   +        wait_quiet();
   +        relax_settle = 1;
   +        for (int i = 0; i < groups; i++)
   +            close_group(100 + i, instr_at(1, i), instr_at(3, i));
   +        for (int k = 0; k < fill_n; k++) f.push_back(place(instr_at(1 + 2 * (k % 2), 40 + (k / 2) % 20), k / 40, 0, (k / 40) ? 10 + k : 900000 + k));
   +        wait_cycles(wait_n);
   +        for (int i = 0; i < groups; i++)
   +            push_md(make_tob(instr_at(3, i), 1, 900, 1, 1010));
   +        wait_quiet();
   +    endtask
   +
   +
   +    task automatic test_probe_e();
   +        for (int i = 0; i < 8; i++) begin
   +            close_group(600 + i * 37, instr_at(0, 1), instr_at(1, 1));
   +            wait_quiet();
   +        end
   +    endtask
   +
        task automatic test_full();
            int handles[$], more[$], legs[$], h;
            init_prices();
   @@ -3580,6 +3674,11 @@
                "regs":         test_registers();
                "latency":      test_latency();
                "close":        test_close();
   +            "probe_a":      test_probe_a();
   +            "probe_b":      test_probe_b();
   +            "probe_c":      test_probe_c();
   +            "probe_d":      test_probe_d();
   +            "probe_e":      test_probe_e();
                "oco+close":    begin
                                    test_oco();
                                    wait_quiet();

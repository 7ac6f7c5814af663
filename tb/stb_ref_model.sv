// ============================================================================
// stb_ref_model.sv    Reference model and scoreboard of the trigger book
// ============================================================================

package stb_ref_model_pkg;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int          STORE_ENTRIES  = 512;
    localparam int          GROUPS         = 1024;
    localparam bit [37:0]   SEQ_LIMIT      = 38'h3F_FFFF_FFFF;

    // Child orders that the link may have decided but not yet shown on ord
    // when a GROUP_CLOSED leaves: its output register and three skid entries.
    // A lifetime's own child order can be the last of them.
    localparam int          CLOSE_ORDER_WINDOW = 4;

    localparam bit [3:0]    OP_PLACE       = 4'd1;
    localparam bit [3:0]    OP_CANCEL      = 4'd2;
    localparam bit [3:0]    OP_CLOSE       = 4'd3;

    localparam bit [3:0]    RSP_ACCEPTED   = 4'd1;
    localparam bit [3:0]    RSP_REJECTED   = 4'd2;
    localparam bit [3:0]    RSP_CANCELLED  = 4'd3;
    localparam bit [3:0]    RSP_NOT_FOUND  = 4'd4;
    localparam bit [3:0]    RSP_OCO        = 4'd5;
    localparam bit [3:0]    RSP_CLOSED     = 4'd6;

    localparam bit [3:0]    WHY_ROW_FULL   = 4'd1;
    localparam bit [3:0]    WHY_STORE_FULL = 4'd2;
    localparam bit [3:0]    WHY_SATURATED  = 4'd3;
    localparam bit [3:0]    WHY_BAD        = 4'd4;

    typedef enum int {GROUP_FREE, GROUP_ARMED, GROUP_RELEASED} group_state_e;

    // Placing: sent, no answer yet. Resting: in its row. Doomed: the group
    // released or its lifetime closed, so it ends with OCO_CANCELLED whatever
    // the market does.
    // Fired: crossed, its child order (or suppression) is owed. Done: ended.
    typedef enum int {T_PLACING, T_RESTING, T_DOOMED, T_FIRED, T_DONE} trigger_state_e;

    // ------------------------------------------------------------------------
    // Field access
    // ------------------------------------------------------------------------

    function automatic bit [3:0]  cmd_opcode(bit [127:0] c); return c[3:0];     endfunction
    function automatic bit [7:0]  cmd_instr (bit [127:0] c); return c[11:4];    endfunction
    function automatic bit        cmd_side  (bit [127:0] c); return c[12];      endfunction
    function automatic bit        cmd_type  (bit [127:0] c); return c[13];      endfunction
    function automatic bit [19:0] cmd_stop  (bit [127:0] c); return c[33:14];   endfunction
    function automatic bit [19:0] cmd_limit (bit [127:0] c); return c[53:34];   endfunction
    function automatic bit [23:0] cmd_qty   (bit [127:0] c); return c[77:54];   endfunction
    function automatic bit [23:0] cmd_handle(bit [127:0] c); return c[101:78];  endfunction
    function automatic bit        cmd_oco   (bit [127:0] c); return c[102];     endfunction
    function automatic bit [9:0]  cmd_group (bit [127:0] c); return c[112:103]; endfunction
    function automatic bit        cmd_leg   (bit [127:0] c); return c[113];     endfunction
    function automatic bit        cmd_flag  (bit [127:0] c); return c[114];     endfunction
    function automatic bit [8:0]  cmd_index (bit [127:0] c); return c[123:115]; endfunction

    function automatic bit [3:0]  rsp_code  (bit [63:0] r); return r[3:0];      endfunction
    function automatic bit [23:0] rsp_handle(bit [63:0] r); return r[27:4];     endfunction
    function automatic bit [8:0]  rsp_index (bit [63:0] r); return r[36:28];    endfunction
    function automatic bit [7:0]  rsp_instr (bit [63:0] r); return r[44:37];    endfunction
    function automatic bit        rsp_side  (bit [63:0] r); return r[45];       endfunction
    function automatic bit [3:0]  rsp_reason(bit [63:0] r); return r[49:46];    endfunction
    function automatic bit [9:0]  rsp_group (bit [63:0] r); return r[59:50];    endfunction

    function automatic string code_name(bit [3:0] code);
        case (code)
            RSP_ACCEPTED:  return "ACCEPTED";
            RSP_REJECTED:  return "REJECTED";
            RSP_CANCELLED: return "CANCELLED";
            RSP_NOT_FOUND: return "NOT_FOUND";
            RSP_OCO:       return "OCO_CANCELLED";
            RSP_CLOSED:    return "GROUP_CLOSED";
            default:       return $sformatf("code %0d", code);
        endcase
    endfunction

    function automatic string rsp_text(bit [63:0] r);
        return $sformatf("%s handle=%0d index=%0d instr=%0d side=%0d reason=%0d group=%0d",
                         code_name(rsp_code(r)), rsp_handle(r), rsp_index(r), rsp_instr(r),
                         rsp_side(r), rsp_reason(r), rsp_group(r));
    endfunction

    function automatic string ord_text(bit [127:0] o);
        return $sformatf("handle=%0d instr=%0d side=%0d type=%0d limit=%0d qty=%0d seq=%0d shard=%0d index=%0d",
                         o[23:0], o[31:24], o[32], o[33], o[53:34], o[77:54], o[115:78],
                         o[126:125], o[124:116]);
    endfunction

    // ------------------------------------------------------------------------
    // Book objects
    // ------------------------------------------------------------------------

    typedef class group_epoch;

    class trigger;
        bit [23:0]       handle;
        bit [7:0]        instr;
        bit              side;
        bit              kind;
        bit [19:0]       stop;
        bit [19:0]       limit;
        bit [23:0]       qty;
        bit [37:0]       seq;
        bit              oco;
        bit [9:0]        group;
        bit              leg;
        bit              flag;
        bit [8:0]        index;
        bit              armed;
        bit              cancel_pending;
        bit              skipped;
        trigger_state_e  state;
        group_epoch      epoch;

        // lifecycle without client rules
        bit              may_spare;
        bit              client_cancelled;
        bit              gone;
        longint          gone_cycle;

        function bit [1:0] shard();
            return instr[7:6];
        endfunction

        function bit [127:0] child_order();
            bit [127:0] o;
            o           = '0;
            o[23:0]     = handle;
            o[31:24]    = instr;
            o[32]       = side;
            o[33]       = kind;
            o[53:34]    = kind ? limit : 20'd0;
            o[77:54]    = qty;
            o[115:78]   = seq;
            o[126:116]  = {instr[7:6], index};
            return o;
        endfunction

        function string text();
            return $sformatf("handle=%0d instr=%0d side=%0d stop=%0d seq=%0d index=%0d oco=%0d group=%0d leg=%0d",
                             handle, instr, side, stop, seq, index, oco, group, leg);
        endfunction
    endclass

    // One lifetime of a group, from reset or GROUP_CLOSED to the next
    // GROUP_CLOSED. Placements join the lifetime that is open when they are
    // sent, because the top holds a CLOSE behind earlier placements and an
    // OCO placement behind the CLOSE of its group.
    class group_epoch;
        int              group;
        int              serial;
        group_state_e    state;
        trigger          winner;
        bit              closing;
        bit              finished;
        int              children;
        longint          closed_orders;
        trigger          legs[$];
    endclass

    class command;
        bit [127:0]      data;
        bit [37:0]       seq;
        bit              saturated;
        longint          cycle;
        trigger          target;
        group_epoch      epoch;
        bit              overlap;
    endclass

    class fire_entry;
        trigger          trig;
        int              update;
    endclass

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------

    class stb_ref_model;

        int              slots;
        bit              double_trigger;
        longint          cycle;
        int              errors;
        int              max_errors;

        trigger          rows[256][2][$];
        trigger          by_handle[int];
        trigger          every_handle[int];
        trigger          index_owner[4][STORE_ENTRIES];
        group_epoch      groups[GROUPS];
        command          open_cmds[256][$];
        command          open_closes[$];
        command          open_bad[$];
        fire_entry       fire_q[4][$];
        bit [37:0]       seq_counter;
        bit              saturated;
        int              update_count;

        // counters as the registers should show them
        int unsigned     count_updates[4];
        int unsigned     count_fires[4];
        int unsigned     count_oco[4];
        int unsigned     count_rejects[4];

        // OCO acceptance rule, counted per lifetime on observed outputs alone
        group_epoch      lifetimes[$];
        int              lifetime_serial;
        int              total_children;
        int              close_order_most;

        function new(int row_slots);
            slots      = row_slots;
            max_errors = 20;
            reset();
        endfunction

        function void fail(string message);
            errors++;
            if (errors <= max_errors)
                $display("MISMATCH cycle %0d: %s", cycle, message);
        endfunction

        // --------------------------------------------------------------------
        // Core reset: book, groups, queues and sequence are lost
        // --------------------------------------------------------------------

        function void reset();
            for (int i = 0; i < 256; i++) begin
                rows[i][0].delete();
                rows[i][1].delete();
                open_cmds[i].delete();
            end
            for (int s = 0; s < 4; s++) begin
                fire_q[s].delete();
                for (int x = 0; x < STORE_ENTRIES; x++)
                    index_owner[s][x] = null;
                count_updates[s] = 0;
                count_fires[s]   = 0;
                count_oco[s]     = 0;
                count_rejects[s] = 0;
            end
            lifetimes.delete();
            for (int g = 0; g < GROUPS; g++)
                groups[g] = new_lifetime(g);
            by_handle.delete();
            every_handle.delete();
            open_closes.delete();
            open_bad.delete();
            seq_counter = '0;
            saturated   = 0;
        endfunction

        function group_epoch new_lifetime(int group);
            group_epoch e = new();
            e.group  = group;
            e.serial = lifetime_serial++;
            e.state  = GROUP_FREE;
            return e;
        endfunction

        // A load does not end saturation; only a core reset does.
        function void load_sequence(bit [37:0] value);
            seq_counter = value;
            if (value >= SEQ_LIMIT)
                saturated = 1;
        endfunction

        // --------------------------------------------------------------------
        // Queries for the stimulus
        // --------------------------------------------------------------------

        function int row_count(int instr, int side);
            int n = 0;
            foreach (rows[instr][side][k])
                if (rows[instr][side][k].state == T_RESTING)
                    n++;
            return n;
        endfunction

        function int shard_resting(int shard);
            int n = 0;
            for (int x = 0; x < STORE_ENTRIES; x++)
                if (index_owner[shard][x] != null && index_owner[shard][x].state == T_RESTING)
                    n++;
            return n;
        endfunction

        function trigger find(int handle);
            if (by_handle.exists(handle))
                return by_handle[handle];
            return null;
        endfunction

        function int open_count();
            int n = open_closes.size() + open_bad.size();
            for (int i = 0; i < 256; i++)
                n += open_cmds[i].size();
            return n;
        endfunction

        function int owed_count();
            int n = 0;
            for (int s = 0; s < 4; s++)
                n += fire_q[s].size();
            foreach (by_handle[h])
                if (by_handle[h].state == T_DOOMED || by_handle[h].state == T_FIRED)
                    n++;
            return n;
        endfunction

        // Fires still owed by shard s, OCO legs included
        function int owed_fires(int shard);
            return fire_q[shard].size();
        endfunction

        function bit group_settled(int group);
            group_epoch e = groups[group];
            foreach (e.legs[k])
                if (e.legs[k].state == T_FIRED || e.legs[k].state == T_DOOMED || e.legs[k].state == T_PLACING)
                    return 0;
            return 1;
        endfunction

        // Every accepted leg has had its final outcome, so CLOSE may be sent.
        function bit group_ended(int group);
            group_epoch e = groups[group];
            foreach (e.legs[k])
                if (e.legs[k].state != T_DONE)
                    return 0;
            return 1;
        endfunction

        // --------------------------------------------------------------------
        // Command transfer
        // --------------------------------------------------------------------

        // An OCO placement joins the open lifetime of its group. A second live
        // leg of one number in a lifetime is cancelled, and which of two
        // overlapping legs is the second depends on the order of their ARMs
        // at the link. A leg cancelled by the client on another shard can
        // still be recorded when the new ARM arrives, because its DISARM
        // travels on another control lane.
        function void bind_leg(command c);
            group_epoch e   = groups[cmd_group(c.data)];
            bit         leg = cmd_leg(c.data);
            c.epoch = e;
            foreach (e.legs[k]) begin
                trigger u = e.legs[k];
                if (u.leg != leg)
                    continue;
                if (u.state != T_DONE) begin
                    u.may_spare = 1;
                    c.overlap   = 1;
                end else if (u.client_cancelled && u.shard() != cmd_instr(c.data) >> 6) begin
                    c.overlap = 1;
                end
            end
            for (int i = 0; i < 256; i++)
                foreach (open_cmds[i][k])
                    if (open_cmds[i][k].epoch == e && cmd_opcode(open_cmds[i][k].data) == OP_PLACE &&
                        cmd_leg(open_cmds[i][k].data) == leg) begin
                        open_cmds[i][k].overlap = 1;
                        c.overlap = 1;
                    end
        endfunction

        function void cmd_sent(bit [127:0] data);
            command c = new();
            c.data  = data;
            c.cycle = cycle;
            case (cmd_opcode(data))
                OP_PLACE: begin
                    if (cmd_oco(data))
                        bind_leg(c);
                    if (saturated || seq_counter >= SEQ_LIMIT) begin
                        saturated   = 1;
                        c.saturated = 1;
                    end else begin
                        c.seq       = seq_counter;
                        seq_counter = seq_counter + 1;
                        if (seq_counter >= SEQ_LIMIT)
                            saturated = 1;
                    end
                    open_cmds[cmd_instr(data)].push_back(c);
                end
                OP_CANCEL: begin
                    foreach (rows[cmd_instr(data)][cmd_side(data)][k]) begin
                        trigger t = rows[cmd_instr(data)][cmd_side(data)][k];
                        if (t.index == cmd_index(data) && t.handle == cmd_handle(data))
                            t.cancel_pending = 1;
                    end
                    open_cmds[cmd_instr(data)].push_back(c);
                end
                OP_CLOSE: begin
                    c.epoch = groups[cmd_group(data)];
                    c.epoch.closing = 1;
                    groups[cmd_group(data)] = new_lifetime(cmd_group(data));
                    open_closes.push_back(c);
                end
                default: begin
                    open_bad.push_back(c);
                end
            endcase
        endfunction

        // --------------------------------------------------------------------
        // Market update transfer
        // --------------------------------------------------------------------

        function void md_sent(bit [127:0] data);
            bit [7:0]   instr      = data[7:0];
            bit         last_trade = data[8];
            bit         pv_a       = data[9];
            bit         pv_b       = data[10];
            bit [19:0]  px_a       = data[30:11];
            bit [19:0]  px_b       = data[50:31];
            bit         present[2];
            bit [19:0]  reference[2];
            trigger     fired[$];
            trigger     kept[$];

            update_count++;
            count_updates[instr[7:6]]++;

            // reference price of each side
            present[0]   = last_trade ? pv_a : pv_b;
            reference[0] = last_trade ? px_a : px_b;
            present[1]   = pv_a;
            reference[1] = px_a;

            for (int side = 0; side < 2; side++) begin
                kept.delete();
                foreach (rows[instr][side][k]) begin
                    trigger t = rows[instr][side][k];
                    bit crossed = present[side] &&
                                (side == 0 ? reference[side] >= t.stop : reference[side] <= t.stop);
                    bit fire    = crossed;
                    // Only a last-trade print with a trade present arms, fires or disarms.
                    if (double_trigger && t.flag) begin
                        if (!last_trade || !present[side]) begin
                            fire = 0;
                        end else if (crossed && !t.armed) begin
                            t.armed = 1;
                            fire    = 0;
                        end else if (!crossed) begin
                            t.armed = 0;
                        end
                    end
                    if (fire)
                        fired.push_back(t);
                    else
                        kept.push_back(t);
                end
                rows[instr][side] = kept;
            end

            // fire order within one update
            for (int a = 1; a < fired.size(); a++)
                for (int b = a; b > 0 && fired[b].seq < fired[b-1].seq; b--) begin
                    trigger swap = fired[b];
                    fired[b]     = fired[b-1];
                    fired[b-1]   = swap;
                end

            foreach (fired[k]) begin
                trigger t = fired[k];
                index_owner[t.shard()][t.index] = null;
                if (t.state == T_DOOMED)
                    continue;
                t.state = T_FIRED;
                if (!t.oco || t.epoch.state != GROUP_RELEASED) begin
                    fire_entry e = new();
                    e.trig   = t;
                    e.update = update_count;
                    fire_q[t.shard()].push_back(e);
                end
            end
        endfunction

        // --------------------------------------------------------------------
        // Child order transfer
        // --------------------------------------------------------------------

        function void release_group(trigger winner);
            group_epoch e = winner.epoch;
            e.winner   = winner;
            e.state    = GROUP_RELEASED;
            foreach (e.legs[k]) begin
                trigger t = e.legs[k];
                if (t == winner)
                    continue;
                if (t.state == T_RESTING)
                    t.state = T_DOOMED;
                else if (t.state == T_FIRED)
                    t.skipped = 1;
            end
        endfunction

        function void ord_seen(bit [127:0] data);
            bit [1:0]   shard  = data[126:125];
            int         found  = -1;
            trigger     t;

            count_fires[shard]++;
            total_children++;

            foreach (fire_q[shard][k])
                if (fire_q[shard][k].trig.handle == data[23:0]) begin
                    found = k;
                    break;
                end

            if (found < 0) begin
                t = every_handle.exists(data[23:0]) ? every_handle[data[23:0]] : null;
                fail($sformatf("child order not owed by any fired trigger of shard %0d: %s (%s)",
                               shard, ord_text(data),
                               t == null ? "no such trigger" :
                               $sformatf("%s, state %s%s", t.text(), t.state.name(),
                                         t.gone ? ", gone at its lifetime's GROUP_CLOSED (P2)" : "")));
                if (t != null && t.oco && t.epoch != null) begin
                    t.epoch.children++;
                    if (t.epoch.children > 1)
                        fail($sformatf("P1: OCO group %0d released %0d child orders in one lifetime (leg %s)",
                                       t.group, t.epoch.children, t.text()));
                end
                return;
            end

            // Fires of one shard leave in order; only a suppressed OCO leg may be skipped.
            for (int k = 0; k < found; k++) begin
                trigger s = fire_q[shard][k].trig;
                if (!s.oco) begin
                    fail($sformatf("child order %s left before the owed fire %s of shard %0d",
                                   ord_text(data), s.text(), shard));
                    s.state = T_DONE;
                    by_handle.delete(s.handle);
                end else if (s.epoch.winner == null && !s.epoch.closing && !s.may_spare) begin
                    fail($sformatf("OCO leg %s passed without a child order while its group was not released",
                                   s.text()));
                end else begin
                    s.skipped = 1;
                end
            end
            t = fire_q[shard][found].trig;
            for (int k = 0; k <= found; k++)
                void'(fire_q[shard].pop_front());

            if (data !== t.child_order())
                fail($sformatf("child order fields: seen %s, expected %s",
                               ord_text(data), ord_text(t.child_order())));

            if (t.oco) begin
                t.epoch.children++;
                if (t.epoch.children > 1)
                    fail($sformatf("P1: OCO group %0d released %0d child orders in one lifetime (leg %s)",
                                   t.group, t.epoch.children, t.text()));
                if (t.epoch.finished) begin
                    int after = int'(total_children - t.epoch.closed_orders);
                    if (after > close_order_most)
                        close_order_most = after;
                    if (after > CLOSE_ORDER_WINDOW)
                        fail($sformatf("P2: child order of leg %s came %0d child orders after its lifetime's GROUP_CLOSED",
                                       t.text(), after));
                end
                if (t.skipped)
                    fail($sformatf("OCO leg %s released after its group was already released", t.text()));
                if (t.epoch.winner != null && t.epoch.winner != t)
                    fail($sformatf("second child order for group %0d: %s after %s",
                                   t.group, t.text(), t.epoch.winner.text()));
                else if (t.epoch.winner == null)
                    release_group(t);
            end
            t.state = T_DONE;
            by_handle.delete(t.handle);
        endfunction

        // --------------------------------------------------------------------
        // Response transfer
        // --------------------------------------------------------------------

        function void check_common(bit [63:0] r, command c, trigger t);
            if (rsp_handle(r) != cmd_handle(c.data))
                fail($sformatf("response handle: seen %s for command handle %0d", rsp_text(r), cmd_handle(c.data)));
            if (rsp_side(r) != cmd_side(c.data))
                fail($sformatf("response side: seen %s, command side %0d", rsp_text(r), cmd_side(c.data)));
            if (t != null && t.oco && rsp_code(r) != RSP_NOT_FOUND && rsp_group(r) != t.group)
                fail($sformatf("response group: seen %s, leg group %0d", rsp_text(r), t.group));
        endfunction

        function void answer_place(bit [63:0] r, command c);
            bit [7:0]   instr = cmd_instr(c.data);
            bit         side  = cmd_side(c.data);
            int         shard = instr[7:6];
            int         row_sure = 0;
            int         row_maybe = 0;
            int         store_sure = 0;
            int         store_maybe = 0;
            bit         may_row, may_store, must_reject;
            bit [3:0]   code = rsp_code(r);
            bit [3:0]   why  = rsp_reason(r);
            trigger     t;

            // Row and store occupancy when the shard ran the placement
            foreach (rows[instr][side][k]) begin
                trigger o = rows[instr][side][k];
                if (o.state == T_RESTING && !o.cancel_pending)
                    row_sure++;
                else
                    row_maybe++;
            end
            for (int x = 0; x < STORE_ENTRIES; x++)
                if (index_owner[shard][x] != null) begin
                    if (index_owner[shard][x].state == T_RESTING && !index_owner[shard][x].cancel_pending)
                        store_sure++;
                    else
                        store_maybe++;
                end
            store_maybe += fire_q[shard].size();
            for (int i = shard * 64; i < shard * 64 + 64; i++)
                foreach (open_cmds[i][k])
                    if (open_cmds[i][k] != c && cmd_opcode(open_cmds[i][k].data) == OP_PLACE)
                        store_maybe++;

            may_row     = row_sure + row_maybe >= slots;
            may_store   = store_sure + store_maybe >= STORE_ENTRIES;
            must_reject = row_sure >= slots || store_sure >= STORE_ENTRIES;

            t = new();
            t.handle = cmd_handle(c.data);
            t.instr  = instr;
            t.side   = side;
            t.kind   = cmd_type(c.data);
            t.stop   = cmd_stop(c.data);
            t.limit  = cmd_limit(c.data);
            t.qty    = cmd_qty(c.data);
            t.seq    = c.seq;
            t.oco    = cmd_oco(c.data);
            t.group  = cmd_group(c.data);
            t.leg    = cmd_leg(c.data);
            t.flag   = cmd_flag(c.data);
            check_common(r, c, t);

            if (c.saturated) begin
                if (code != RSP_REJECTED || why != WHY_SATURATED)
                    fail($sformatf("placement after saturation: seen %s, expected REJECTED SEQ_SATURATED", rsp_text(r)));
                if (code == RSP_REJECTED)
                    count_rejects[shard]++;
                return;
            end

            if (code == RSP_REJECTED) begin
                count_rejects[shard]++;
                if (why == WHY_STORE_FULL && row_sure >= slots)
                    fail($sformatf("STORE_FULL for a full row, ROW_FULL takes precedence: %s", rsp_text(r)));
                if (why == WHY_ROW_FULL && !may_row)
                    fail($sformatf("ROW_FULL with %0d triggers in the row: %s", row_sure + row_maybe, rsp_text(r)));
                else if (why == WHY_STORE_FULL && !may_store)
                    fail($sformatf("STORE_FULL with at most %0d entries in use: %s", store_sure + store_maybe, rsp_text(r)));
                else if (why != WHY_ROW_FULL && why != WHY_STORE_FULL)
                    fail($sformatf("placement rejected for reason %0d: %s", why, rsp_text(r)));
                return;
            end

            if (code != RSP_ACCEPTED) begin
                fail($sformatf("placement answered %s", rsp_text(r)));
                return;
            end
            if (must_reject)
                fail($sformatf("placement accepted into a full %s (row %0d, store %0d): %s",
                               row_sure >= slots ? "row" : "store", row_sure, store_sure, rsp_text(r)));

            t.index = rsp_index(r);
            if (index_owner[shard][t.index] != null &&
                index_owner[shard][t.index].state == T_RESTING &&
                !index_owner[shard][t.index].cancel_pending)
                fail($sformatf("store index %0d of shard %0d given twice: new %s, resting %s",
                               t.index, shard, t.text(), index_owner[shard][t.index].text()));

            t.state = T_RESTING;
            index_owner[shard][t.index] = t;
            by_handle[t.handle] = t;
            every_handle[t.handle] = t;

            // stop-price order, ties by arrival
            begin
                int at = rows[instr][side].size();
                foreach (rows[instr][side][k])
                    if (side == 0 ? t.stop < rows[instr][side][k].stop : t.stop > rows[instr][side][k].stop) begin
                        at = k;
                        break;
                    end
                rows[instr][side].insert(at, t);
            end

            if (t.oco) begin
                group_epoch e = c.epoch;
                t.epoch     = e;
                t.may_spare = c.overlap;
                e.legs.push_back(t);
                if (e.state == GROUP_FREE)
                    e.state = GROUP_ARMED;
                else if (e.state == GROUP_RELEASED)
                    t.state = T_DOOMED;
                // accepted after its lifetime's GROUP_CLOSED: the link has cancelled it already
                if (e.finished) begin
                    t.state      = T_DOOMED;
                    t.gone       = 1;
                    t.gone_cycle = cycle;
                end
            end
        endfunction

        function void answer_cancel(bit [63:0] r, command c);
            bit [7:0]   instr = cmd_instr(c.data);
            bit         side  = cmd_side(c.data);
            trigger     t     = null;
            int         at    = -1;
            bit [3:0]   code  = rsp_code(r);

            foreach (rows[instr][side][k])
                if (rows[instr][side][k].index == cmd_index(c.data) &&
                    rows[instr][side][k].handle == cmd_handle(c.data)) begin
                    t  = rows[instr][side][k];
                    at = k;
                end
            check_common(r, c, t);
            if (code == RSP_NOT_FOUND && (rsp_index(r) != 0 || rsp_group(r) != 0))
                fail($sformatf("NOT_FOUND must carry index 0 and group 0: %s", rsp_text(r)));

            if (t == null) begin
                if (code != RSP_NOT_FOUND)
                    fail($sformatf("cancel of a trigger not in the row: seen %s, expected NOT_FOUND", rsp_text(r)));
                return;
            end

            t.cancel_pending = 0;

            if (t.gone && c.cycle > t.gone_cycle && code != RSP_NOT_FOUND)
                fail($sformatf("P2: leg %s still rested for a cancel sent after its lifetime's GROUP_CLOSED: %s",
                               t.text(), rsp_text(r)));

            // A leg that the link is cancelling at the same time may go either way.
            if (t.state == T_DOOMED && code == RSP_NOT_FOUND)
                return;
            if (t.oco && (t.epoch.closing || t.may_spare) && code == RSP_NOT_FOUND)
                return;

            if (code != RSP_CANCELLED) begin
                fail($sformatf("cancel of resting %s: seen %s, expected CANCELLED", t.text(), rsp_text(r)));
                return;
            end
            if (rsp_index(r) != t.index)
                fail($sformatf("CANCELLED index: seen %s, trigger %s", rsp_text(r), t.text()));
            rows[instr][side].delete(at);
            index_owner[t.shard()][t.index] = null;
            t.state = T_DONE;
            t.client_cancelled = 1;
            by_handle.delete(t.handle);
        endfunction

        function void answer_oco(bit [63:0] r);
            trigger t = find(rsp_handle(r));
            group_epoch e;

            // nested, because Verilator evaluates both sides of || on a null handle
            if (t == null) begin
                fail($sformatf("OCO_CANCELLED for no live OCO leg: %s", rsp_text(r)));
                return;
            end
            if (!t.oco) begin
                fail($sformatf("OCO_CANCELLED for no live OCO leg: %s", rsp_text(r)));
                return;
            end
            count_oco[t.shard()]++;
            if (rsp_index(r) != t.index || rsp_instr(r) != t.instr || rsp_side(r) != t.side ||
                rsp_group(r) != t.group || r[63:60] != 0)
                fail($sformatf("OCO_CANCELLED fields: seen %s, leg %s", rsp_text(r), t.text()));
            e = t.epoch;

            // A closing lifetime cancels every leg, and a second live leg of
            // one number is cancelled, with no release in either case.
            if (e.winner == null && t.state != T_DOOMED && !e.closing && !t.may_spare) begin
                trigger other = null;
                foreach (e.legs[k])
                    if (e.legs[k] != t && e.legs[k].state == T_FIRED && !e.legs[k].skipped)
                        other = e.legs[k];
                if (other != null)
                    release_group(other);
                else
                    fail($sformatf("OCO_CANCELLED for %s while no other leg of group %0d released",
                                   t.text(), t.group));
            end

            case (t.state)
                T_RESTING, T_DOOMED: begin
                    foreach (rows[t.instr][t.side][k])
                        if (rows[t.instr][t.side][k] == t) begin
                            rows[t.instr][t.side].delete(k);
                            break;
                        end
                    if (index_owner[t.shard()][t.index] == t)
                        index_owner[t.shard()][t.index] = null;
                end
                T_FIRED: begin
                    foreach (fire_q[t.shard()][k])
                        if (fire_q[t.shard()][k].trig == t) begin
                            fire_q[t.shard()].delete(k);
                            break;
                        end
                end
                default: fail($sformatf("OCO_CANCELLED for leg %s in state %s", t.text(), t.state.name()));
            endcase
            t.state = T_DONE;
            by_handle.delete(t.handle);
        endfunction

        function void answer_close(bit [63:0] r);
            int at = -1;
            group_epoch e;
            foreach (open_closes[k])
                if (cmd_group(open_closes[k].data) == rsp_group(r) &&
                    cmd_handle(open_closes[k].data) == rsp_handle(r)) begin
                    at = k;
                    break;
                end
            if (at < 0) begin
                fail($sformatf("GROUP_CLOSED for no open CLOSE: %s", rsp_text(r)));
                return;
            end
            if (cmd_group(open_closes[at].data) != rsp_group(r) || r[63:60] != 0)
                fail($sformatf("GROUP_CLOSED fields: seen %s, CLOSE of group %0d",
                               rsp_text(r), cmd_group(open_closes[at].data)));
            e = open_closes[at].epoch;
            open_closes.delete(at);
            close_lifetime(e);
            check_lifetimes("GROUP_CLOSED");
        endfunction

        // P2 at GROUP_CLOSED. Every leg of the lifetime has been removed or
        // has had its fire decided, though its response or child order can
        // still be on the way out. A leg the model still sees resting is
        // therefore gone: it must end with OCO_CANCELLED, never fire, and
        // never be found by a later cancel. A fired leg may still show its
        // child order, but only among the first few child orders after.
        function void close_lifetime(group_epoch e);
            e.finished      = 1;
            e.closed_orders = total_children;
            foreach (e.legs[k]) begin
                trigger t = e.legs[k];
                if (t.state == T_RESTING || t.state == T_DOOMED) begin
                    t.state      = T_DOOMED;
                    t.gone       = 1;
                    t.gone_cycle = cycle;
                end
            end
            lifetimes.push_back(e);
        endfunction

        // P1 on every lifetime that has released a child order
        function void check_lifetimes(string when);
            foreach (lifetimes[k])
                if (lifetimes[k].children > 1)
                    fail($sformatf("P1 at %s: group %0d released %0d child orders in one lifetime",
                                   when, lifetimes[k].group, lifetimes[k].children));
            for (int g = 0; g < GROUPS; g++)
                if (groups[g].children > 1)
                    fail($sformatf("P1 at %s: open lifetime of group %0d released %0d child orders",
                                   when, g, groups[g].children));
        endfunction

        function void rsp_seen(bit [63:0] r);
            bit [3:0] code = rsp_code(r);

            if (r[63:60] != 0)
                fail($sformatf("reserved response bits set: %h", r));

            if (code == RSP_OCO) begin
                answer_oco(r);
                return;
            end
            if (code == RSP_CLOSED) begin
                answer_close(r);
                return;
            end
            if (code == RSP_REJECTED && rsp_reason(r) == WHY_BAD) begin
                int at = -1;
                foreach (open_bad[k])
                    if (cmd_handle(open_bad[k].data) == rsp_handle(r)) begin
                        at = k;
                        break;
                    end
                if (at < 0)
                    fail($sformatf("BAD_COMMAND for no unknown opcode sent: %s", rsp_text(r)));
                else
                    open_bad.delete(at);
                count_rejects[rsp_instr(r) >> 6]++;
                return;
            end
            if (code < RSP_ACCEPTED || code > RSP_NOT_FOUND) begin
                fail($sformatf("unknown response %s", rsp_text(r)));
                return;
            end

            // Responses of one instrument leave in command order.
            begin
                bit [7:0] instr = rsp_instr(r);
                command c;
                if (open_cmds[instr].size() == 0) begin
                    fail($sformatf("response with no open command on instrument %0d: %s", instr, rsp_text(r)));
                    return;
                end
                // The top answers SEQ_SATURATED at once, so it may overtake
                // earlier responses of its instrument.
                if (code == RSP_REJECTED && rsp_reason(r) == WHY_SATURATED) begin
                    foreach (open_cmds[instr][k])
                        if (open_cmds[instr][k].saturated && cmd_handle(open_cmds[instr][k].data) == rsp_handle(r)) begin
                            c = open_cmds[instr][k];
                            open_cmds[instr].delete(k);
                            answer_place(r, c);
                            return;
                        end
                end
                c = open_cmds[instr].pop_front();
                if (cmd_handle(c.data) != rsp_handle(r))
                    fail($sformatf("response out of command order on instrument %0d: seen %s, next command handle %0d",
                                   instr, rsp_text(r), cmd_handle(c.data)));
                if (cmd_opcode(c.data) == OP_PLACE) begin
                    if (code != RSP_ACCEPTED && code != RSP_REJECTED)
                        fail($sformatf("placement answered %s", rsp_text(r)));
                    else
                        answer_place(r, c);
                end else begin
                    if (code != RSP_CANCELLED && code != RSP_NOT_FOUND) begin
                        fail($sformatf("cancel answered %s", rsp_text(r)));
                        if (code == RSP_REJECTED)
                            count_rejects[instr[7:6]]++;
                    end else begin
                        answer_cancel(r, c);
                    end
                end
            end
        endfunction

        // --------------------------------------------------------------------
        // End of a run: nothing owed
        // --------------------------------------------------------------------

        function void final_check();
            for (int i = 0; i < 256; i++)
                foreach (open_cmds[i][k])
                    fail($sformatf("no response to command %h (sent cycle %0d)",
                                   open_cmds[i][k].data, open_cmds[i][k].cycle));
            foreach (open_closes[k]) begin
                fail($sformatf("no GROUP_CLOSED for CLOSE of group %0d (sent cycle %0d)",
                               cmd_group(open_closes[k].data), open_closes[k].cycle));
                foreach (open_closes[k].epoch.legs[j])
                    $display("    leg %s state %s", open_closes[k].epoch.legs[j].text(),
                             open_closes[k].epoch.legs[j].state.name());
            end
            foreach (open_bad[k])
                fail($sformatf("no response to unknown opcode %0d", cmd_opcode(open_bad[k].data)));
            for (int s = 0; s < 4; s++)
                foreach (fire_q[s][k])
                    fail($sformatf("no child order for fired trigger %s", fire_q[s][k].trig.text()));
            foreach (by_handle[h])
                if (by_handle[h].state == T_DOOMED || by_handle[h].state == T_FIRED)
                    fail($sformatf("no OCO_CANCELLED for leg %s%s", by_handle[h].text(),
                                   by_handle[h].gone ? ", still resting after its lifetime's GROUP_CLOSED (P2)" : ""));
            check_lifetimes("end of run");
        endfunction

    endclass

endpackage

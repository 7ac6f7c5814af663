// ============================================================================
// stb_link_bank.v    Group word pipeline, cancels and sweep
// ============================================================================

module stb_link_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    output reg          ready,

    input  wire         ca_valid,
    input  wire [2:0]   ca_op,
    input  wire [9:0]   ca_group,
    input  wire         ca_leg,
    input  wire [1:0]   ca_shard,
    input  wire [5:0]   ca_row,
    input  wire         ca_side,
    input  wire [8:0]   ca_index,
    output wire         ca_take,

    input  wire         visit_valid,
    input  wire [9:0]   visit_group,
    output wire         visit_take,

    input  wire [3:0]   cxd_valid,
    input  wire [47:0]  cxd_data,
    output reg  [3:0]   cxl_valid,
    output wire [107:0] cxl_data,

    output wire [9:0]   lookup_group,
    input  wire         lookup_flag,
    input  wire         release_valid,
    input  wire [9:0]   release_group,

    output reg          s2_valid,
    output reg  [9:0]   s2_group,
    output wire         owed_set,
    output wire         owed_clear,
    output wire         free,
    input  wire [23:0]  free_handle,

    input  wire [2:0]   closed_held,
    output wire         closed_valid,
    output wire [33:0]  closed_data
);

    localparam OP_ARM    = 3'd0;
    localparam OP_DISARM = 3'd1;
    localparam OP_CLOSE  = 3'd4;
    localparam OP_VISIT  = 3'd5;
    localparam OP_DONE   = 3'd6;

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------

    reg       sweeping;
    reg [7:0] sweep_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweeping      <= 1'b1;
            sweep_address <= 8'd0;
            ready         <= 1'b0;
        end else begin
            if (sweeping) begin
                sweep_address <= sweep_address + 8'd1;
            end
            if (sweeping && (sweep_address == 8'd255)) begin
                sweeping <= 1'b0;
            end
            ready <= !sweeping;
        end
    end

    // ------------------------------------------------------------------------
    // Cancel-done queues
    // ------------------------------------------------------------------------

    wire [3:0]  done_valid;
    wire [47:0] done_data;
    wire [11:0] done_held;
    wire [3:0]  done_pop;

    genvar shard;
    generate
        for (shard = 0; shard < 4; shard = shard + 1) begin : g_done
            stb_link_queue #(
                .WIDTH      (12),
                .DEPTH_LOG2 (2)
            ) u_queue (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .push       (cxd_valid[shard]),
                .push_data  (cxd_data[shard * 12 +: 12]),
                .pop        (done_pop[shard]),
                .head_valid (done_valid[shard]),
                .head_data  (done_data[shard * 12 +: 12]),
                .count      (done_held[shard * 3 +: 3])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pipeline registers
    // ------------------------------------------------------------------------

    reg        s1_valid;
    reg [2:0]  s1_op;
    reg [9:0]  s1_group;
    reg        s1_leg;
    reg [1:0]  s1_shard;
    reg [5:0]  s1_row;
    reg        s1_side;
    reg [8:0]  s1_index;
    reg        s1_removed;

    reg [2:0]  s2_op;
    reg        s2_leg;
    reg [1:0]  s2_shard;
    reg [5:0]  s2_row;
    reg        s2_side;
    reg [8:0]  s2_index;
    reg        s2_removed;
    reg [63:0] s2_stored;
    reg        s2_flag;
    reg        s2_hit;
    reg        s2_same;

    reg [63:0] prev_word;
    reg        prev_free;

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    // Every operation writes its word back in S2, so a bank that S2 writes
    // takes no read in that cycle.
    wire [1:0] busy_bank = s2_group[1:0];

    wire s1_closing  = s1_valid && ((s1_op == OP_CLOSE) || (s1_op == OP_DONE));
    wire s2_closing  = s2_valid && ((s2_op == OP_CLOSE) || (s2_op == OP_DONE));
    wire [2:0] closed_used = {2'b00, s1_closing} + {2'b00, s2_closing} + closed_held;
    wire closed_room = (closed_used < 3'd4);

    wire [3:0] done_request;
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_request
            assign done_request[lane] = done_valid[lane] && closed_room && !(s2_valid && (done_data[lane * 12 +: 2] == busy_bank));
        end
    endgenerate

    wire ca_request    = ready && ca_valid && !(s2_valid && (ca_group[1:0] == busy_bank)) && ((ca_op != OP_CLOSE) || closed_room);
    wire visit_request = ready && visit_valid && !(s2_valid && (visit_group[1:0] == busy_bank));

    // Cancel-done first, so that shard windows reopen
    reg  [1:0] done_turn;
    reg  [1:0] done_grant;
    reg        done_any;
    reg  [1:0] done_candidate;
    integer    step;

    always @(*) begin
        done_grant = 2'd0;
        done_any   = 1'b0;
        for (step = 0; step < 4; step = step + 1) begin
            done_candidate = done_turn + step[1:0];
            if (!done_any && ready && done_request[done_candidate]) begin
                done_grant = done_candidate;
                done_any   = 1'b1;
            end
        end
    end

    reg prefer_visit;

    wire take_ca    = !done_any && ca_request && (!visit_request || !prefer_visit);
    wire take_visit = !done_any && visit_request && !take_ca;
    wire issue      = done_any || take_ca || take_visit;

    assign ca_take    = take_ca;
    assign visit_take = take_visit;
    assign done_pop   = done_any ? (4'd1 << done_grant) : 4'd0;

    wire [11:0] done_head = done_data[done_grant * 12 +: 12];

    reg [2:0] issue_op;
    reg [9:0] issue_group;

    always @(*) begin
        if (done_any) begin
            issue_op    = OP_DONE;
            issue_group = done_head[9:0];
        end else if (take_ca) begin
            issue_op    = ca_op;
            issue_group = ca_group;
        end else begin
            issue_op    = OP_VISIT;
            issue_group = visit_group;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            done_turn    <= 2'd0;
            prefer_visit <= 1'b0;
        end else begin
            if (done_any) begin
                done_turn <= done_grant + 2'd1;
            end
            if (take_ca || take_visit) begin
                prefer_visit <= take_ca;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Group SRAMs
    // ------------------------------------------------------------------------

    wire [63:0]  write_word;
    wire [255:0] read_words;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire reads  = issue && (issue_group[1:0] == bank);
            wire writes = s2_valid && (s2_group[1:0] == bank);

            stb_ram_group u_ram (
                .clk        (clk),
                .enable     (sweeping || reads || writes),
                .write      (sweeping || writes),
                .address    (sweeping ? sweep_address : (writes ? s2_group[9:2] : issue_group[9:2])),
                .write_data (sweeping ? 64'd0 : write_word),
                .read_data  (read_words[bank * 64 +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage S1
    // ------------------------------------------------------------------------

    assign lookup_group = s1_group;

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= issue;
        end
    end

    wire s1_clk;

    stb_clock_gate u_s1_gate (
        .clk       (clk),
        .enable    (issue),
        .scan_en   (scan_en),
        .gated_clk (s1_clk)
    );

    always @(posedge s1_clk) begin
        s1_op      <= issue_op;
        s1_group   <= issue_group;
        s1_leg     <= done_any ? done_head[10] : ca_leg;
        s1_shard   <= ca_shard;
        s1_row     <= ca_row;
        s1_side    <= ca_side;
        s1_index   <= ca_index;
        s1_removed <= done_head[11];
    end

    // ------------------------------------------------------------------------
    // Stage S2
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    wire s2_clk;

    stb_clock_gate u_s2_gate (
        .clk       (clk),
        .enable    (s1_valid),
        .scan_en   (scan_en),
        .gated_clk (s2_clk)
    );

    always @(posedge s2_clk) begin
        s2_op      <= s1_op;
        s2_group   <= s1_group;
        s2_leg     <= s1_leg;
        s2_shard   <= s1_shard;
        s2_row     <= s1_row;
        s2_side    <= s1_side;
        s2_index   <= s1_index;
        s2_removed <= s1_removed;
        s2_stored  <= read_words[s1_group[1:0] * 64 +: 64];
        s2_flag    <= lookup_flag;
        s2_hit     <= release_valid && (release_group == s1_group);
        s2_same    <= s2_valid && (s2_group == s1_group);
    end

    // The word read in S1 misses the write of the operation just ahead
    // when both name one group, so that write is forwarded here. The flag
    // read in S1 likewise misses a release decided in that cycle. Both
    // compares are made in S1.
    wire [63:0] word = s2_same ? prev_word : s2_stored;

    wire released = !(s2_same && prev_free) && (s2_flag || s2_hit);

    // Group word: [0] closing, [3:1] cancels sent and not yet answered,
    // [23:4] leg 0, [43:24] leg 1, [63:44] unused and written 0. A leg holds
    // [0] recorded, [1] cancel sent, [3:2] shard, [9:4] row, [10] side and
    // [19:11] store index.
    wire        closing = word[0];
    wire [2:0]  pending = word[3:1];
    wire [19:0] leg0    = word[23:4];
    wire [19:0] leg1    = word[43:24];

    wire want0  = leg0[0] && !leg0[1];
    wire want1  = leg1[0] && !leg1[1];
    wire active = released && !closing;

    wire [19:0] arrival = {s2_index, s2_side, s2_row, s2_shard, 2'b01};

    wire match0 = leg0[0] && (leg0[19:2] == arrival[19:2]);
    wire match1 = leg1[0] && (leg1[19:2] == arrival[19:2]);

    // Shard windows
    reg  [11:0] issued;
    wire [3:0]  room;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_room
            assign room[lane] = ({1'b0, issued[lane * 3 +: 3]} + {1'b0, done_held[lane * 3 +: 3]}) < 4'd4;
        end
    endgenerate

    wire is_arm    = (s2_op == OP_ARM) && !closing;
    wire is_disarm = (s2_op == OP_DISARM);
    wire is_close  = (s2_op == OP_CLOSE);
    wire is_visit  = (s2_op == OP_VISIT);
    wire is_done   = (s2_op == OP_DONE);

    // A visit cancels every recorded leg of a released group, the leg that
    // released included. That leg's cancel answers not found, unless a
    // replacement now rests at its index, which must be cancelled anyway.
    // Legs on two shards are cancelled in one visit.
    wire [1:0] shard0 = leg0[3:2];
    wire [1:0] shard1 = leg1[3:2];

    wire send0 = s2_valid && is_visit && active && want0 && room[shard0] && (pending != 3'd7);
    wire send1 = s2_valid && is_visit && active && want1 && room[shard1] && (send0 ? ((shard1 != shard0) && (pending < 3'd6)) : (pending != 3'd7));
    wire send  = send0 || send1;

    // Leg updates
    reg [19:0] leg0_next;
    reg [19:0] leg1_next;

    always @(*) begin
        leg0_next = leg0;
        leg1_next = leg1;
        if (is_arm && !s2_leg) begin
            leg0_next = arrival;
        end
        if (is_arm && s2_leg) begin
            leg1_next = arrival;
        end
        if (is_disarm && !s2_leg && match0) begin
            leg0_next = 20'd0;
        end
        if (is_disarm && s2_leg && match1) begin
            leg1_next = 20'd0;
        end
        if (send0) begin
            leg0_next[1] = 1'b1;
        end
        if (send1) begin
            leg1_next[1] = 1'b1;
        end
        if (is_done && !s2_leg && s2_removed && leg0[1]) begin
            leg0_next = 20'd0;
        end
        if (is_done && s2_leg && s2_removed && leg1[1]) begin
            leg1_next = 20'd0;
        end
        if (is_close) begin
            leg0_next = 20'd0;
            leg1_next = 20'd0;
        end
    end

    reg [2:0] pending_next;

    always @(*) begin
        pending_next = pending;
        if (send) begin
            pending_next = pending + {2'b00, send0} + {2'b00, send1};
        end
        if (is_done && (pending != 3'd0)) begin
            pending_next = pending - 3'd1;
        end
    end

    wire closing_next = closing || is_close;
    wire want_next    = (leg0_next[0] && !leg0_next[1]) || (leg1_next[0] && !leg1_next[1]);

    // CLOSE drops the cancels still owed and frees the group once every
    // cancel already sent has its answer.
    assign free = s2_valid && (is_close || is_done) && closing_next && (pending_next == 3'd0);

    assign write_word = free ? 64'd0 : {20'd0, leg1_next, leg0_next, pending_next, closing_next};

    assign owed_set   = s2_valid && (is_arm || is_visit) && active && want_next;
    assign owed_clear = s2_valid && (is_close || (is_visit && !(active && want_next)));

    assign closed_valid = free;
    assign closed_data  = {free_handle, s2_group};

    wire prev_clk;

    stb_clock_gate u_prev_gate (
        .clk       (clk),
        .enable    (s2_valid),
        .scan_en   (scan_en),
        .gated_clk (prev_clk)
    );

    always @(posedge prev_clk) begin
        prev_word <= write_word;
        prev_free <= free;
    end

    // ------------------------------------------------------------------------
    // Cancels to the shards
    // ------------------------------------------------------------------------

    wire [26:0] cancel0 = {1'b0, s2_group, leg0[19:11], leg0[10], leg0[9:4]};
    wire [26:0] cancel1 = {1'b1, s2_group, leg1[19:11], leg1[10], leg1[9:4]};

    wire [3:0] to0   = send0 ? (4'd1 << shard0) : 4'd0;
    wire [3:0] to1   = send1 ? (4'd1 << shard1) : 4'd0;
    wire [3:0] sends = to0 | to1;

    integer target;

    always @(posedge clk) begin
        if (!rst_n) begin
            cxl_valid <= 4'd0;
            issued    <= 12'd0;
        end else begin
            cxl_valid <= sends;
            for (target = 0; target < 4; target = target + 1) begin
                if (sends[target] && !cxd_valid[target]) begin
                    issued[target * 3 +: 3] <= issued[target * 3 +: 3] + 3'd1;
                end else if (cxd_valid[target] && !sends[target]) begin
                    issued[target * 3 +: 3] <= issued[target * 3 +: 3] - 3'd1;
                end
            end
        end
    end

    generate
        for (shard = 0; shard < 4; shard = shard + 1) begin : g_cancel
            wire        cancel_clk;
            reg  [26:0] data;

            stb_clock_gate u_gate (
                .clk       (clk),
                .enable    (sends[shard]),
                .scan_en   (scan_en),
                .gated_clk (cancel_clk)
            );

            always @(posedge cancel_clk) begin
                data <= to0[shard] ? cancel0 : cancel1;
            end

            assign cxl_data[shard * 27 +: 27] = data;
        end
    endgenerate

endmodule

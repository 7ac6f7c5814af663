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
    input  wire [3:0]   fire_arrived,
    input  wire         decided_valid,
    input  wire [1:0]   decided_lane,
    output reg  [3:0]   cxl_valid,
    output wire [107:0] cxl_data,

    output wire [9:0]   lookup_group,
    input  wire         lookup_flag,
    input  wire         release_valid,
    input  wire [9:0]   release_group,

    output reg          s2_valid,
    output reg  [9:0]   s2_group,
    output wire         owed,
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
    wire [3:0]  done_ready;
    wire [39:0] done_group;
    wire [11:0] done_held;
    wire [3:0]  done_pop;

    genvar shard;
    generate
        for (shard = 0; shard < 4; shard = shard + 1) begin : g_done
            stb_link_done_queue u_queue (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .fire_arrived (fire_arrived[shard]),
                .fire_decided (decided_valid && (decided_lane == shard)),
                .push         (cxd_valid[shard]),
                .push_group   (cxd_data[shard * 12 +: 10]),
                .pop          (done_pop[shard]),
                .head_valid   (done_valid[shard]),
                .head_ready   (done_ready[shard]),
                .head_group   (done_group[shard * 10 +: 10]),
                .count        (done_held[shard * 3 +: 3])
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

    reg [2:0]  s2_op;
    reg        s2_leg;
    reg [1:0]  s2_shard;
    reg [5:0]  s2_row;
    reg        s2_side;
    reg [8:0]  s2_index;
    reg [63:0] s2_stored;
    reg        s2_flag;
    reg        s2_hit;
    reg        s2_same;

    reg [63:0] prev_word;
    reg        prev_free;

    reg        replay_valid;
    reg [9:0]  replay_group;
    reg        replay_leg;
    reg [1:0]  replay_shard;
    reg [5:0]  replay_row;
    reg        replay_side;
    reg [8:0]  replay_index;

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    // Every operation writes its word back in S2, so a bank that S2 writes
    // takes no read in that cycle.
    wire [1:0] busy_bank = s2_group[1:0];

    // A CLOSE can finish on its own admission, on a DISARM or on a
    // cancel-done, so each of these holds a GROUP_CLOSED slot from issue on.
    wire s1_finishing = s1_valid && ((s1_op == OP_CLOSE) || (s1_op == OP_DISARM) || (s1_op == OP_DONE));
    wire s2_finishing = s2_valid && ((s2_op == OP_CLOSE) || (s2_op == OP_DISARM) || (s2_op == OP_DONE));
    wire [2:0] closed_used = {2'b00, s1_finishing} + {2'b00, s2_finishing} + closed_held;
    wire closed_room = (closed_used < 3'd4);

    wire [3:0] done_request;
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_request
            assign done_request[lane] = done_valid[lane] && done_ready[lane] && closed_room && !(s2_valid && (done_group[lane * 10 +: 2] == busy_bank));
        end
    endgenerate

    // Only one ARM is in S1, S2 or the replay register at a time, so the
    // register always has room for an ARM that S2 sends back. The control
    // lane waits behind that ARM, which keeps a later DISARM or CLOSE of its
    // group behind it.
    wire arm_ahead = replay_valid || (s1_valid && (s1_op == OP_ARM)) || (s2_valid && (s2_op == OP_ARM));

    wire ca_finishing = (ca_op == OP_CLOSE) || (ca_op == OP_DISARM);

    wire ca_request     = ready && ca_valid && !arm_ahead && !(s2_valid && (ca_group[1:0] == busy_bank)) && (!ca_finishing || closed_room);
    wire replay_request = ready && replay_valid && !(s2_valid && (replay_group[1:0] == busy_bank));
    wire lane_request   = ca_request || replay_request;
    wire visit_request  = ready && visit_valid && !(s2_valid && (visit_group[1:0] == busy_bank));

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

    // A replayed ARM alternates with visits like the control lane, so the
    // visit that frees its spare record is never shut out.
    reg prefer_visit;

    wire take_lane   = !done_any && lane_request && (!visit_request || !prefer_visit);
    wire take_visit  = !done_any && visit_request && !take_lane;
    wire take_replay = take_lane && replay_valid;
    wire issue       = done_any || take_lane || take_visit;

    assign ca_take    = take_lane && !replay_valid;
    assign visit_take = take_visit;
    assign done_pop   = done_any ? (4'd1 << done_grant) : 4'd0;

    wire [9:0] done_head = done_group[done_grant * 10 +: 10];

    // Lane operand
    wire [2:0] lane_op    = replay_valid ? OP_ARM : ca_op;
    wire [9:0] lane_group = replay_valid ? replay_group : ca_group;
    wire       lane_leg   = replay_valid ? replay_leg : ca_leg;
    wire [1:0] lane_shard = replay_valid ? replay_shard : ca_shard;
    wire [5:0] lane_row   = replay_valid ? replay_row : ca_row;
    wire       lane_side  = replay_valid ? replay_side : ca_side;
    wire [8:0] lane_index = replay_valid ? replay_index : ca_index;

    reg [2:0] issue_op;
    reg [9:0] issue_group;

    always @(*) begin
        if (done_any) begin
            issue_op    = OP_DONE;
            issue_group = done_head;
        end else if (take_lane) begin
            issue_op    = lane_op;
            issue_group = lane_group;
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
            if (take_lane || take_visit) begin
                prefer_visit <= take_lane;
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
        s1_op    <= issue_op;
        s1_group <= issue_group;
        s1_leg   <= lane_leg;
        s1_shard <= lane_shard;
        s1_row   <= lane_row;
        s1_side  <= lane_side;
        s1_index <= lane_index;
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
        s2_op     <= s1_op;
        s2_group  <= s1_group;
        s2_leg    <= s1_leg;
        s2_shard  <= s1_shard;
        s2_row    <= s1_row;
        s2_side   <= s1_side;
        s2_index  <= s1_index;
        s2_stored <= read_words[s1_group[1:0] * 64 +: 64];
        s2_flag   <= lookup_flag;
        s2_hit    <= release_valid && (release_group == s1_group);
        s2_same   <= s2_valid && (s2_group == s1_group);
    end

    // The word read in S1 misses the write of the operation just ahead
    // when both name one group, so that write is forwarded here. The flag
    // read in S1 likewise misses a release decided in that cycle. Both
    // compares are made in S1.
    wire [63:0] word = s2_same ? prev_word : s2_stored;

    wire released = !(s2_same && prev_free) && (s2_flag || s2_hit);

    // Group word: [0] closing, [3:1] cancels sent and not yet applied,
    // [23:4] leg 0, [43:24] leg 1, [63:44] spare, which holds a second live
    // leg of either number. A record holds [0] valid, [1] leg number (spare
    // only), [3:2] shard, [9:4] row, [10] side and [19:11] store index.
    wire        closing = word[0];
    wire [2:0]  pending = word[3:1];
    wire [19:0] record0 = word[23:4];
    wire [19:0] record1 = word[43:24];
    wire [19:0] spare   = word[63:44];

    wire is_arm    = (s2_op == OP_ARM);
    wire is_disarm = (s2_op == OP_DISARM);
    wire is_close  = (s2_op == OP_CLOSE);
    wire is_visit  = (s2_op == OP_VISIT);
    wire is_done   = (s2_op == OP_DONE);

    wire [17:0] location = {s2_index, s2_side, s2_row, s2_shard};

    // ARM placement
    wire own_taken = s2_leg ? record1[0] : record0[0];
    wire arm_own   = is_arm && !own_taken;
    wire arm_spare = is_arm && own_taken && !spare[0];
    wire replay    = s2_valid && is_arm && own_taken && spare[0];

    // DISARM matches
    wire match0 = is_disarm && !s2_leg && record0[0] && (record0[19:2] == location);
    wire match1 = is_disarm && s2_leg && record1[0] && (record1[19:2] == location);
    wire match2 = is_disarm && spare[0] && (spare[19:1] == {location, s2_leg});

    // Shard windows
    reg  [11:0] issued;
    wire [3:0]  room;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_room
            assign room[lane] = ({1'b0, issued[lane * 3 +: 3]} + {1'b0, done_held[lane * 3 +: 3]}) < 4'd4;
        end
    endgenerate

    // A released or closing group cancels every record, the winner's own
    // included. That cancel answers not found, unless a replacement now
    // rests at its index, which must be cancelled anyway. The spare record
    // is always cancelled. Records on distinct shards are cancelled in one
    // visit, and pending never passes 7.
    wire cancel_all = released || closing;

    wire want0 = record0[0] && cancel_all;
    wire want1 = record1[0] && cancel_all;
    wire want2 = spare[0];

    wire [1:0] shard0 = record0[3:2];
    wire [1:0] shard1 = record1[3:2];
    wire [1:0] shard2 = spare[3:2];

    wire visit = s2_valid && is_visit;

    wire send0 = visit && want0 && room[shard0] && (pending != 3'd7);
    wire send1 = visit && want1 && room[shard1] && !(send0 && (shard1 == shard0)) && (({1'b0, pending} + {3'd0, send0}) < 4'd7);
    wire send2 = visit && want2 && room[shard2] && !(send0 && (shard2 == shard0)) && !(send1 && (shard2 == shard1)) && (({1'b0, pending} + {3'd0, send0} + {3'd0, send1}) < 4'd7);

    // Record updates
    reg [19:0] record0_next;
    reg [19:0] record1_next;
    reg [19:0] spare_next;

    always @(*) begin
        record0_next = record0;
        record1_next = record1;
        spare_next   = spare;
        if (arm_own && !s2_leg) begin
            record0_next = {location, 2'b01};
        end
        if (arm_own && s2_leg) begin
            record1_next = {location, 2'b01};
        end
        if (arm_spare) begin
            spare_next = {location, s2_leg, 1'b1};
        end
        if (match0 || send0) begin
            record0_next = 20'd0;
        end
        if (match1 || send1) begin
            record1_next = 20'd0;
        end
        if (match2 || send2) begin
            spare_next = 20'd0;
        end
    end

    reg [2:0] pending_next;

    always @(*) begin
        pending_next = pending + {2'b00, send0} + {2'b00, send1} + {2'b00, send2};
        if (is_done && (pending != 3'd0)) begin
            pending_next = pending - 3'd1;
        end
    end

    wire closing_next = closing || is_close;
    wire recorded     = record0_next[0] || record1_next[0] || spare_next[0];
    wire want_next    = spare_next[0] || ((record0_next[0] || record1_next[0]) && (released || closing_next));

    // A closing group is freed once no record is left and every cancel
    // sent for it has been applied
    assign free = s2_valid && (is_close || is_disarm || is_done) && closing_next && !recorded && (pending_next == 3'd0);

    assign write_word = free ? 64'd0 : {spare_next, record1_next, record0_next, pending_next, closing_next};

    // Every operation rewrites the owed bit. A freed group has no record
    // left, so its bit is cleared.
    assign owed = want_next;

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
    // Replay register
    // ------------------------------------------------------------------------

    // An ARM that finds its own record and the spare taken comes back here
    // and is issued again ahead of the control lane.
    always @(posedge clk) begin
        if (!rst_n) begin
            replay_valid <= 1'b0;
        end else if (replay) begin
            replay_valid <= 1'b1;
        end else if (take_replay) begin
            replay_valid <= 1'b0;
        end
    end

    wire replay_clk;

    stb_clock_gate u_replay_gate (
        .clk       (clk),
        .enable    (replay),
        .scan_en   (scan_en),
        .gated_clk (replay_clk)
    );

    always @(posedge replay_clk) begin
        replay_group <= s2_group;
        replay_leg   <= s2_leg;
        replay_shard <= s2_shard;
        replay_row   <= s2_row;
        replay_side  <= s2_side;
        replay_index <= s2_index;
    end

    // ------------------------------------------------------------------------
    // Cancels to the shards
    // ------------------------------------------------------------------------

    wire [26:0] cancel0 = {1'b0, s2_group, record0[19:11], record0[10], record0[9:4]};
    wire [26:0] cancel1 = {1'b1, s2_group, record1[19:11], record1[10], record1[9:4]};
    wire [26:0] cancel2 = {spare[1], s2_group, spare[19:11], spare[10], spare[9:4]};

    wire [3:0] to0   = send0 ? (4'd1 << shard0) : 4'd0;
    wire [3:0] to1   = send1 ? (4'd1 << shard1) : 4'd0;
    wire [3:0] to2   = send2 ? (4'd1 << shard2) : 4'd0;
    wire [3:0] sends = to0 | to1 | to2;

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
                if (to0[shard]) begin
                    data <= cancel0;
                end else if (to1[shard]) begin
                    data <= cancel1;
                end else begin
                    data <= cancel2;
                end
            end

            assign cxl_data[shard * 27 +: 27] = data;
        end
    endgenerate

endmodule

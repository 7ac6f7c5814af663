// ============================================================================
// stb_top_router.v    Command router and sequence stamping
// ============================================================================

module stb_top_router (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ready_rst_n,
    input  wire         allow,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [123:0] cmd_data,

    output reg  [3:0]   shard_cmd_valid,
    output wire [148:0] shard_cmd_data,
    input  wire [3:0]   shard_cmd_credit,

    output reg          link_cmd_valid,
    output wire [33:0]  link_cmd_data,
    input  wire         link_cmd_credit,

    input  wire [3:0]   placement_answer,
    input  wire         closed_valid,
    input  wire [9:0]   closed_group,

    output wire         reject_push,
    output reg          reject_valid,
    output wire [59:0]  reject_data,
    input  wire         reject_taken,

    input  wire         seq_load,
    input  wire [37:0]  seq_load_value,
    output reg  [37:0]  seq_count,
    output wire         seq_saturated
);

    localparam OP_PLACE  = 4'd1;
    localparam OP_CANCEL = 4'd2;
    localparam OP_CLOSE  = 4'd3;

    // ------------------------------------------------------------------------
    // Skid buffer at the port
    // ------------------------------------------------------------------------

    wire         head_valid;
    wire         head_ready;
    wire [123:0] head;

    stb_top_skid #(
        .WIDTH (124)
    ) u_skid (
        .clk         (clk),
        .rst_n       (rst_n),
        .ready_rst_n (ready_rst_n),
        .allow       (allow),
        .in_valid    (cmd_valid),
        .in_ready    (cmd_ready),
        .in_data     (cmd_data),
        .out_valid   (head_valid),
        .out_ready   (head_ready),
        .out_data    (head)
    );

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    wire [3:0] opcode    = head[3:0];
    wire [1:0] shard     = head[11:10];
    wire [9:0] group     = head[112:103];
    wire       is_place  = (opcode == OP_PLACE);
    wire       is_cancel = (opcode == OP_CANCEL);
    wire       is_close  = (opcode == OP_CLOSE);

    // Saturation holds until core reset, even if SEQ_LO is written.
    reg saturated_hold;

    always @(posedge clk) begin
        if (!rst_n) begin
            saturated_hold <= 1'b0;
        end else if (&seq_count) begin
            saturated_hold <= 1'b1;
        end
    end

    assign seq_saturated = saturated_hold | (&seq_count);

    wire to_shard  = (is_place & ~seq_saturated) | is_cancel;
    wire to_link   = is_close;
    wire to_reject = ~to_shard & ~to_link;

    // ------------------------------------------------------------------------
    // Room at each target
    // ------------------------------------------------------------------------

    reg [15:0] shard_credit;
    reg [2:0]  link_credit;
    reg [3:0]  credit_stage;
    reg        link_credit_stage;
    reg        close_valid;
    reg        oco_held;
    reg        head_checked;
    wire       close_send;
    wire       head_leg = is_place & head[102];

    wire shard_room  = |shard_credit[shard * 4 +: 4];
    wire link_room   = |link_credit;
    wire leg_clear   = ~head_leg | (head_checked & ~oco_held);
    wire target_room = to_shard ? (shard_room & leg_clear) : (to_link ? (~close_valid | close_send) : ~reject_valid);

    assign head_ready = target_room;

    wire       dispatch       = head_valid & head_ready;
    wire       shard_dispatch = dispatch & to_shard;
    wire       close_load     = dispatch & to_link;
    wire [3:0] shard_select   = 4'b0001 << shard;
    wire [3:0] shard_sent     = shard_select & {4{shard_dispatch}};
    wire [3:0] shard_placed   = shard_sent & {4{is_place}};

    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_stage      <= 4'b0;
            link_credit_stage <= 1'b0;
            shard_credit      <= {4{4'd8}};
            link_credit       <= 3'd4;
        end else begin
            credit_stage      <= shard_cmd_credit;
            link_credit_stage <= link_cmd_credit;
            link_credit       <= link_credit - {2'b0, close_send} + {2'b0, link_credit_stage};
            for (index = 0; index < 4; index = index + 1) begin
                shard_credit[index * 4 +: 4] <= shard_credit[index * 4 +: 4] - {3'b0, shard_sent[index]} + {3'b0, credit_stage[index]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Placements awaiting their answer
    // ------------------------------------------------------------------------

    // Shards answer at their own pace but each in order, so the CLOSE hold
    // counts per shard. The command credits keep at most 10 placements of a
    // shard unanswered.
    wire [3:0] close_waiting;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_answer
            reg  [4:0] unanswered;
            reg  [4:0] close_wait;
            wire [4:0] unanswered_next = unanswered + {4'b0, shard_placed[lane]} - {4'b0, placement_answer[lane]};

            // The CLOSE's own cycle dispatches no placement, so the count it
            // loads holds exactly the placements ahead of it. Later answers
            // only saturate.
            always @(posedge clk) begin
                if (!rst_n) begin
                    unanswered <= 5'd0;
                    close_wait <= 5'd0;
                end else begin
                    unanswered <= unanswered_next;
                    if (close_load) begin
                        close_wait <= unanswered_next;
                    end else if (placement_answer[lane] && close_wait != 5'd0) begin
                        close_wait <= close_wait - 5'd1;
                    end
                end
            end

            assign close_waiting[lane] = (close_wait != 5'd0);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // CLOSE register and closing groups
    // ------------------------------------------------------------------------

    // Sixteen groups, so that back-to-back CLOSEs of free groups are limited
    // by the link's response rate and not by the round trip to GROUP_CLOSED
    // leaving the block
    localparam TABLE = 16;

    reg  [33:0]          close_fields;
    reg  [TABLE-1:0]     closing_valid;
    wire [TABLE*10-1:0]  closing_group;
    reg  [TABLE-1:0]     closing_free;
    reg  [TABLE-1:0]     closing_done;
    reg         free_seen;
    reg         done_seen;
    integer     entry;

    wire [9:0]  close_group = close_fields[9:0];
    wire        table_room  = ~&closing_valid;

    assign close_send = close_valid & ~|close_waiting & table_room & link_room;

    // Lowest free entry, and the lowest entry of the group that a
    // GROUP_CLOSED ends
    always @* begin
        free_seen = 1'b0;
        done_seen = 1'b0;
        for (entry = 0; entry < TABLE; entry = entry + 1) begin
            closing_free[entry] = ~closing_valid[entry] & ~free_seen;
            closing_done[entry] = closed_valid & closing_valid[entry] & (closing_group[entry * 10 +: 10] == closed_group) & ~done_seen;
            free_seen           = free_seen | ~closing_valid[entry];
            done_seen           = done_seen | closing_done[entry];
        end
    end

    // An OCO leg of a closing group waits at the head, and so does every
    // command behind it. The hold is decided from the registered head, so
    // an OCO placement spends at least one cycle at the head before it can
    // leave, and the command inputs stay clear of the table's compares.
    // While the head stays, no CLOSE can enter the CLOSE register, so the
    // decision still holds in the next cycle or errs towards holding.
    reg  [TABLE-1:0] head_match;

    always @* begin
        for (entry = 0; entry < TABLE; entry = entry + 1) begin
            head_match[entry] = closing_valid[entry] & ~closing_done[entry] & (closing_group[entry * 10 +: 10] == group);
        end
    end

    wire head_closing = (|head_match) | (close_valid & (close_group == group));

    always @(posedge clk) begin
        if (!rst_n) begin
            oco_held     <= 1'b0;
            head_checked <= 1'b0;
        end else begin
            oco_held     <= head_leg & head_closing;
            head_checked <= head_valid & ~head_ready;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            close_valid   <= 1'b0;
            closing_valid <= {TABLE{1'b0}};
        end else begin
            if (close_load) begin
                close_valid <= 1'b1;
            end else if (close_send) begin
                close_valid <= 1'b0;
            end
            closing_valid <= (closing_valid | (closing_free & {TABLE{close_send}})) & ~closing_done;
        end
    end

    always @(posedge clk) begin
        if (close_load) begin
            close_fields <= {head[101:78], group};
        end
    end

    genvar slot;

    generate
        for (slot = 0; slot < TABLE; slot = slot + 1) begin : g_closing
            reg [9:0] value;

            always @(posedge clk) begin
                if (close_send && closing_free[slot]) begin
                    value <= close_group;
                end
            end

            assign closing_group[slot * 10 +: 10] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sequence counter
    // ------------------------------------------------------------------------

    // A register write wins over a placement stamped on the same edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            seq_count <= 38'b0;
        end else if (seq_load) begin
            seq_count <= seq_load_value;
        end else if (shard_dispatch && is_place) begin
            seq_count <= seq_count + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Shared command bus
    // ------------------------------------------------------------------------

    wire [8:0] low_stop = is_cancel ? head[123:115] : head[22:14];

    wire [148:2] command = {seq_count, head[114:102], head[101:78], head[77:54], head[53:34], head[33:23], low_stop, head[13:12], head[9:4]};

    reg [148:2] command_stage;
    reg         cancel_stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            shard_cmd_valid <= 4'b0;
            link_cmd_valid  <= 1'b0;
        end else begin
            shard_cmd_valid <= shard_sent;
            link_cmd_valid  <= close_send;
        end
    end

    always @(posedge clk) begin
        command_stage <= command;
        cancel_stage  <= is_cancel;
    end

    // Op bit 1 is always 0 (PLACE or CANCEL only)
    assign shard_cmd_data = {command_stage, 1'b0, cancel_stage};

    // The next CLOSE can load on the edge of a send, so the sent fields are
    // staged.
    reg [33:0] close_stage;

    always @(posedge clk) begin
        if (close_send) begin
            close_stage <= close_fields;
        end
    end

    assign link_cmd_data  = close_stage;

    // ------------------------------------------------------------------------
    // Top reject
    // ------------------------------------------------------------------------

    reg [23:0] reject_handle;
    reg [7:0]  reject_instr;
    reg        reject_side;
    reg        reject_bad;
    reg [9:0]  reject_group;

    assign reject_push = dispatch & to_reject;

    always @(posedge clk) begin
        if (!rst_n) begin
            reject_valid <= 1'b0;
        end else if (reject_push) begin
            reject_valid <= 1'b1;
        end else if (reject_taken) begin
            reject_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reject_push) begin
            reject_handle <= head[101:78];
            reject_instr  <= head[11:4];
            reject_side   <= head[12];
            reject_bad    <= ~is_place;
            reject_group  <= (is_place & head[102]) ? head[112:103] : 10'b0;
        end
    end

    // REJECTED with SEQ_SATURATED (3) or BAD_COMMAND (4)
    assign reject_data = {reject_group, 1'b0, reject_bad, ~reject_bad, ~reject_bad, reject_side, reject_instr, 9'b0, reject_handle, 4'd2};

endmodule

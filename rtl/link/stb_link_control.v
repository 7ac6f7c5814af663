// ============================================================================
// stb_link_control.v    Control message queues and admission lane
// ============================================================================

module stb_link_control (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         enable,
    input  wire [3:0]   ctl_valid,
    input  wire [115:0] ctl_data,
    output reg  [3:0]   ctl_credit,
    input  wire         cmd_valid,
    input  wire [33:0]  cmd_data,
    output wire         cmd_credit,
    input  wire         take,
    output reg          ca_valid,
    output reg  [2:0]   ca_op,
    output reg  [9:0]   ca_group,
    output reg          ca_leg,
    output reg  [1:0]   ca_shard,
    output reg  [5:0]   ca_row,
    output reg          ca_side,
    output reg  [8:0]   ca_index,
    input  wire         free_valid,
    input  wire [9:0]   free_group,
    output wire [23:0]  free_handle
);

    localparam OP_CLOSE = 3'd4;

    // ------------------------------------------------------------------------
    // Control lane queues
    // ------------------------------------------------------------------------

    wire [3:0]   head_valid;
    wire [115:0] head_data;
    wire [15:0]  held;
    wire [15:0]  ahead;
    wire [3:0]   lane_pop;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            stb_link_queue #(
                .WIDTH      (29),
                .DEPTH_LOG2 (3)
            ) u_queue (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .push       (ctl_valid[lane]),
                .push_data  (ctl_data[lane * 29 +: 29]),
                .pop        (lane_pop[lane]),
                .head_valid (head_valid[lane]),
                .head_data  (head_data[lane * 29 +: 29]),
                .count      (held[lane * 4 +: 4])
            );

            // Messages queued or arriving, this cycle's pop included
            assign ahead[lane * 4 +: 4] = held[lane * 4 +: 4] + {3'd0, ctl_valid[lane]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // CLOSE queue
    // ------------------------------------------------------------------------

    // The CLOSE is held one cycle before its snapshot is taken, so that the
    // snapshot also counts a control message one transport stage behind it.
    reg         cmd_held_valid;
    reg  [33:0] cmd_held_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_held_valid <= 1'b0;
        end else begin
            cmd_held_valid <= cmd_valid;
        end
    end

    wire cmd_clk;

    stb_clock_gate u_cmd_gate (
        .clk       (clk),
        .enable    (cmd_valid),
        .scan_en   (scan_en),
        .gated_clk (cmd_clk)
    );

    always @(posedge cmd_clk) begin
        cmd_held_data <= cmd_data;
    end

    wire        close_valid;
    wire        close_ready;
    wire [33:0] close_data;
    wire        close_pop;

    stb_link_close_queue u_close_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push        (cmd_held_valid),
        .push_data   (cmd_held_data),
        .ahead       (ahead),
        .lane_popped (ctl_credit),
        .pop         (close_pop),
        .head_valid  (close_valid),
        .head_ready  (close_ready),
        .head_data   (close_data),
        .credit      (cmd_credit)
    );

    // ------------------------------------------------------------------------
    // Close table
    // ------------------------------------------------------------------------

    // A waiting CLOSE keeps its handle here until its group is freed. A
    // second CLOSE of a group already listed waits in its queue.
    reg  [3:0]  table_valid;
    wire        close_load;

    reg         next_valid;
    reg  [33:0] next_close;

    wire [9:0] close_group = close_data[9:0];
    wire [9:0] next_group  = next_close[9:0];

    wire [3:0]  table_same;
    wire [3:0]  table_free_match;
    wire [95:0] handle_terms;

    wire [3:0] table_open = ~table_valid;
    wire [3:0] table_pick = table_open & ~(table_open - 4'd1);

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            wire        slot_clk;
            reg  [33:0] data;

            stb_clock_gate u_gate (
                .clk       (clk),
                .enable    (close_load && table_pick[slot]),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                data <= next_close;
            end

            assign table_same[slot]       = table_valid[slot] && (data[9:0] == close_group);
            assign table_free_match[slot] = table_valid[slot] && (data[9:0] == free_group);
            assign handle_terms[slot * 24 +: 24] = table_free_match[slot] ? data[33:10] : 24'd0;
        end
    endgenerate

    assign free_handle = handle_terms[23:0] | handle_terms[47:24] | handle_terms[71:48] | handle_terms[95:72];

    // ------------------------------------------------------------------------
    // Next CLOSE
    // ------------------------------------------------------------------------

    // The CLOSE at the queue head moves to this register once the control
    // messages ahead of it have left, so the wait counts stay out of the
    // admission arbiter's path.
    wire next_open = !next_valid || close_load;
    wire next_load = next_open && close_valid && close_ready && !(|table_same) && !(next_valid && (next_group == close_group));

    assign close_pop = next_load;

    always @(posedge clk) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
        end else if (next_open) begin
            next_valid <= next_load;
        end
    end

    wire next_clk;

    stb_clock_gate u_next_gate (
        .clk       (clk),
        .enable    (next_load),
        .scan_en   (scan_en),
        .gated_clk (next_clk)
    );

    always @(posedge next_clk) begin
        next_close <= close_data;
    end

    // ------------------------------------------------------------------------
    // Round-robin admission
    // ------------------------------------------------------------------------

    wire [4:0] request = {next_valid && (|table_open), head_valid};
    wire       load    = enable && (|request) && (!ca_valid || take);

    reg [2:0] turn;
    reg [2:0] grant;
    reg       granted;
    reg [3:0] position;
    reg [2:0] candidate;
    integer   step;

    always @(*) begin
        grant     = 3'd0;
        granted   = 1'b0;
        position  = 4'd0;
        candidate = 3'd0;
        for (step = 0; step < 5; step = step + 1) begin
            position  = {1'b0, turn} + step[3:0];
            candidate = (position >= 4'd5) ? position[2:0] - 3'd5 : position[2:0];
            if (!granted && request[candidate]) begin
                grant   = candidate;
                granted = 1'b1;
            end
        end
    end

    wire close_grant = (grant == 3'd4);

    assign close_load = load && close_grant;

    assign lane_pop = (load && !close_grant) ? (4'd1 << grant[1:0]) : 4'd0;

    wire [28:0] message = head_data[grant[1:0] * 29 +: 29];

    always @(posedge clk) begin
        if (!rst_n) begin
            ca_valid   <= 1'b0;
            turn       <= 3'd0;
            ctl_credit <= 4'd0;
        end else begin
            ctl_credit <= lane_pop;
            if (load) begin
                ca_valid <= 1'b1;
                turn     <= close_grant ? 3'd0 : grant + 3'd1;
            end else if (take) begin
                ca_valid <= 1'b0;
            end
        end
    end

    // Admission register
    wire ca_clk;

    stb_clock_gate u_ca_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (ca_clk)
    );

    always @(posedge ca_clk) begin
        if (close_grant) begin
            ca_op    <= OP_CLOSE;
            ca_group <= next_group;
            ca_leg   <= 1'b0;
            ca_shard <= 2'd0;
            ca_row   <= 6'd0;
            ca_side  <= 1'b0;
            ca_index <= 9'd0;
        end else begin
            ca_op    <= {1'b0, message[1:0]};
            ca_group <= message[11:2];
            ca_leg   <= message[12];
            ca_shard <= grant[1:0];
            ca_row   <= message[18:13];
            ca_side  <= message[19];
            ca_index <= message[28:20];
        end
    end

    // Table slots
    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            table_valid <= 4'd0;
        end else begin
            for (index = 0; index < 4; index = index + 1) begin
                if (close_load && table_pick[index]) begin
                    table_valid[index] <= 1'b1;
                end else if (free_valid && table_free_match[index]) begin
                    table_valid[index] <= 1'b0;
                end
            end
        end
    end

endmodule

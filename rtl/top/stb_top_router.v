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

    wire shard_room  = |shard_credit[shard * 4 +: 4];
    wire link_room   = |link_credit;
    wire target_room = to_shard ? shard_room : (to_link ? link_room : ~reject_valid);

    assign head_ready = target_room;

    wire       dispatch       = head_valid & head_ready;
    wire       shard_dispatch = dispatch & to_shard;
    wire [3:0] shard_select   = 4'b0001 << shard;
    wire [3:0] shard_sent     = shard_select & {4{shard_dispatch}};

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
            link_credit       <= link_credit - {2'b0, dispatch & to_link} + {2'b0, link_credit_stage};
            for (index = 0; index < 4; index = index + 1) begin
                shard_credit[index * 4 +: 4] <= shard_credit[index * 4 +: 4] - {3'b0, shard_sent[index]} + {3'b0, credit_stage[index]};
            end
        end
    end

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
            link_cmd_valid  <= dispatch & to_link;
        end
    end

    always @(posedge clk) begin
        command_stage <= command;
        cancel_stage  <= is_cancel;
    end

    // Op bit 1 is always 0 (PLACE or CANCEL only)
    assign shard_cmd_data = {command_stage, 1'b0, cancel_stage};
    assign link_cmd_data  = {command_stage[97:74], command_stage[108:99]};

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

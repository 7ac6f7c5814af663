// ============================================================================
// stb_top_merge_east.v    Response merge of u_shard1, u_shard3 and the link
// ============================================================================

module stb_top_merge_east (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [1:0]   shard_rsp_valid,
    input  wire [115:0] shard_rsp_data,
    output reg  [1:0]   shard_rsp_credit,

    input  wire         link_rsp_valid,
    input  wire [59:0]  link_rsp_data,
    output reg          link_rsp_credit,

    output reg          stream_valid,
    output reg  [59:0]  stream_data,
    input  wire         stream_credit
);

    // Shard number of each input, in instr[7:6] of its responses
    localparam [3:0] NUMBERS = {2'd3, 2'd1};

    // ------------------------------------------------------------------------
    // Transport stage from the partitions
    // ------------------------------------------------------------------------

    reg [1:0]   shard_valid_stage;
    reg [115:0] shard_data_stage;
    reg         link_valid_stage;
    reg [59:0]  link_data_stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            shard_valid_stage <= 2'b0;
            link_valid_stage  <= 1'b0;
        end else begin
            shard_valid_stage <= shard_rsp_valid;
            link_valid_stage  <= link_rsp_valid;
        end
    end

    always @(posedge clk) begin
        shard_data_stage <= shard_rsp_data;
        link_data_stage  <= link_rsp_data;
    end

    // ------------------------------------------------------------------------
    // Arrival groups
    // ------------------------------------------------------------------------

    // Every cycle with an arrival opens a group. At most 12 responses wait
    // here (three queues of 4), so 4-bit group numbers never wrap onto a
    // waiting group.
    reg  [3:0] arrive_group;
    reg  [3:0] serve_group;
    wire       arrival = (|shard_valid_stage) | link_valid_stage;

    // ------------------------------------------------------------------------
    // Queue per partition
    // ------------------------------------------------------------------------

    // Credits bound every queue to its depth of 4, so a push never meets a
    // full queue.
    wire [2:0]   grant;
    wire [2:0]   take;
    wire [1:0]   shard_empty;
    wire [123:0] shard_head;
    wire         link_empty;
    wire [63:0]  link_head;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]   shard_full;
    wire         link_full;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar shard;
    generate
        for (shard = 0; shard < 2; shard = shard + 1) begin : g_queue
            stb_top_fifo #(
                .WIDTH      (62),
                .DEPTH_LOG2 (2)
            ) u_queue (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .push      (shard_valid_stage[shard]),
                .push_data ({arrive_group, shard_data_stage[shard * 58 +: 58]}),
                .pop       (take[shard]),
                .head      (shard_head[shard * 62 +: 62]),
                .empty     (shard_empty[shard]),
                .full_next (shard_full[shard])
            );
        end
    endgenerate

    stb_top_fifo #(
        .WIDTH      (64),
        .DEPTH_LOG2 (2)
    ) u_link_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (link_valid_stage),
        .push_data ({arrive_group, link_data_stage}),
        .pop       (take[2]),
        .head      (link_head),
        .empty     (link_empty),
        .full_next (link_full)
    );

    // ------------------------------------------------------------------------
    // Stream credits
    // ------------------------------------------------------------------------

    // One credit per entry of the stream queue in the west merge. A credit
    // comes back five edges after its send (stream register, west stage,
    // queue, credit register, count), so 8 keep one response a cycle moving
    // west.
    reg  [3:0] stream_count;
    wire       send_allowed = |stream_count;
    wire       send         = |take;

    always @(posedge clk) begin
        if (!rst_n) begin
            stream_count <= 4'd8;
        end else begin
            stream_count <= stream_count - {3'b0, send} + {3'b0, stream_credit};
        end
    end

    // ------------------------------------------------------------------------
    // Oldest group first, round-robin within a group
    // ------------------------------------------------------------------------

    wire [2:0] request;

    generate
        for (shard = 0; shard < 2; shard = shard + 1) begin : g_request
            assign request[shard] = ~shard_empty[shard] & (shard_head[shard * 62 + 58 +: 4] == serve_group);
        end
    endgenerate

    assign request[2] = ~link_empty & (link_head[63:60] == serve_group);

    stb_top_arbiter #(
        .COUNT (3)
    ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (send_allowed),
        .grant   (grant)
    );

    assign take = grant & {3{send_allowed}};

    // A group holds one response per source at most, so it is done when the
    // response taken was its last request.
    wire group_done = send & ~|(request & ~grant);

    always @(posedge clk) begin
        if (!rst_n) begin
            arrive_group <= 4'b0;
            serve_group  <= 4'b0;
        end else begin
            if (arrival) begin
                arrive_group <= arrive_group + 1'b1;
            end
            if (group_done) begin
                serve_group <= serve_group + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Response select
    // ------------------------------------------------------------------------

    wire [119:0] shard_response;

    // Shard responses carry instr[7:6] = 0, so the shard number is set here.
    generate
        for (shard = 0; shard < 2; shard = shard + 1) begin : g_number
            assign shard_response[shard * 60 +: 60] = {shard_head[shard * 62 + 43 +: 15], NUMBERS[shard * 2 +: 2], shard_head[shard * 62 +: 43]};
        end
    endgenerate

    wire [59:0] merged = grant[0] ? shard_response[59:0] :
                         grant[1] ? shard_response[119:60] :
                                    link_head[59:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            shard_rsp_credit <= 2'b0;
            link_rsp_credit  <= 1'b0;
        end else begin
            shard_rsp_credit <= take[1:0];
            link_rsp_credit  <= take[2];
        end
    end

    // ------------------------------------------------------------------------
    // Stream register
    // ------------------------------------------------------------------------

    // The credits guarantee room in the west merge, so the stream register
    // needs no ready.
    always @(posedge clk) begin
        if (!rst_n) begin
            stream_valid <= 1'b0;
        end else begin
            stream_valid <= send;
        end
    end

    always @(posedge clk) begin
        if (send) begin
            stream_data <= merged;
        end
    end

endmodule

// ============================================================================
// stb_top_merge_west.v    Response merge at the west-edge ports
// ============================================================================

module stb_top_merge_west (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [1:0]   shard_rsp_valid,
    input  wire [115:0] shard_rsp_data,
    output reg  [1:0]   shard_rsp_credit,

    input  wire         stream_valid,
    input  wire [59:0]  stream_data,
    output reg          stream_credit,

    input  wire         reject_push,
    input  wire         reject_valid,
    input  wire [59:0]  reject_data,
    output wire         reject_taken,

    output wire         rsp_valid,
    input  wire         rsp_ready,
    output wire [63:0]  rsp_data,

    output reg  [3:0]   oco_event,
    output reg  [3:0]   reject_event
);

    localparam CODE_REJECTED      = 4'd2;
    localparam CODE_OCO_CANCELLED = 4'd5;

    // Shard number of each input, in instr[7:6] of its responses
    localparam [3:0] NUMBERS = {2'd2, 2'd0};

    // ------------------------------------------------------------------------
    // Transport stage from u_shard0, u_shard2 and the east merge
    // ------------------------------------------------------------------------

    reg [1:0]   shard_valid_stage;
    reg [115:0] shard_data_stage;
    reg         stream_valid_stage;
    reg [59:0]  stream_data_stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            shard_valid_stage  <= 2'b0;
            stream_valid_stage <= 1'b0;
        end else begin
            shard_valid_stage  <= shard_rsp_valid;
            stream_valid_stage <= stream_valid;
        end
    end

    always @(posedge clk) begin
        shard_data_stage  <= shard_rsp_data;
        stream_data_stage <= stream_data;
    end

    // ------------------------------------------------------------------------
    // Arrival groups
    // ------------------------------------------------------------------------

    // Every cycle with an arrival opens a group, and each response carries
    // its group number. At most 17 responses wait here (two shard queues of
    // 4, the stream queue of 8 and the reject), so 5-bit group numbers never
    // wrap onto a waiting group.
    //
    // The east merge delays its responses, which is safe for the ACCEPTED of
    // a trigger in u_shard0 or u_shard2. That ACCEPTED reaches this merge
    // within two cycles of the placement, and a suppression of the same
    // trigger cannot reach the east merge in fewer than eight, so its
    // OCO_CANCELLED always joins a later group here.
    reg  [4:0] arrive_group;
    reg  [4:0] serve_group;
    reg  [4:0] reject_group;
    wire       arrival = (|shard_valid_stage) | stream_valid_stage | reject_push;

    always @(posedge clk) begin
        if (reject_push) begin
            reject_group <= arrive_group;
        end
    end

    // ------------------------------------------------------------------------
    // Queue per input
    // ------------------------------------------------------------------------

    // Credits bound every queue to its depth, so a push never meets a full
    // queue.
    wire [3:0]   grant;
    wire [3:0]   take;
    wire [1:0]   shard_empty;
    wire [125:0] shard_head;
    wire         stream_empty;
    wire [64:0]  stream_head;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]   shard_full;
    wire         stream_full;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar shard;
    generate
        for (shard = 0; shard < 2; shard = shard + 1) begin : g_queue
            stb_top_fifo #(
                .WIDTH      (63),
                .DEPTH_LOG2 (2)
            ) u_queue (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .push      (shard_valid_stage[shard]),
                .push_data ({arrive_group, shard_data_stage[shard * 58 +: 58]}),
                .pop       (take[shard]),
                .head      (shard_head[shard * 63 +: 63]),
                .empty     (shard_empty[shard]),
                .full_next (shard_full[shard])
            );
        end
    endgenerate

    // Eight entries cover the credit round trip to the east merge
    stb_top_fifo #(
        .WIDTH      (65),
        .DEPTH_LOG2 (3)
    ) u_stream_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (stream_valid_stage),
        .push_data ({arrive_group, stream_data_stage}),
        .pop       (take[2]),
        .head      (stream_head),
        .empty     (stream_empty),
        .full_next (stream_full)
    );

    // ------------------------------------------------------------------------
    // Oldest group first, round-robin within a group
    // ------------------------------------------------------------------------

    wire [3:0] request;

    generate
        for (shard = 0; shard < 2; shard = shard + 1) begin : g_request
            assign request[shard] = ~shard_empty[shard] & (shard_head[shard * 63 + 58 +: 5] == serve_group);
        end
    endgenerate

    assign request[2] = ~stream_empty & (stream_head[64:60] == serve_group);
    assign request[3] = reject_valid & (reject_group == serve_group);

    wire merge_ready;

    // The grant does not wait for the skid buffer's ready, so that ready
    // only gates the pops and stays off the data select.
    stb_top_arbiter #(
        .COUNT (4)
    ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (merge_ready),
        .grant   (grant)
    );

    assign take         = grant & {4{merge_ready}};
    assign reject_taken = take[3];

    // A group holds one response per source at most, so it is done when the
    // response taken was its last request.
    wire group_done = (|take) & ~|(request & ~grant);

    always @(posedge clk) begin
        if (!rst_n) begin
            arrive_group <= 5'b0;
            serve_group  <= 5'b0;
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
    // The east merge has already set it in its stream.
    generate
        for (shard = 0; shard < 2; shard = shard + 1) begin : g_number
            assign shard_response[shard * 60 +: 60] = {shard_head[shard * 63 + 43 +: 15], NUMBERS[shard * 2 +: 2], shard_head[shard * 63 +: 43]};
        end
    endgenerate

    wire [59:0] merged = grant[0] ? shard_response[59:0] :
                         grant[1] ? shard_response[119:60] :
                         grant[2] ? stream_head[59:0] :
                                    reject_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            shard_rsp_credit <= 2'b0;
            stream_credit    <= 1'b0;
        end else begin
            shard_rsp_credit <= take[1:0];
            stream_credit    <= take[2];
        end
    end

    // ------------------------------------------------------------------------
    // Output skid buffer
    // ------------------------------------------------------------------------

    wire [59:0] output_data;

    stb_top_skid #(
        .WIDTH (60)
    ) u_skid (
        .clk         (clk),
        .rst_n       (rst_n),
        .ready_rst_n (rst_n),
        .allow       (1'b1),
        .in_valid    (|request),
        .in_ready    (merge_ready),
        .in_data     (merged),
        .out_valid   (rsp_valid),
        .out_ready   (rsp_ready),
        .out_data    (output_data)
    );

    assign rsp_data = {4'b0, output_data};

    // ------------------------------------------------------------------------
    // Register events at the output transfer
    // ------------------------------------------------------------------------

    wire       transfer     = rsp_valid & rsp_ready;
    wire [3:0] output_shard = 4'b0001 << output_data[44:43];

    always @(posedge clk) begin
        if (!rst_n) begin
            oco_event    <= 4'b0;
            reject_event <= 4'b0;
        end else begin
            oco_event    <= output_shard & {4{transfer & (output_data[3:0] == CODE_OCO_CANCELLED)}};
            reject_event <= output_shard & {4{transfer & (output_data[3:0] == CODE_REJECTED)}};
        end
    end

endmodule

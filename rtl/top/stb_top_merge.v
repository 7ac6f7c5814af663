// ============================================================================
// stb_top_merge.v    Response merge in order of arrival
// ============================================================================

module stb_top_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   shard_rsp_valid,
    input  wire [231:0] shard_rsp_data,
    output reg  [3:0]   shard_rsp_credit,

    input  wire         link_rsp_valid,
    input  wire [59:0]  link_rsp_data,
    output reg          link_rsp_credit,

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

    // ------------------------------------------------------------------------
    // Transport stage from the partitions
    // ------------------------------------------------------------------------

    reg [3:0]   shard_valid_stage;
    reg [231:0] shard_data_stage;
    reg         link_valid_stage;
    reg [59:0]  link_data_stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            shard_valid_stage <= 4'b0;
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

    // Every cycle with an arrival opens a group, and each response carries
    // its group number. At most 21 responses wait in the top (five queues
    // of 4 and the reject), so 5-bit group numbers never wrap onto a
    // waiting group.
    reg  [4:0] arrive_group;
    reg  [4:0] serve_group;
    reg  [4:0] reject_group;
    wire       arrival = (|shard_valid_stage) | link_valid_stage | reject_push;

    always @(posedge clk) begin
        if (reject_push) begin
            reject_group <= arrive_group;
        end
    end

    // ------------------------------------------------------------------------
    // Queue per partition
    // ------------------------------------------------------------------------

    // Credits bound every queue to its depth of 4, so a push never meets a
    // full queue.
    wire [5:0]   grant;
    wire [5:0]   take;
    wire [3:0]   shard_empty;
    wire [251:0] shard_head;
    wire         link_empty;
    wire [64:0]  link_head;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]   shard_full;
    wire         link_full;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar shard;
    generate
        for (shard = 0; shard < 4; shard = shard + 1) begin : g_queue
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

    stb_top_fifo #(
        .WIDTH      (65),
        .DEPTH_LOG2 (2)
    ) u_link_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (link_valid_stage),
        .push_data ({arrive_group, link_data_stage}),
        .pop       (take[4]),
        .head      (link_head),
        .empty     (link_empty),
        .full_next (link_full)
    );

    // ------------------------------------------------------------------------
    // Oldest group first, round-robin within a group
    // ------------------------------------------------------------------------

    wire [5:0] request;

    generate
        for (shard = 0; shard < 4; shard = shard + 1) begin : g_request
            assign request[shard] = ~shard_empty[shard] & (shard_head[shard * 63 + 58 +: 5] == serve_group);
        end
    endgenerate

    assign request[4] = ~link_empty & (link_head[64:60] == serve_group);
    assign request[5] = reject_valid & (reject_group == serve_group);

    wire merge_ready;

    // The grant does not wait for the skid buffer's ready, so that ready
    // only gates the pops and stays off the data select.
    stb_top_arbiter #(
        .COUNT (6)
    ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (merge_ready),
        .grant   (grant)
    );

    assign take         = grant & {6{merge_ready}};
    assign reject_taken = take[5];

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

    wire [239:0] shard_response;

    // Shard responses carry instr[7:6] = 0, so the shard number is set here.
    generate
        for (shard = 0; shard < 4; shard = shard + 1) begin : g_number
            localparam [1:0] NUMBER = shard;
            assign shard_response[shard * 60 +: 60] = {shard_head[shard * 63 + 43 +: 15], NUMBER, shard_head[shard * 63 +: 43]};
        end
    endgenerate

    reg [59:0] merged;
    integer    index;

    always @(*) begin
        merged = reject_data;
        if (grant[4]) begin
            merged = link_head[59:0];
        end
        for (index = 0; index < 4; index = index + 1) begin
            if (grant[index]) begin
                merged = shard_response[index * 60 +: 60];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            shard_rsp_credit <= 4'b0;
            link_rsp_credit  <= 1'b0;
        end else begin
            shard_rsp_credit <= take[3:0];
            link_rsp_credit  <= take[4];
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

// ============================================================================
// stb_top_ingress.v    Market update ingress and shard update bus
// ============================================================================

module stb_top_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         ready_rst_n,
    input  wire         allow,

    input  wire         md_valid,
    output reg          md_ready,
    input  wire [50:0]  md_data,

    output reg  [3:0]   upd_valid,
    output reg  [48:0]  upd_data,
    input  wire [3:0]   upd_credit,

    output wire [3:0]   update_event
);

    // ------------------------------------------------------------------------
    // Queue per shard
    // ------------------------------------------------------------------------

    // The queues take updates straight from the port and serve as its skid
    // buffer. md_ready is set only while every queue keeps a free entry, so
    // it can be registered without knowing the next update's shard.
    wire         accept = md_valid & md_ready;
    wire [48:0]  update = {md_data[50:8], md_data[5:0]};
    wire [3:0]   queue_push;
    wire [3:0]   queue_pop;
    wire [3:0]   queue_empty;
    wire [3:0]   queue_full_next;
    wire [195:0] queue_head;

    assign update_event = queue_push;

    genvar shard;
    generate
        for (shard = 0; shard < 4; shard = shard + 1) begin : g_queue
            assign queue_push[shard] = accept & (md_data[7:6] == shard);

            stb_top_fifo #(
                .WIDTH      (49),
                .DEPTH_LOG2 (2)
            ) u_queue (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .push      (queue_push[shard]),
                .push_data (update),
                .pop       (queue_pop[shard]),
                .head      (queue_head[shard * 49 +: 49]),
                .empty     (queue_empty[shard]),
                .full_next (queue_full_next[shard])
            );
        end
    endgenerate

    // Ready runs on the earlier reset so that it is already low on the edge
    // where the queues are cleared.
    always @(posedge clk) begin
        if (!ready_rst_n) begin
            md_ready <= 1'b0;
        end else begin
            md_ready <= allow & ~|queue_full_next;
        end
    end

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    reg [3:0]  credit_stage;
    reg [15:0] credit;
    wire [3:0] credit_present;

    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_stage <= 4'b0;
            credit       <= {4{4'd8}};
        end else begin
            credit_stage <= upd_credit;
            for (index = 0; index < 4; index = index + 1) begin
                credit[index * 4 +: 4] <= credit[index * 4 +: 4] - {3'b0, queue_pop[index]} + {3'b0, credit_stage[index]};
            end
        end
    end

    generate
        for (shard = 0; shard < 4; shard = shard + 1) begin : g_credit
            assign credit_present[shard] = |credit[shard * 4 +: 4];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Shared update bus
    // ------------------------------------------------------------------------

    wire [3:0] grant;

    stb_top_arbiter #(
        .COUNT (4)
    ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (~queue_empty & credit_present),
        .advance (1'b1),
        .grant   (grant)
    );

    assign queue_pop = grant;

    reg [48:0] granted;

    always @(*) begin
        granted = queue_head[48:0];
        for (index = 1; index < 4; index = index + 1) begin
            if (grant[index]) begin
                granted = queue_head[index * 49 +: 49];
            end
        end
    end

    // Reference prices per side (queue entry: px_b, px_a, pv_b, pv_a, kind, row)
    wire        trade      = granted[6];
    wire        buy_valid  = trade ? granted[7] : granted[8];
    wire [19:0] buy_price  = trade ? granted[28:9] : granted[48:29];
    wire [48:0] shard_update = {granted[28:9], granted[7], buy_price, buy_valid, trade, granted[5:0]};

    // Transport stage to the shards
    always @(posedge clk) begin
        if (!rst_n) begin
            upd_valid <= 4'b0;
        end else begin
            upd_valid <= grant;
        end
    end

    always @(posedge clk) begin
        upd_data <= shard_update;
    end

endmodule

// ============================================================================
// stb_link_rsp_out.v    Response queues, merge and credit counter
// ============================================================================

module stb_link_rsp_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cancel_valid,
    input  wire [63:0] cancel_data,
    input  wire        closed_valid,
    input  wire [33:0] closed_data,
    input  wire        rsp_credit,
    output reg         rsp_valid,
    output reg  [63:0] rsp_data,
    output wire [2:0]  cancel_held,
    output wire [2:0]  closed_held
);

    // ------------------------------------------------------------------------
    // Queues
    // ------------------------------------------------------------------------

    wire        cancel_head_valid;
    wire [63:0] cancel_head;
    wire        closed_head_valid;
    wire [33:0] closed_head;
    wire        cancel_pop;
    wire        closed_pop;

    stb_link_queue #(
        .WIDTH      (64),
        .DEPTH_LOG2 (2)
    ) u_cancel_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (cancel_valid),
        .push_data  (cancel_data),
        .pop        (cancel_pop),
        .head_valid (cancel_head_valid),
        .head_data  (cancel_head),
        .count      (cancel_held)
    );

    stb_link_queue #(
        .WIDTH      (34),
        .DEPTH_LOG2 (2)
    ) u_closed_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (closed_valid),
        .push_data  (closed_data),
        .pop        (closed_pop),
        .head_valid (closed_head_valid),
        .head_data  (closed_head),
        .count      (closed_held)
    );

    // ------------------------------------------------------------------------
    // Credits and alternating merge
    // ------------------------------------------------------------------------

    reg [2:0] credits;
    reg       prefer_closed;

    wire send       = (credits != 3'd0) && (cancel_head_valid || closed_head_valid);
    wire pick_close = closed_head_valid && (prefer_closed || !cancel_head_valid);

    assign cancel_pop = send && !pick_close;
    assign closed_pop = send && pick_close;

    // GROUP_CLOSED carries the group and the CLOSE command's handle only
    wire [63:0] closed_rsp = {4'd0, closed_head[9:0], 22'd0, closed_head[33:10], 4'd6};

    always @(posedge clk) begin
        if (!rst_n) begin
            credits       <= 3'd4;
            prefer_closed <= 1'b0;
            rsp_valid     <= 1'b0;
        end else begin
            rsp_valid <= send;
            if (send) begin
                prefer_closed <= !pick_close;
            end
            if (send && !rsp_credit) begin
                credits <= credits - 3'd1;
            end else if (rsp_credit && !send) begin
                credits <= credits + 3'd1;
            end
        end
    end

    wire data_clk;

    stb_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (send),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        rsp_data <= pick_close ? closed_rsp : cancel_head;
    end

endmodule

// ============================================================================
// stb_link_merge.v    Oldest-first pick among the four fire lanes
// ============================================================================

module stb_link_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         enable,
    input  wire [3:0]   head_valid,
    input  wire [539:0] head_data,
    input  wire         b_valid,
    input  wire         b_oco,
    input  wire [2:0]   ord_held,
    input  wire [2:0]   rsp_held,
    output wire [3:0]   pop,
    output reg          a_valid,
    output reg  [1:0]   a_lane,
    output reg  [134:0] a_data
);

    // ------------------------------------------------------------------------
    // Lane heads
    // ------------------------------------------------------------------------

    wire [134:0] data0 = head_data[134:0];
    wire [134:0] data1 = head_data[269:135];
    wire [134:0] data2 = head_data[404:270];
    wire [134:0] data3 = head_data[539:405];

    wire [37:0] seq0 = data0[125:88];
    wire [37:0] seq1 = data1[125:88];
    wire [37:0] seq2 = data2[125:88];
    wire [37:0] seq3 = data3[125:88];

    // ------------------------------------------------------------------------
    // Oldest-first compare
    // ------------------------------------------------------------------------

    // Sequences are unique, so the lane order only breaks ties that a
    // well-formed stream never presents.
    wire older01 = (seq0 <= seq1);
    wire older02 = (seq0 <= seq2);
    wire older03 = (seq0 <= seq3);
    wire older12 = (seq1 <= seq2);
    wire older13 = (seq1 <= seq3);
    wire older23 = (seq2 <= seq3);

    wire [3:0] win;
    assign win[0] = head_valid[0] && (!head_valid[1] || older01) && (!head_valid[2] || older02) && (!head_valid[3] || older03);
    assign win[1] = head_valid[1] && (!head_valid[0] || !older01) && (!head_valid[2] || older12) && (!head_valid[3] || older13);
    assign win[2] = head_valid[2] && (!head_valid[0] || !older02) && (!head_valid[1] || !older12) && (!head_valid[3] || older23);
    assign win[3] = head_valid[3] && (!head_valid[0] || !older03) && (!head_valid[1] || !older13) && (!head_valid[2] || !older23);

    wire [3:0] oco_bits = {data3[76], data2[76], data1[76], data0[76]};
    wire       win_oco  = |(win & oco_bits);

    // ------------------------------------------------------------------------
    // Room downstream
    // ------------------------------------------------------------------------

    // Every fire in A or B holds an output slot until it leaves ord or is
    // suppressed, and every OCO fire also holds a response slot, so the
    // stages behind the pick never stall.
    wire [2:0] ord_used = {2'b00, a_valid} + {2'b00, b_valid} + ord_held;
    wire [2:0] rsp_used = {2'b00, a_valid && a_data[76]} + {2'b00, b_valid && b_oco} + rsp_held;
    wire       ord_room = (ord_used < 3'd4);
    wire       rsp_room = (rsp_used < 3'd4);

    wire go = enable && (|head_valid) && ord_room && (!win_oco || rsp_room);

    assign pop = win & {4{go}};

    // ------------------------------------------------------------------------
    // Admission register A
    // ------------------------------------------------------------------------

    wire [134:0] picked = ({135{win[0]}} & data0) | ({135{win[1]}} & data1) | ({135{win[2]}} & data2) | ({135{win[3]}} & data3);
    wire [1:0]   picked_lane = {win[3] || win[2], win[3] || win[1]};

    always @(posedge clk) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= go;
        end
    end

    wire a_clk;

    stb_clock_gate u_a_gate (
        .clk       (clk),
        .enable    (go),
        .scan_en   (scan_en),
        .gated_clk (a_clk)
    );

    always @(posedge a_clk) begin
        a_lane <= picked_lane;
        a_data <= picked;
    end

endmodule

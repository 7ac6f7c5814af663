// ============================================================================
// stb_link_release.v    OCO decision and child-order formatting
// ============================================================================

module stb_link_release (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         a_valid,
    input  wire [1:0]   a_lane,
    input  wire [134:0] a_data,
    input  wire         a_flag,
    output reg          b_valid,
    output reg  [1:0]   b_lane,
    output wire         b_oco,
    output wire         release_valid,
    output wire [9:0]   release_group,
    output wire         order_valid,
    output wire [127:0] order_data,
    output wire         cancel_valid,
    output wire [63:0]  cancel_data
);

    // The fire's leg number plays no part in the decision
    reg [86:0]  b_low;
    reg [46:0]  b_high;
    reg         b_flag;
    reg         last_valid;
    reg  [9:0]  last_group;

    always @(posedge clk) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= a_valid;
        end
    end

    wire b_clk;

    stb_clock_gate u_b_gate (
        .clk       (clk),
        .enable    (a_valid),
        .scan_en   (scan_en),
        .gated_clk (b_clk)
    );

    always @(posedge b_clk) begin
        b_lane <= a_lane;
        b_low  <= a_data[86:0];
        b_high <= a_data[134:88];
        b_flag <= a_flag;
    end

    // ------------------------------------------------------------------------
    // Fire fields
    // ------------------------------------------------------------------------

    wire [5:0]  row    = b_low[5:0];
    wire        side   = b_low[6];
    wire        kind   = b_low[7];
    wire [19:0] limit  = b_low[27:8];
    wire [23:0] qty    = b_low[51:28];
    wire [23:0] handle = b_low[75:52];
    wire [9:0]  group  = b_low[86:77];
    wire [37:0] seq    = b_high[37:0];
    wire [8:0]  index  = b_high[46:38];

    assign b_oco = b_low[76];

    // ------------------------------------------------------------------------
    // Release or suppress
    // ------------------------------------------------------------------------

    // The flag was read in A, one cycle before the previous fire's release
    // reached the array, so that release is compared here.
    wire hit      = last_valid && (last_group == group);
    wire released = b_flag || hit;

    assign release_valid = b_valid && b_oco && !released;
    assign release_group = group;
    assign order_valid   = b_valid && !(b_oco && released);
    assign cancel_valid  = b_valid && b_oco && released;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_valid <= 1'b0;
        end else begin
            last_valid <= release_valid;
        end
    end

    always @(posedge clk) begin
        if (release_valid) begin
            last_group <= group;
        end
    end

    // ------------------------------------------------------------------------
    // Child order and OCO_CANCELLED response
    // ------------------------------------------------------------------------

    wire [19:0] order_limit = kind ? limit : 20'd0;

    assign order_data = {1'b0, b_lane, index, seq, qty, order_limit, kind, side, b_lane, row, handle};

    assign cancel_data = {4'd0, group, 4'd0, side, b_lane, row, index, handle, 4'd5};

endmodule

// ============================================================================
// stb_link_scan.v    Search for groups that owe a cancel
// ============================================================================

module stb_link_scan (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire [31:0] scan_owed,
    output reg  [4:0]  scan_block,
    input  wire        take,
    output reg         visit_valid,
    output reg  [9:0]  visit_group
);

    // One block of 32 owed bits is copied per cycle, and its groups are
    // offered one at a time. A copy can be stale: a group whose bit was
    // cleared meanwhile gets a visit that changes nothing, and a bit set
    // meanwhile is found on the next pass.
    reg [4:0]  block;
    reg [31:0] pending;

    reg [4:0] first;
    integer   bit_index;

    always @(*) begin
        first = 5'd0;
        for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
            if (pending[bit_index]) begin
                first = bit_index[4:0];
            end
        end
    end

    wire        found   = |pending;
    wire        advance = enable && (!visit_valid || take);
    wire [31:0] taken   = (found && advance) ? (32'd1 << first) : 32'd0;
    wire        refill  = enable && !found;

    always @(posedge clk) begin
        if (!rst_n) begin
            scan_block  <= 5'd0;
            block       <= 5'd0;
            pending     <= 32'd0;
            visit_valid <= 1'b0;
            visit_group <= 10'd0;
        end else begin
            if (refill) begin
                block      <= scan_block;
                pending    <= scan_owed;
                scan_block <= scan_block + 5'd1;
            end else begin
                pending <= pending & ~taken;
            end
            if (advance) begin
                visit_valid <= found;
                visit_group <= {block, first};
            end
        end
    end

endmodule

// ============================================================================
// stb_top_skid.v    Two-entry skid buffer with registered ready
// ============================================================================

module stb_top_skid #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             ready_rst_n,
    input  wire             allow,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire in_take    = in_valid & in_ready;
    wire out_load   = ~out_valid | out_ready;
    wire skid_next  = ~out_load & (skid_valid | in_take);

    // Occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_load) begin
                out_valid <= skid_valid | in_take;
            end
            skid_valid <= skid_next;
        end
    end

    // Ready runs on the earlier reset so that it is already low on the edge
    // where the buffer itself is cleared.
    always @(posedge clk) begin
        if (!ready_rst_n) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= allow & ~skid_next;
        end
    end

    // Data
    always @(posedge clk) begin
        if (out_load) begin
            out_data <= skid_valid ? skid_data : in_data;
        end
        if (~out_load & in_take) begin
            skid_data <= in_data;
        end
    end

endmodule

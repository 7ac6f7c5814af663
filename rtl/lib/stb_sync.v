// ============================================================================
// stb_sync.v    Two-stage synchronizer wrapper
// ============================================================================

module stb_sync (
    input  wire clk,
    input  wire async_in,
    output wire sync_out
);

    // No reset, so that a reset of this domain alone never forges an edge
    // of the other domain's signal.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= async_in;
        stage2 <= stage1;
    end

    assign sync_out = stage2;

endmodule

// ============================================================================
// stb_top_reset.v    Reset synchronizers and core reset pipeline
// ============================================================================

module stb_top_reset (
    input  wire       clk,
    input  wire       hclk,
    input  wire       rst_n,
    input  wire       hresetn,
    input  wire       test_mode,
    output wire       ready_rst_n,
    output reg        core_rst_n,
    output reg  [4:0] partition_rst_n,
    output wire       bus_rst_n
);

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    wire core_sync_n;

    stb_sync u_core_sync (
        .clk      (clk),
        .async_in (rst_n),
        .sync_out (core_sync_n)
    );

    // The raw pin drives reset in test mode so that scan controls it.
    stb_reset_bypass u_core_bypass (
        .test_mode (test_mode),
        .pin_n     (rst_n),
        .sync_n    (core_sync_n),
        .reset_n   (ready_rst_n)
    );

    // One flop for the top's own logic and one beside each partition. The
    // ready outputs run on ready_rst_n, one stage ahead of these.
    always @(posedge clk) begin
        core_rst_n      <= ready_rst_n;
        partition_rst_n <= {5{ready_rst_n}};
    end

    // ------------------------------------------------------------------------
    // Bus domain
    // ------------------------------------------------------------------------

    wire bus_sync_n;

    stb_sync u_bus_sync (
        .clk      (hclk),
        .async_in (hresetn),
        .sync_out (bus_sync_n)
    );

    stb_reset_bypass u_bus_bypass (
        .test_mode (test_mode),
        .pin_n     (hresetn),
        .sync_n    (bus_sync_n),
        .reset_n   (bus_rst_n)
    );

endmodule

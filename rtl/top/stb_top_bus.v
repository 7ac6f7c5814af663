// ============================================================================
// stb_top_bus.v    AHB-Lite slave, bus half of the register bridge
// ============================================================================

module stb_top_bus (
    input  wire        hclk,
    input  wire        rst_n,

    input  wire        hsel,
    input  wire [7:0]  haddr,
    input  wire        transfer,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output reg  [31:0] hrdata,
    output reg         hreadyout,
    output reg         hresp,

    output reg         bus_request,
    output reg  [5:0]  bus_address,
    output reg         bus_write,
    output reg  [31:0] bus_write_data,
    input  wire        core_ack,
    input  wire        core_ready,
    input  wire [31:0] core_read_data
);

    localparam [23:0] ID_PRODUCT = 24'h5354_42;

    // ------------------------------------------------------------------------
    // Revision field of ID
    // ------------------------------------------------------------------------

    wire [7:0] revision;

    stb_revision_ties #(
        .VALUE (8'h01)
    ) u_revision (
        .revision (revision)
    );

    // ------------------------------------------------------------------------
    // Crossings from the core
    // ------------------------------------------------------------------------

    wire ack_seen;
    wire core_up;

    stb_sync u_ack_sync (
        .clk      (hclk),
        .async_in (core_ack),
        .sync_out (ack_seen)
    );

    stb_sync u_ready_sync (
        .clk      (hclk),
        .async_in (core_ready),
        .sync_out (core_up)
    );

    // ------------------------------------------------------------------------
    // Address phase decode
    // ------------------------------------------------------------------------

    wire [5:0] word      = haddr[7:2];
    wire       start     = hsel & transfer & hready & hreadyout;
    wire       word_size = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
    wire       is_id     = (word == 6'd0);
    wire       is_core   = ((word >= 6'd1) & (word <= 6'd4)) | ((word >= 6'd8) & (word <= 6'd23));
    wire       refused   = ~word_size | ~(is_id | is_core) | (is_core & ~core_up);
    wire       take_core = start & ~refused & is_core;
    wire       raise     = ~hreadyout & ~hresp & ~bus_request & ~ack_seen & core_up;

    // ------------------------------------------------------------------------
    // Response and handshake
    // ------------------------------------------------------------------------

    // While a core access waits, hreadyout and hresp are both 0. ERROR is
    // hresp 1 with hreadyout 0 and then 1.
    always @(posedge hclk) begin
        if (!rst_n) begin
            hreadyout   <= 1'b1;
            hresp       <= 1'b0;
            hrdata      <= 32'b0;
            bus_request <= 1'b0;
        end else if (!hreadyout && !hresp) begin
            if (!core_up) begin
                hresp       <= 1'b1;
                bus_request <= 1'b0;
            end else if (bus_request && ack_seen) begin
                hreadyout   <= 1'b1;
                hrdata      <= core_read_data;
                bus_request <= 1'b0;
            end else if (raise) begin
                bus_request <= 1'b1;
            end
        end else if (!hreadyout) begin
            hreadyout <= 1'b1;
        end else begin
            hresp <= 1'b0;
            if (start && refused) begin
                hreadyout <= 1'b0;
                hresp     <= 1'b1;
            end else if (take_core) begin
                hreadyout <= 1'b0;
            end else if (start && !hwrite) begin
                hrdata <= {ID_PRODUCT, revision};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request holding registers
    // ------------------------------------------------------------------------

    // No reset here, and no load during a bus reset, so that a request cut by
    // hresetn still presents its own address and data to the core.
    always @(posedge hclk) begin
        if (rst_n && take_core) begin
            bus_address <= word;
            bus_write   <= hwrite;
        end
        if (rst_n && raise) begin
            bus_write_data <= hwdata;
        end
    end

endmodule

// ============================================================================
// stb_link_ord_out.v    Child-order output register and skid queue
// ============================================================================

module stb_link_ord_out (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         order_valid,
    input  wire [127:0] order_data,
    input  wire         ord_ready,
    output reg          ord_valid,
    output reg  [127:0] ord_data,
    output wire [2:0]   ord_held
);

    // Three skid entries and the output register hold every order that the
    // merge has let into A and B, so ord_ready only steers flops here.
    reg [1:0]   write_ptr;
    reg [1:0]   read_ptr;
    reg [1:0]   count;

    wire out_open  = !ord_valid || ord_ready;
    wire skid_full = (count != 2'd0);
    wire from_skid = out_open && skid_full;
    wire direct    = out_open && !skid_full && order_valid;
    wire push      = order_valid && !direct;

    wire [1:0] write_ptr_next = (write_ptr == 2'd2) ? 2'd0 : write_ptr + 2'd1;
    wire [1:0] read_ptr_next  = (read_ptr == 2'd2) ? 2'd0 : read_ptr + 2'd1;

    assign ord_held = {2'b00, ord_valid} + {1'b0, count};

    // Skid entries
    wire [383:0] skid;

    genvar slot;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_skid
            localparam [1:0] SLOT = slot;
            wire             entry_clk;
            reg  [127:0]     data;

            stb_clock_gate u_gate (
                .clk       (clk),
                .enable    (push && (write_ptr == SLOT)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= order_data;
            end

            assign skid[slot * 128 +: 128] = data;
        end
    endgenerate

    // Output data
    wire out_clk;

    stb_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (from_skid || direct),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always @(posedge out_clk) begin
        ord_data <= skid_full ? skid[read_ptr * 128 +: 128] : order_data;
    end

    // Control
    always @(posedge clk) begin
        if (!rst_n) begin
            ord_valid <= 1'b0;
            write_ptr <= 2'd0;
            read_ptr  <= 2'd0;
            count     <= 2'd0;
        end else begin
            if (out_open) begin
                ord_valid <= skid_full || order_valid;
            end
            if (push) begin
                write_ptr <= write_ptr_next;
            end
            if (from_skid) begin
                read_ptr <= read_ptr_next;
            end
            if (push && !from_skid) begin
                count <= count + 2'd1;
            end else if (from_skid && !push) begin
                count <= count - 2'd1;
            end
        end
    end

endmodule

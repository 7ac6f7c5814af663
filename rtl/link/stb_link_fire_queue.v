// ============================================================================
// stb_link_fire_queue.v    Fire lane queue with registered head
// ============================================================================

module stb_link_fire_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         fire_valid,
    input  wire [134:0] fire_data,
    input  wire         pop,
    output reg          head_valid,
    output reg  [134:0] head_data,
    output reg          credit
);

    // The head register and seven stored entries make the depth of 8 that
    // the shard's credit counter assumes. Keeping the head in a register
    // lets the oldest-first compare start at a clock edge.
    reg [2:0] write_ptr;
    reg [2:0] read_ptr;
    reg [2:0] count;

    wire stored    = (count != 3'd0);
    wire head_open = !head_valid || pop;
    wire refill    = head_open && stored;
    wire bypass    = head_open && !stored && fire_valid;
    wire push      = fire_valid && !bypass;

    wire [2:0] write_ptr_next = (write_ptr == 3'd6) ? 3'd0 : write_ptr + 3'd1;
    wire [2:0] read_ptr_next  = (read_ptr == 3'd6) ? 3'd0 : read_ptr + 3'd1;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // Every arriving fire is written at the write pointer, so the entry
    // gates do not wait for the pick. A fire that goes straight to the head
    // leaves the pointer where it is, and its copy is overwritten later.
    wire [944:0] entries;

    genvar slot;
    generate
        for (slot = 0; slot < 7; slot = slot + 1) begin : g_entry
            localparam [2:0] SLOT = slot;
            wire             entry_clk;
            reg  [134:0]     data;

            stb_clock_gate u_gate (
                .clk       (clk),
                .enable    (fire_valid && (write_ptr == SLOT)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= fire_data;
            end

            assign entries[slot * 135 +: 135] = data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------

    wire head_clk;

    stb_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (refill || bypass),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always @(posedge head_clk) begin
        head_data <= stored ? entries[read_ptr * 135 +: 135] : fire_data;
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            write_ptr  <= 3'd0;
            read_ptr   <= 3'd0;
            count      <= 3'd0;
            credit     <= 1'b0;
        end else begin
            credit <= pop;
            if (head_open) begin
                head_valid <= stored || fire_valid;
            end
            if (push) begin
                write_ptr <= write_ptr_next;
            end
            if (refill) begin
                read_ptr <= read_ptr_next;
            end
            if (push && !refill) begin
                count <= count + 3'd1;
            end else if (refill && !push) begin
                count <= count - 3'd1;
            end
        end
    end

endmodule

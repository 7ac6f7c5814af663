// ============================================================================
// stb_top_fifo.v    Register queue with gated entries
// ============================================================================

module stb_top_fifo #(
    parameter WIDTH      = 8,
    parameter DEPTH_LOG2 = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             empty,
    output wire             full_next
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg  [DEPTH_LOG2-1:0]  write_pointer;
    reg  [DEPTH_LOG2-1:0]  read_pointer;
    reg  [DEPTH_LOG2:0]    count;
    wire [DEPTH*WIDTH-1:0] entries;

    assign head  = entries[read_pointer * WIDTH +: WIDTH];
    assign empty = (count == {(DEPTH_LOG2 + 1){1'b0}});

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    wire [DEPTH_LOG2:0] count_next = count + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, pop};

    assign full_next = count_next[DEPTH_LOG2];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {DEPTH_LOG2{1'b0}};
            read_pointer  <= {DEPTH_LOG2{1'b0}};
            count         <= {(DEPTH_LOG2 + 1){1'b0}};
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count_next;
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
            localparam [DEPTH_LOG2-1:0] SLOT = slot;
            wire                        entry_clk;
            reg  [WIDTH-1:0]            data;

            stb_clock_gate u_gate (
                .clk       (clk),
                .enable    (push & (write_pointer == SLOT)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign entries[slot * WIDTH +: WIDTH] = data;
        end
    endgenerate

endmodule

// ============================================================================
// stb_link_queue.v    Circular message queue with occupancy count
// ============================================================================

module stb_link_queue #(
    parameter WIDTH      = 29,
    parameter DEPTH_LOG2 = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,
    output wire                  head_valid,
    output wire [WIDTH-1:0]      head_data,
    output reg  [DEPTH_LOG2:0]   count
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [DEPTH_LOG2-1:0] write_ptr;
    reg [DEPTH_LOG2-1:0] read_ptr;

    wire [WIDTH*DEPTH-1:0] entries;

    assign head_valid = (count != {(DEPTH_LOG2+1){1'b0}});
    assign head_data  = entries[read_ptr * WIDTH +: WIDTH];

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
                .enable    (push && (write_ptr == SLOT)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign entries[slot * WIDTH +: WIDTH] = data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pointers and count
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= {DEPTH_LOG2{1'b0}};
            read_ptr  <= {DEPTH_LOG2{1'b0}};
            count     <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 1'b1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 1'b1;
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

endmodule

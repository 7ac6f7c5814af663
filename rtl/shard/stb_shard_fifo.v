// ============================================================================
// stb_shard_fifo.v    Credited input queue with gated entries
// ============================================================================

module stb_shard_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 8,
    parameter ADDR  = 3
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,
    input  wire              push,
    input  wire [WIDTH-1:0]  push_data,
    input  wire              pop,
    output wire              head_valid,
    output wire [WIDTH-1:0]  head_data
);

    reg  [ADDR-1:0]          write_pointer;
    reg  [ADDR-1:0]          read_pointer;
    reg  [ADDR:0]            count;
    wire [WIDTH*DEPTH-1:0]   entries;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    // The sender holds a credit for every push, so there is no full check.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {ADDR{1'b0}};
            read_pointer  <= {ADDR{1'b0}};
            count         <= {(ADDR+1){1'b0}};
        end else begin
            write_pointer <= write_pointer + {{(ADDR-1){1'b0}}, push};
            read_pointer  <= read_pointer + {{(ADDR-1){1'b0}}, pop};
            count         <= count + {{ADDR{1'b0}}, push} - {{ADDR{1'b0}}, pop};
        end
    end

    assign head_valid = (count != {(ADDR+1){1'b0}});
    assign head_data  = entries[WIDTH*read_pointer +: WIDTH];

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            localparam [ADDR-1:0] SLOT = i;
            wire                  entry_clk;
            reg  [WIDTH-1:0]      data;

            stb_clock_gate u_gate (
                .clk       (clk),
                .enable    (push & (write_pointer == SLOT)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign entries[WIDTH*i +: WIDTH] = data;
        end
    endgenerate

endmodule

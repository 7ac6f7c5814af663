// ============================================================================
// stb_shard_batch.v    Index queue of fired batches
// ============================================================================

module stb_shard_batch #(
    parameter SLOTS = 8
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    input  wire                  write,
    input  wire [2*SLOTS*9-1:0]  write_indices,
    input  wire [2*SLOTS-1:0]    write_mask,

    input  wire                  room,
    output reg  [2:0]            count,
    output wire                  read,
    output reg  [8:0]            read_index,
    output wire                  read_last,
    output reg  [7:0]            decided
);

    // Four batches of 2 x SLOTS indices. An update issues only when a whole
    // batch is free beyond those reserved by updates in flight.
    localparam WORD = 2 * SLOTS * 10;

    reg  [1:0]           head;
    reg  [1:0]           tail;
    wire [4*WORD-1:0]    entries;

    // The last slot of a batch always finishes it, so it has no done bit
    reg  [2*SLOTS-2:0]   done;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            localparam [1:0]   SLOT = i;
            wire               entry_clk;
            reg  [WORD-1:0]    data;

            stb_clock_gate u_gate (
                .clk       (clk),
                .enable    (write & (tail == SLOT)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= {write_mask, write_indices};
            end

            assign entries[WORD*i +: WORD] = data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Head batch walk
    // ------------------------------------------------------------------------

    wire [WORD-1:0]      head_word    = entries[WORD*head +: WORD];
    wire [2*SLOTS-1:0]   head_mask    = head_word[WORD-1 -: 2*SLOTS];
    wire [2*SLOTS-1:0]   pending      = head_mask & ~{1'b0, done};
    reg  [2*SLOTS-1:0]   select;
    reg                  seen;
    integer              slot;

    always @* begin
        seen = 1'b0;
        for (slot = 0; slot < 2 * SLOTS; slot = slot + 1) begin
            select[slot] = pending[slot] & ~seen;
            seen         = seen | pending[slot];
        end
    end

    always @* begin
        read_index = 9'd0;
        for (slot = 0; slot < 2 * SLOTS; slot = slot + 1) begin
            read_index = read_index | ({9{select[slot]}} & head_word[9*slot +: 9]);
        end
    end

    assign read      = (count != 3'd0) & room;
    assign read_last = ~|(pending & ~select);

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    wire finish = read & read_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            head  <= 2'd0;
            tail  <= 2'd0;
            count <= 3'd0;
            done  <= {(2*SLOTS-1){1'b0}};
        end else begin
            head  <= head + {1'b0, finish};
            tail  <= tail + {1'b0, write};
            count <= count + {2'b00, write} - {2'b00, finish};
            if (finish) begin
                done <= {(2*SLOTS-1){1'b0}};
            end else if (read) begin
                done <= done | select[2*SLOTS-2:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fires decided
    // ------------------------------------------------------------------------

    // A batch is counted from its entry in the cycle after its compare, which
    // keeps the count off the compare stage. The count wraps at 256.
    reg                  written;
    reg  [4:0]           written_count;
    wire [1:0]           written_slot = tail - 2'd1;
    wire [2*SLOTS-1:0]   written_mask = entries[WORD*written_slot + WORD-1 -: 2*SLOTS];

    always @* begin
        written_count = 5'd0;
        for (slot = 0; slot < 2 * SLOTS; slot = slot + 1) begin
            written_count = written_count + {4'd0, written_mask[slot]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            written <= 1'b0;
            decided <= 8'd0;
        end else begin
            written <= write;
            if (written) begin
                decided <= decided + {3'd0, written_count};
            end
        end
    end

endmodule
